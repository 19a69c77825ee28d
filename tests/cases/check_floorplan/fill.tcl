source flow/demod/setup.tcl
source flow/lib/stage.tcl

load_lefs
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set faults $::env(FAULT_DIR)
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# BLOCKED CORNER
# As the floorplan wrote it, from the Metal3 obstruction at the die's corner,
# against the monitor's own rectangle at the core's corner.
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal3" && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set blocked [list [um [$box xMin]] [um [$box yMin]]]
    }
}
if {![llength $blocked]} {
    flow_fail "no Metal3 obstruction reaches the die's corner"
}
lassign $blocked blocked_x0 blocked_y0
set monitor_x0 [expr {[um [$core xMax]] - $keepout_width}]
set monitor_y0 [expr {[um [$core yMax]] - $keepout_height}]
if {$blocked_x0 >= $monitor_x0 || $blocked_y0 >= $monitor_y0} {
    flow_fail "the blocked corner leaves no band west and south of the monitor"
}
set middle_x [expr {($monitor_x0 + [um [$die xMax]]) / 2}]
set middle_y [expr {($monitor_y0 + [um [$die yMax]]) / 2}]

proc box {layer x0 y0 x1 y1} {
    return [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
}

proc write_fill {name lines} {
    set handle [open $::faults/$name.txt w]
    puts $handle "# Fill boxes planted by tests/cases/check_floorplan/fill.tcl: layer x0 y0 x1 y1 (um)"
    foreach line $lines {
        puts $handle $line
    }
    close $handle
}

# LEGAL LIST
# A box on each layer in the south-west, and two that touch the blocked
# corner from the west and from the south.
set legal {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    lappend legal [box $layer 40 40 42 42]
}
lappend legal [box Metal2 [expr {$blocked_x0 - 2}] $middle_y $blocked_x0 [expr {$middle_y + 2}]]
lappend legal [box Metal3 $middle_x [expr {$blocked_y0 - 2}] [expr {$middle_x + 2}] $blocked_y0]
write_fill fill_legal $legal

# FAULTS
# Boxes in the bands between the blocked corner and the monitor, a line cut
# short, a box on TopMetal1 and a list of comments only.
write_fill fill_west_band [linsert $legal end \
    [box Metal3 [expr {$blocked_x0 + 0.1}] $middle_y [expr {$monitor_x0 - 0.1}] [expr {$middle_y + 1}]]]
write_fill fill_south_band [linsert $legal end \
    [box Metal4 $middle_x [expr {$blocked_y0 + 0.1}] [expr {$middle_x + 1}] [expr {$monitor_y0 - 0.1}]]]
write_fill fill_garbled [linsert $legal 3 "Metal2 44.000 40.000 46.000"]
write_fill fill_topmetal1 [linsert $legal end [box TopMetal1 44 40 46 42]]
write_fill fill_empty {}
puts [format "fill lists: blocked corner from (%.2f, %.2f) um, monitor from (%.2f, %.2f) um" \
    $blocked_x0 $blocked_y0 $monitor_x0 $monitor_y0]
