source flow/demod/setup.tcl
source flow/lib/stage.tcl

load_stage [flow_env TRACKER_STAGE place]
estimate_parasitics -placement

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
puts "tracker_loop slack at slow: $slack ns"
if {$slack <= 0} {
    flow_fail "tracker_loop misses by [expr {-$slack}] ns at the slow corner"
}
