source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

load_stage scan_stitch
price_workload_power

add_macro_hold_margin

# PORT BUFFERS
# Every switching port meets a buffer of its own at its pin, so the chip sees
# one known load and drive on each.
buffer_ports -inputs -outputs

# buffer_ports passes over some inputs (rst_n and test_mode, which reach the
# reset bypass muxes), so those get their buffer here.
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk pclk} || $net eq "NULL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0 || ([llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]])} {
        continue
    }
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name input_$base -net_name ${base}_buffered
}

# Later repairs may take a port's buffer out and hang its loads on the pin,
# so the port buffers stay as they are from here on.
set_dont_touch [get_cells {input* output*}]

estimate_parasitics -placement
repair_design
detailed_placement

# The scan enable reaches every flop and must have a buffer tree by now.
set enable_loads [[[[ord::get_db_block] findBTerm $scan_enable] getNet] getITermCount]
if {$enable_loads > $fanout_limit} {
    flow_fail "$scan_enable drives $enable_loads pins unbuffered"
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set dir [stage_dir place]
file mkdir $dir
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/setup_slow.rpt
report_checks -corner slow -path_delay min -group_path_count 5 > $dir/hold_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 > $dir/hold_fast.rpt
report_checks -corner slow -path_group tracker_loop -group_path_count 5 > $dir/tracker_loop.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt

save_stage place
report_stage place

check_macros
check_supply_pins
