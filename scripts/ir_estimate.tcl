source flow/demod/setup.tcl
source flow/lib/stage.tcl

# An estimate of the static drop on the final layout at the typical corner,
# fed at the chip's strap crossings. Every net toggles at the same rate, so
# the figure is only a guide to the grid and not the sign-off's, which takes
# the testbench's activity.
set corners typ
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
read_spef -corner typ [stage_dir final]/$design_top.spef
set_power_activity -global -activity $ir_toggle_rate

set handle [open $::env(FEED_TOML)]
set text [read $handle]
close $handle
set dir [stage_dir final]
foreach net [list $power_net $ground_net] {
    set body [lindex [regexp -inline "sources\\.$net = \\\[(.*?)\\n\\\]" $text] 1]
    set points [regexp -all -inline {\[\"[^\"]+\", ([-0-9.]+), ([-0-9.]+)\]} $body]
    if {![llength $points]} {
        flow_fail "no feed points for $net in $::env(FEED_TOML)"
    }
    set volts [expr {$net eq $power_net ? $supply_volts : 0.0}]
    set handle [open $dir/$net.vsrc w]
    foreach {match x y} $points {
        puts $handle "$x,$y,$strap_width,$volts"
    }
    close $handle
    utl::teeStringBegin
    analyze_power_grid -net $net -corner typ -vsrc $dir/$net.vsrc
    set report [utl::teeStringEnd]
    if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*V} $report match drop]} {
        flow_fail "no worst drop reported for $net"
    }
    puts [format "ir_estimate: %s %.2f mV, %.2f%% of %.2f V, %d feed points" \
        $net [expr {1000 * $drop}] [expr {100 * $drop / $supply_volts}] $supply_volts [expr {[llength $points] / 3}]]
}
