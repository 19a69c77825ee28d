source flow/top/setup.tcl

load_top_lefs
read_verilog $top_netlist
link_design $top_design

# DIE
set block_master [[ord::get_db] findMaster $block_design]
set monitor_master [[ord::get_db] findMaster $monitor_design]
set block_width [ord::dbu_to_microns [$block_master getWidth]]
set block_height [ord::dbu_to_microns [$block_master getHeight]]
lassign $block_origin block_x block_y
set die_width [expr {2 * $block_x + $block_width}]
set die_height [expr {2 * $block_y + $block_height}]

# The core is the block's outline, so the grid's strap offsets count from
# its lower edge. The top has no cells of its own.
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $block_x $block_y [expr {$block_x + $block_width}] [expr {$block_y + $block_height}]]
puts [format "top die %.2f x %.2f um, block at (%.2f, %.2f)" $die_width $die_height $block_x $block_y]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
place_macro -macro_name $block_instance -location [list $block_x $block_y] -orientation R0 -exact
set monitor_x [expr {$block_x + $block_width - [ord::dbu_to_microns [$monitor_master getWidth]]}]
set monitor_y [expr {$block_y + $block_height - [ord::dbu_to_microns [$monitor_master getHeight]]}]
place_macro -macro_name $monitor_instance -location [list $monitor_x $monitor_y] -orientation R0 -exact -allow_overlap
foreach name [list $block_instance $monitor_instance] {
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
puts [format "monitor at (%.2f, %.2f)" $monitor_x $monitor_y]

# SUPPLY
add_global_connection -net $power_net -inst_pattern $block_instance -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -inst_pattern $block_instance -pin_pattern {^VSS$} -ground
global_connect

# PINS
# Each top port faces its block pin across the margin, on the pin's own
# layer, so every net is a straight run.
set block [ord::get_db_block]
set inst [$block findInst $block_instance]
set box [$inst getBBox]
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        top_fail "port $name has no block pin"
    }
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set pin [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set width [ord::dbu_to_microns [expr {min([$pin dx], [$pin dy])}]]
    if {[$pin xMin] == [$box xMin]} {
        place_pin -pin_name $name -layer $layer -location [list [expr {$top_pin_depth / 2}] $y] -pin_size [list $top_pin_depth $width] -force_to_die_boundary
    } elseif {[$pin xMax] == [$box xMax]} {
        place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $top_pin_depth / 2}] $y] -pin_size [list $top_pin_depth $width] -force_to_die_boundary
    } elseif {[$pin yMin] == [$box yMin]} {
        place_pin -pin_name $name -layer $layer -location [list $x [expr {$top_pin_depth / 2}]] -pin_size [list $width $top_pin_depth] -force_to_die_boundary
    } else {
        top_fail "block pin $name is on no west, east or south edge"
    }
    incr placed
}
puts "top pins: $placed placed"

save_top floorplan
