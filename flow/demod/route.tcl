source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

set ::clock_tree_built 1
load_stage global_route
set_propagated_clock [all_clocks]
add_macro_hold_margin
set dir [stage_dir route]
file mkdir $dir

# DETAILED ROUTE
detailed_route -output_drc $dir/drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -verbose 1

# ANTENNAS
# A diode round reopens the routes that it touches, so the router runs again
# only where the check still finds a violation.
set violations [check_antennas -report_file $dir/antennas.rpt]
if {$violations > 0} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc $dir/drc.rpt \
        -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -verbose 1
    set violations [check_antennas -report_file $dir/antennas.rpt]
}
puts "route: $violations antenna violations"

# The router's patches are lost on extraction, so the database is written
# first.
save_stage route

# TIMING ON EXTRACTED WIRES
extract_corners $dir
report_timing_summary $dir/extracted
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $dir/hold_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 5 > $dir/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
report_stage route

check_macros
check_supply_pins
