source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

load_stage place
add_macro_hold_margin

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# A clock of a few registers can be left without a tree, which sign-off
# fails, so each clock port must drive a tree cell.
foreach clock {clk pclk} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    if {[$net getITermCount] > 1} {
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -buffer_name ${clock}_root -net_name ${clock}_root
    }
}

# Leaves and branches keep to the cells' fanout limit.
set wide {}
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    incr clock_nets
    set loads [llength [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm isOutputSignal}] 1]]
    if {$loads > $fanout_limit} {
        lappend wide "[$net getName] ($loads)"
    }
}
if {$clock_nets == 0 || [llength $wide]} {
    flow_fail "clock nets over the fanout limit of $fanout_limit among $clock_nets: [lrange $wide 0 9]"
}
puts "clock: $clock_nets clock nets within a fanout of $fanout_limit"

# Port budgets are taken from the mean register clock once the tree stands.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
add_macro_hold_margin

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set dir [stage_dir clock]
file mkdir $dir
report_clock_skew > $dir/skew.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $dir/hold_fast.rpt

save_stage clock
report_stage clock

check_macros
check_supply_pins
