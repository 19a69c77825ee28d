source flow/demod/setup.tcl
source flow/lib/stage.tcl

# On a stage after the clock tree the latencies are the tree's, and on the
# final layout the wires are the extracted slow-corner ones.
set stage [flow_env TRACKER_STAGE final]
if {$stage ni {floorplan scan_swap pdn global_place scan_stitch place}} {
    set ::clock_tree_built 1
}
load_stage $stage
# TRACKER_SPEF names other slow-corner parasitics of the final layout, such
# as those that sign-off extracted.
set spef [flow_env TRACKER_SPEF [stage_dir $stage]/$design_top.slow.spef]
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
if {$stage eq "final"} {
    if {![file exists $spef]} {
        flow_fail "no slow-corner parasitics $spef"
    }
    read_spef -corner slow $spef
} else {
    estimate_parasitics -placement
}

if {![sta::is_path_group_name tracker_loop]} {
    flow_fail "the constraints define no path group tracker_loop"
}
utl::teeStringBegin
report_checks -corner slow -path_delay max -path_group tracker_loop -format slack_only -digits 3
set text [utl::teeStringEnd]
if {![regexp {\ntracker_loop\s+(-?[0-9.]+)} $text match slack]} {
    flow_fail "no slack reported for tracker_loop"
}
report_checks -corner slow -path_delay max -path_group tracker_loop -group_path_count 3 -format full_clock_expanded
puts "worst setup slack at slow: [format %.3f [worst_slack -max -corner slow]] ns"
puts "tracker_loop slack at slow: $slack ns ($spef)"
if {$slack <= 0} {
    flow_fail "tracker_loop misses by [expr {-$slack}] ns at the slow corner"
}
