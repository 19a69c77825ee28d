source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/ties.tcl

set ::clock_tree_built 1
load_stage clock
price_workload_power
set_propagated_clock [all_clocks]
add_macro_hold_margin
set dir [stage_dir global_route]
file mkdir $dir
# The router writes a congestion report only where gcells overflow.
file delete {*}[glob -nocomplain $dir/congestion*.rpt]

# INPUT DIODES
# The chip's wires into our inputs are seen by no antenna check of the
# abstract, so each input net gets a diode beside its pin, which the detailed
# placer makes legal.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $antenna_cell]
set core [$block getCoreArea]
set reach [ord::microns_to_dbu $diode_pin_distance]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $reach), [$core xMax] - $reach - [$diode getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $reach), [$core yMax] - $reach - [$diode getHeight])}]
    set inst [odb::dbInst_create $block $diode diode_[incr diodes]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
global_connect
puts "global_route: $diodes input diodes"

# GLOBAL ROUTE
global_route -congestion_report_file $dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary $dir/before_repair

global_route -start_incremental
# The routed wire of a macro output came out 3% over its estimate at global
# route, past the single-port macro's 64 fF limit (run 041), so repair keeps
# a margin below every capacitance limit.
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin 0.0

# TIE CELLS
# Repair shares ties between cells but gives every SRAM input its own, and
# parts any tie shared there. Neighbouring SRAM pins share one from here on,
# up to the library's fanout limit and within a short wire, since no later
# step repairs the design again.
share_ties {*}$tie_low $fanout_limit $tie_share_distance
share_ties {*}$tie_high $fanout_limit $tie_share_distance
detailed_placement
global_route -end_incremental -congestion_report_file $dir/congestion_repair.rpt

# ANTENNAS
estimate_parasitics -global_routing
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
check_placement -verbose
check_antennas -report_file $dir/antennas.rpt

estimate_parasitics -global_routing
report_timing_summary $dir/after_repair
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $dir/hold_fast.rpt
report_checks -corner slow -path_delay min -group_path_count 5 > $dir/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt

save_stage global_route
report_stage global_route

# Detailed routing starts only from a global route with no overflow and
# with setup nearly met.
set overflow 0
foreach report [glob -nocomplain $dir/congestion*.rpt] {
    incr overflow [count_markers $report]
}
if {$overflow > 0} {
    flow_fail "$overflow overfull gcell edges, see $dir/congestion*.rpt"
}
set slack [worst_slack -max -corner slow]
if {$slack < $route_setup_floor} {
    flow_fail [format "setup misses by %.3f ns at the slow corner, more than detailed routing can be asked to recover" [expr {-$slack}]]
}

check_macros
check_supply_pins
