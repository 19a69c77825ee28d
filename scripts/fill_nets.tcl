source flow/demod/setup.tcl
source flow/lib/stage.tcl

# Nets on the paths closest to the clock at the slow corner of the built
# grade, on the final stage's own parasitics. The metal fill keeps away from
# them as from the clock nets.
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
set spef [stage_dir final]/$design_top.slow.spef
if {![file exists $spef]} {
    flow_fail "no slow-corner parasitics $spef"
}
read_spef -corner slow $spef

set threshold [flow_env FILL_CRITICAL_SLACK ""]
set list [flow_env FILL_NETS ""]
if {$threshold eq "" || $list eq ""} {
    flow_fail "FILL_CRITICAL_SLACK and FILL_NETS must be set"
}

set nets {}
set outputs 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    incr outputs
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack >= $threshold} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        dict set nets [string map {\\ {}} [get_full_name $net]] $slack
    }
}
if {[dict size $nets] == 0} {
    flow_fail "no net under $threshold ns of setup slack; the timing did not load"
}

set handle [open $list w]
puts $handle "# nets under $threshold ns of setup slack at slow, written by scripts/fill_nets.tcl"
foreach net [lsort [dict keys $nets]] {
    puts $handle $net
}
close $handle
puts [format "fill_nets: %d of %d driven nets under %.3f ns at slow, worst %.3f ns, in %s" \
    [dict size $nets] $outputs $threshold [tcl::mathfunc::min {*}[dict values $nets]] $list]
