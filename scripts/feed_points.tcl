source flow/demod/setup.tcl
source flow/lib/stage.tcl

load_lefs
read_def $::env(FEED_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

# Feed points lie where each of the chip's straps of a net crosses one of
# our TopMetal1 stripes of the same net.
set lines {}
foreach net [list $power_net $ground_net] {
    set stripes {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} {
                continue
            }
            lappend stripes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
    set points {}
    for {set y $strap_offset($net)} {$y < $die_top} {set y [expr {$y + $strap_pitch}]} {
        foreach stripe $stripes {
            lassign $stripe x0 y0 x1 y1
            if {$y0 <= $y && $y <= $y1} {
                lappend points [format {["%s", %.3f, %.3f]} $supply_pin_layer [expr {($x0 + $x1) / 2}] $y]
            }
        }
    }
    if {![llength $points]} {
        flow_fail "no $supply_pin_layer stripe of $net meets a strap"
    }
    set points [lsort -unique $points]
    lappend lines "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts "feed_points: $net fed at [llength $points] points"
}

set handle [open $::env(FEED_TOML) w]
puts $handle "# Written by scripts/feed_points.tcl from the final DEF (make feeds). Do not edit."
puts $handle "\[power\]"
puts $handle [join $lines \n]
close $handle
