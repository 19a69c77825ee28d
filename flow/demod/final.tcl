source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl

set ::clock_tree_built 1
load_stage [flow_env FLOW_FINAL_FROM route]
set_propagated_clock [all_clocks]
set dir [stage_dir final]
file mkdir $dir

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set antennas [check_antennas -report_file $dir/antennas.rpt]
if {$antennas > 0} {
    flow_fail "$antennas antenna violations"
}
detailed_route -check_only -output_drc $dir/drc.rpt
set markers [count_markers $dir/drc.rpt]
if {$markers > 0} {
    flow_fail "$markers routing violations, see $dir/drc.rpt"
}

check_spare_clocks
save_stage final
write_verilog -remove_cells $fill_cells $dir/$design_top.v

# TIMING ON EXTRACTED WIRES
extract_corners $dir
report_timing_summary $dir/extracted
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/setup_slow.rpt
report_checks -corner slow -path_delay min -group_path_count 5 > $dir/hold_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $dir/hold_fast.rpt
report_checks -corner slow -path_delay max -path_group tracker_loop -group_path_count 5 > $dir/tracker_loop.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
report_clock_skew > $dir/skew.rpt
report_stage final

check_macros
check_supply_pins
