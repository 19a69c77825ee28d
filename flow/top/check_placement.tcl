source flow/top/setup.tcl

load_top_lefs
load_top floorplan

# A shift of the monitor in um, for the test that wants the check to fail.
lassign [top_env TOP_MONITOR_SHIFT "0 0"] shift_x shift_y
set monitor [[ord::get_db_block] findInst $monitor_instance]
if {$monitor eq "NULL"} {
    top_fail "no instance $monitor_instance"
}
if {$shift_x != 0 || $shift_y != 0} {
    lassign [$monitor getLocation] x y
    $monitor setPlacementStatus PLACED
    $monitor setLocation [expr {$x + [ord::microns_to_dbu $shift_x]}] [expr {$y + [ord::microns_to_dbu $shift_y]}]
    $monitor setPlacementStatus FIRM
}
set box [$monitor getBBox]
puts [format "check_placement: monitor at (%.2f, %.2f) to (%.2f, %.2f)" \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]

set report $top_build/check_placement.rpt
file delete $report
if {[catch {check_placement -verbose -report_file_name $report} message]} {
    top_fail "placement check: $message"
}

# MONITOR
# The stand-in has the keep-out's size in um and fills the block's
# north-east corner.
set master [$monitor getMaster]
set block_box [[[ord::get_db_block] findInst $block_instance] getBBox]
puts [format "check_placement: monitor %.3f x %.3f um, keep-out %.3f x %.3f um" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] $keepout_width $keepout_height]
if {[$master getWidth] != [ord::microns_to_dbu $keepout_width] || [$master getHeight] != [ord::microns_to_dbu $keepout_height]} {
    top_fail "the monitor stand-in is not the keep-out's size"
}
if {[$box xMax] != [$block_box xMax] || [$box yMax] != [$block_box yMax]} {
    top_fail "the monitor is not at the block's north-east corner"
}
puts "check_placement: pass"
