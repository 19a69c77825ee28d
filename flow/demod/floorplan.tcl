source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

load_libraries
load_lefs
read_verilog [flow_env FLOW_NETLIST $flow_build/synth/$design_top.v]
link_design $design_top
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }

# OUTLINE
# The core holds the scan netlist and the macros at the target utilization,
# keep-out included, at a fixed aspect.
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
set core_area [expr {($cell_area_um2 + $macro_area) / $core_utilization}]
set core_width [snap [expr {sqrt($core_area * $core_aspect)}] $site_width]
set core_height [snap [expr {$core_width / $core_aspect}] $row_height]
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "core %.2f x %.2f um for %.0f um2 of cells and %.0f um2 of macros" \
    $core_width $core_height $cell_area_um2 $macro_area]

# TRACKS
# Routing layers share the cells' grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
apply_layout_settings

# KEEP-OUT
# It is rounded out to whole sites and rows, and reaches the die edge, so
# that nothing of the block enters the corner.
set keepout_x0 [expr {$core_x1 - ceil(($core_width * $keepout_width_share + $keepout_clearance) / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y1 - ceil(($core_height * $keepout_height_share + $keepout_clearance) / $row_height) * $row_height}]
set die [$block getDieArea]
set keepout [list [um $keepout_x0] [um $keepout_y0] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer {*}$keepout
    }
}

# The gcells on the keep-out's edges lose the tracks that it covers, and
# wires that turn round its corner crowd there, so soft blockages keep the
# placer's logic a band away from both edges.
set band_x0 [expr {$keepout_x0 - $keepout_band}]
set band_y0 [expr {$keepout_y0 - $keepout_band}]
foreach {x0 y0 x1 y1} [list $band_x0 $band_y0 $keepout_x0 $core_y1 $band_x0 $band_y0 $core_x1 $keepout_y0] {
    set band [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
    $band setSoft
}

# Rows end at the keep-out, so that no rail is drawn into it. That takes in
# the row just below, whose upper rail lies on the keep-out's edge.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [um $keepout_y0] || [$box xMax] <= [um $keepout_x0]} {
        continue
    }
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set row_site [$row getSite]
    set sites [expr {([um $keepout_x0] - [lindex $origin 0]) / [$row_site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites [$row_site getWidth]
}

# MACROS
# Slots follow the outline: row 1 on the north edge, row 4 on the south edge,
# rows 2 and 3 back to back midway, each row keeping its passages free.
proc macro_size {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        flow_fail "macro $name is not in the netlist"
    }
    set master [$inst getMaster]
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

foreach {name slot orient} $macro_slots {
    set slot_of($slot) $name
    set orient_of($slot) $orient
    lassign [macro_size $name] width($slot) height($slot)
}
set row4_top [expr {max($height(4W), $height(4E))}]
set row1_bottom [expr {$core_height - max($height(1W), $height(1E))}]
set stack [expr {$height(2W) + $middle_row_gap + $height(3W)}]
set row3_y [snap [expr {$row4_top + ($row1_bottom - $row4_top - $stack) / 2.0}] $row_height]

set slot_x(1W) 0.0
set slot_x(1E) [expr {$width(1W) + $macro_halo}]
set slot_x(2W) $west_passage
set slot_x(3W) $west_passage
set slot_x(2E) [expr {$core_width - $east_passage - $width(2E)}]
set slot_x(3E) [expr {$core_width - $east_passage - $width(3E)}]
set slot_x(4W) $south_west_corner
set slot_x(4E) [expr {$core_width - $width(4E)}]
foreach slot {1W 1E} {
    set slot_y($slot) [snap [expr {$core_height - $height($slot)}] $row_height]
}
foreach slot {2W 2E} {
    set slot_y($slot) [expr {$row3_y + $height(3W) + $middle_row_gap}]
}
foreach slot {3W 3E} {
    set slot_y($slot) $row3_y
}
foreach slot {4W 4E} {
    set slot_y($slot) 0.0
}

foreach slot [array names slot_of] {
    set x [expr {$core_x0 + [snap $slot_x($slot) $site_width]}]
    set y [expr {$core_y0 + $slot_y($slot)}]
    set inst [$block findInst $slot_of($slot)]
    $inst setOrient $orient_of($slot)
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "slot %s %-22s %-2s at %8.2f %8.2f" $slot $slot_of($slot) $orient_of($slot) $x $y]
}
if {$slot_x(1E) + $width(1E) > $keepout_x0 - $core_x0 - $macro_halo} {
    flow_fail "slot 1E runs into the keep-out; the outline is too narrow for row 1"
}
if {$slot_x(4W) + $width(4W) > $slot_x(4E) - $macro_halo} {
    flow_fail "slots 4W and 4E overlap; the outline is too narrow for row 4"
}
check_macros

# Cells keep clear of the macro edges by a little more than a row.
cut_rows -halo_width_x $macro_keepoff -halo_width_y $macro_keepoff

# PASSAGE MOUTHS
# Vertical wires crowd where each passage opens past the corners of rows 2
# and 3, so soft blockages keep the placer's logic out of both ends. Each
# reaches a mouth's depth past the macros' edges too, where the passage's
# wires fan out round the macro corners.
set west_x1 [expr {$core_x0 + [snap $slot_x(2W) $site_width]}]
set centre_x0 [expr {$west_x1 + $width(2W)}]
set centre_x1 [expr {$core_x0 + [snap $slot_x(2E) $site_width]}]
set east_x0 [expr {$centre_x1 + $width(2E)}]
set row2_top [expr {$core_y0 + $slot_y(2W) + $height(2W)}]
set row3_bottom [expr {$core_y0 + $slot_y(3W)}]
foreach {x0 x1} [list $core_x0 $west_x1 $centre_x0 $centre_x1 $east_x0 $core_x1] {
    set x0 [expr {max($x0 - $mouth_depth, $core_x0)}]
    set x1 [expr {min($x1 + $mouth_depth, $core_x1)}]
    foreach {y0 y1} [list [expr {$row2_top - $mouth_depth}] [expr {$row2_top + $mouth_depth}] \
                         [expr {$row3_bottom - $mouth_depth}] [expr {$row3_bottom + $mouth_depth}]] {
        set mouth [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
        $mouth setSoft
    }
}

# PINS
# Every port is placed from the frozen pin order, on its side's layer, and
# the order must name every port once.
set edge_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
    south $pin_layer_vertical north $pin_layer_vertical]
set pin_channel [open $pin_order_file]
set pin_lines [lrange [split [string trim [read $pin_channel]] "\n"] 1 end]
close $pin_channel

set placed_ports {}
foreach line $pin_lines {
    lassign $line side order port layer x y
    if {[get_ports -quiet $port] eq ""} {
        flow_fail "pin order names $port, which the netlist does not have"
    }
    if {$layer ne [dict get $edge_layers $side]} {
        flow_fail "pin order puts $port on $layer, not on the $side edge's layer"
    }
    if {$layer eq $pin_layer_horizontal} {
        set size [list $pin_size_along $pin_size_across]
    } else {
        set size [list $pin_size_across $pin_size_along]
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -placed_status
    lappend placed_ports $port
}
foreach port [get_ports *] {
    if {[get_name $port] ni $placed_ports} {
        flow_fail "port [get_name $port] has no place in $pin_order_file"
    }
}
if {[llength [lsort -unique $placed_ports]] != [llength $placed_ports]} {
    flow_fail "pin order names a port twice"
}

# TIE CELLS
# Each tied pin gets its own tie cell, so that placement puts one beside
# every load. Neighbours share them later in the flow.
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

save_stage floorplan
report_stage floorplan 0
