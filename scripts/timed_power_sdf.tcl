source flow/demod/setup.tcl
source flow/lib/stage.tcl

# TIMING OF THE POWER MEASUREMENT
# The final database at the typical corner with sign-off's typical
# parasitics, in the functional mode at the grade's period. Writes the
# netlist that the simulator runs, the SDF of every cell, macro and wire,
# and the timer's figures that the timed run's probe checks: the clock
# insertion of the register that the clock reaches last, and the clock
# arrival at one SRAM macro's clock pin. The timer's derates are for
# sign-off's margins and are taken off, so that the SDF and the figures are
# the corner's own delays.
set dir [flow_env TIMED_DIR ""]
set spef [flow_env TIMED_SPEF ""]
set ::CORE_PERIOD_NS [flow_env TIMED_PERIOD ""]
set macro [flow_env TIMED_MACRO ""]
if {$dir eq "" || $::CORE_PERIOD_NS eq "" || $macro eq ""} {
    flow_fail "TIMED_DIR, TIMED_PERIOD and TIMED_MACRO must be set"
}
if {![file exists $spef]} {
    flow_fail "no typical parasitics $spef"
}
file mkdir $dir

set ::SIGNOFF_MODE func
set ::corners typ
set ::clock_tree_built 1
load_libraries
set db [stage_dir final]/$design_top.odb
if {![file exists $db]} {
    flow_fail "no database of stage final ($db)"
}
read_db $db
read_constraints
set_propagated_clock [all_clocks]
unset_timing_derate
read_spef -corner typ $spef

write_verilog $dir/$design_top.v
set handle [open $dir/liberty.txt w]
puts $handle [join $::corner_libs(typ) \n]
close $handle
# The options of the SDF writer come from the tool's make include.
write_sdf {*}[flow_env TIMED_SDF_OPTIONS ""] -corner typ -divider . -include_typ $dir/$design_top.typ.sdf

# PROBE TARGETS
set latest ""
set latest_arrival -1
foreach pin [all_registers -clock_pins] {
    set instance [get_cells -of_objects $pin]
    if {[string match "RM_*" [get_property $instance ref_name]]} {
        continue
    }
    if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] < 0} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest_arrival} {
        set latest_arrival $arrival
        set latest [get_full_name $instance]
    }
}
if {$latest eq ""} {
    flow_fail "no register on clk"
}
set macro_clock [get_pins -quiet $macro/A_CLK]
if {$macro_clock eq ""} {
    flow_fail "no macro clock pin $macro/A_CLK"
}
set handle [open $dir/probe_targets.txt w]
puts $handle "# The timer's figures at the typical corner in ns, without derates."
puts $handle "register $latest [format %.4f $latest_arrival]"
puts $handle "macro $macro A_CLK A_DOUT 0 [format %.4f [get_property $macro_clock arrival_max_rise]]"
close $handle
puts "timed_power: SDF, netlist and probe targets in $dir (latest register clock $latest at [format %.4f $latest_arrival] ns)"
