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
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# OUTLINE
# The die is the largest of the area goal at the fixed aspect on the
# placement grid, with the core a margin inside it.
foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [ord::dbu_to_microns [$site_master getWidth]]
set row_height [ord::dbu_to_microns [$site_master getHeight]]
set margin_x [snap $core_margin $site_width]
set margin_y [snap $core_margin $row_height]
set die_width [expr {[snap [expr {sqrt($die_area_goal * $core_aspect)} - 2 * $margin_x] $site_width] + 2 * $margin_x}]
set die_height [expr {[snap [expr {$die_area_goal / $die_width} - 2 * $margin_y] $row_height] + 2 * $margin_y}]
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
puts [format "die %.2f x %.2f um, %.0f um2; core %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height]

# TRACKS
# Routing layers share the cells' grid, 0.48 um across and 0.42 um up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2
apply_layout_settings

# KEEP-OUT
# The monitor's corner and a clearance, rounded out to whole sites and rows,
# reach the die edge, so that nothing of the block enters the corner.
set keepout_x0 [expr {$core_x1 - ceil(($keepout_width + $keepout_clearance) / $site_width) * $site_width}]
set keepout_y0 [expr {$core_y1 - ceil(($keepout_height + $keepout_clearance) / $row_height) * $row_height}]
set free_area [expr {$core_width * $core_height - $macro_area - ($core_x1 - $keepout_x0) * ($core_y1 - $keepout_y0)}]
puts [format "keep-out blocked from (%.2f, %.2f) um; %.0f um2 of cells in %.0f um2 beside the macros and keep-out, %.1f%%" \
    $keepout_x0 $keepout_y0 $cell_area_um2 $free_area [expr {100.0 * $cell_area_um2 / $free_area}]]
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
# The bottom row holds two macros, the east one flush with the core's east
# edge. Above it the west column holds two back-to-back pairs and the east
# column one pair under the keep-out. The bands between them face the pin
# edges: the south band rows 1 and 2, the middle band rows 3 and 4, and the
# north band row 5.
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
set row1_top [expr {max($height(1W), $height(1E))}]
set slot_x(1E) [snap [expr {$core_width - $width(1E)}] $site_width]
set slot_x(1W) [snap [expr {$slot_x(1E) - $macro_halo - $width(1W)}] $site_width]
foreach slot {2W 3W 4W 5W} {
    set slot_x($slot) [snap_up $west_passage $site_width]
}
foreach slot {2E 3E} {
    set slot_x($slot) [expr {$core_width - $east_passage - $width($slot)}]
}
set slot_y(1W) 0.0
set slot_y(1E) 0.0
set slot_y(2W) [snap_up [expr {$row1_top + $south_band}] $row_height]
set slot_y(3W) [expr {$slot_y(2W) + $height(2W) + $middle_row_gap}]
set pair_height [expr {$height(4W) + $middle_row_gap + $height(5W)}]
set slot_y(4W) [snap [expr {$core_height - $north_band - $pair_height}] $row_height]
set slot_y(5W) [expr {$slot_y(4W) + $height(4W) + $middle_row_gap}]
set slot_y(2E) $slot_y(2W)
set slot_y(3E) $slot_y(3W)

foreach slot {2W 3W 4W 5W 3E} {
    set column [expr {[string index $slot 1] eq "W" ? "2W" : "2E"}]
    if {$width($slot) != $width($column) || $height($slot) != $height($column)} {
        flow_fail "slot $slot holds a macro of another size than slot $column"
    }
}

foreach slot [lsort [array names slot_of]] {
    set x [expr {$core_x0 + [snap $slot_x($slot) $site_width]}]
    set y [expr {$core_y0 + $slot_y($slot)}]
    set inst [$block findInst $slot_of($slot)]
    $inst setOrient $orient_of($slot)
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    set slot_x($slot) [expr {$x - $core_x0}]
    puts [format "slot %s %-22s %-2s at %8.2f %8.2f" $slot $slot_of($slot) $orient_of($slot) $x $y]
}

# The bands and passages as placed, after rounding to the grid.
set placed_south [expr {$slot_y(2W) - $row1_top}]
set middle_band [expr {$slot_y(4W) - $slot_y(3W) - $height(3W)}]
set placed_north [expr {$core_height - $slot_y(5W) - $height(5W)}]
set under_keepout [expr {$keepout_y0 - $core_y0 - $slot_y(3E) - $height(3E)}]
set placed_west [expr {$slot_x(2W)}]
set centre_passage [expr {$slot_x(2E) - $slot_x(2W) - $width(2W)}]
set placed_east [expr {$core_width - $slot_x(2E) - $width(2E)}]
set placed_halo [expr {$slot_x(1E) - $slot_x(1W) - $width(1W)}]
puts [format "bands: south %.2f, middle %.2f, north %.2f, under the keep-out %.2f um; passages: west %.2f, centre %.2f, east %.2f um; row 1 halo %.2f um; south-west corner %.2f um" \
    $placed_south $middle_band $placed_north $under_keepout $placed_west $centre_passage $placed_east $placed_halo $slot_x(1W)]
if {$under_keepout < $keepout_band + $pin_edge_depth} {
    flow_fail "row 3 east leaves less than a pin edge's depth under the keep-out's band; the south band is too tall"
}
if {$middle_band < $south_band / 2} {
    flow_fail "the middle band is under half the south band; the outline is too low for five rows"
}
if {$core_x0 + $slot_x(5W) + $width(5W) > $keepout_x0 - $macro_halo} {
    flow_fail "slot 5W runs into the keep-out"
}
if {$slot_x(1W) < $south_west_corner} {
    flow_fail "the south-west corner is narrower than the south pins need"
}
if {$placed_halo < $macro_halo} {
    flow_fail "slots 1W and 1E stand closer than the macro halo"
}
if {$centre_passage < $placed_west} {
    flow_fail "the centre passage is narrower than the west passage"
}
check_macros

# Cells keep clear of the macro edges by a little more than a row.
cut_rows -halo_width_x $macro_keepoff -halo_width_y $macro_keepoff

# PASSAGE MOUTHS
# Vertical wires crowd where each passage opens past the corners of a pair,
# and so do wires round the open east end of the upper pair, so soft
# blockages keep the placer's logic out of both ends. Each reaches a
# mouth's depth past the macros' edges too, where the passage's wires fan
# out round the macro corners.
set west_x1 [expr {$core_x0 + [snap $slot_x(2W) $site_width]}]
set centre_x0 [expr {$west_x1 + $width(2W)}]
set centre_x1 [expr {$core_x0 + [snap $slot_x(2E) $site_width]}]
set east_x0 [expr {$centre_x1 + $width(2E)}]
proc mouths {xs y0 y1} {
    foreach {x0 x1} $xs {
        set x0 [expr {max($x0 - $::mouth_depth, $::core_x0)}]
        set x1 [expr {min($x1 + $::mouth_depth, $::core_x1)}]
        foreach y [list $y0 $y1] {
            set mouth [odb::dbBlockage_create $::block [um $x0] [um [expr {$y - $::mouth_depth}]] [um $x1] [um [expr {$y + $::mouth_depth}]]]
            $mouth setSoft
        }
    }
}
mouths [list $core_x0 $west_x1 $centre_x0 $centre_x1 $east_x0 $core_x1] \
    [expr {$core_y0 + $slot_y(2W)}] [expr {$core_y0 + $slot_y(3W) + $height(3W)}]
mouths [list $core_x0 $west_x1 $centre_x0 $centre_x0] \
    [expr {$core_y0 + $slot_y(4W)}] [expr {$core_y0 + $slot_y(5W) + $height(5W)}]

# PINS
# Each edge keeps the frozen order of its pins, at a fixed pitch on its
# layer's tracks: the samples centred on the middle band between its mouths,
# the stream from just above row 1 east facing the south band, and the APB
# and test pins centred in the south-west corner.
set edge_layers [dict create west $pin_layer_horizontal west_south $pin_layer_horizontal \
    east $pin_layer_horizontal south $pin_layer_vertical north $pin_layer_vertical]
set pin_channel [open $pin_order_file]
set pin_lines [lrange [split [string trim [read $pin_channel]] "\n"] 1 end]
close $pin_channel
foreach line $pin_lines {
    lassign $line side order port
    lappend edge_ports($side) [list $order $port]
}
foreach side {west east south} {
    if {![info exists edge_ports($side)]} {
        flow_fail "pin order names no pin on the $side edge"
    }
}

set track(Metal2) $site_width
set track(Metal3) 0.42
set middle_centre [expr {$core_y0 + $slot_y(3W) + $height(3W) + $middle_band / 2.0}]
# The first pins of the west edge in order take the south band.
set edge_ports(west) [lsort -integer -index 0 $edge_ports(west)]
set south_count [llength $west_south_pins]
foreach entry [lrange $edge_ports(west) 0 [expr {$south_count - 1}]] name $west_south_pins {
    if {[lindex $entry 1] ne $name} {
        flow_fail "$name is not among the first pins of the west edge"
    }
}
set edge_ports(west_south) [lrange $edge_ports(west) 0 [expr {$south_count - 1}]]
set edge_ports(west) [lrange $edge_ports(west) $south_count end]
set south_centre [expr {$core_y0 + $row1_top + $placed_south / 2.0}]
set edge_start(west_south) [expr {$south_centre - ($south_count - 1) * $west_pin_pitch / 2.0}]
set edge_pitch(west_south) $west_pin_pitch
set edge_start(west) [expr {$middle_centre - ([llength $edge_ports(west)] - 1) * $west_pin_pitch / 2.0}]
set edge_start(east) [expr {$core_y0 + $row1_top + $east_pin_margin}]
set edge_start(south) [expr {$core_x0 + $slot_x(1W) / 2.0 - ([llength $edge_ports(south)] - 1) * $south_pin_pitch / 2.0}]
set edge_pitch(west) $west_pin_pitch
set edge_pitch(east) $east_pin_pitch
set edge_pitch(south) $south_pin_pitch

set placed_ports {}
foreach side [lsort [array names edge_ports]] {
    set layer [dict get $edge_layers $side]
    set step $track($layer)
    set along [expr {round($edge_start($side) / $step) * $step}]
    foreach entry [lsort -integer -index 0 $edge_ports($side)] {
        set port [lindex $entry 1]
        if {[get_ports -quiet $port] eq ""} {
            flow_fail "pin order names $port, which the netlist does not have"
        }
        switch $side {
            west - west_south { set location [list [expr {$pin_size_along / 2}] $along] }
            east  { set location [list [expr {$die_width - $pin_size_along / 2}] $along] }
            south { set location [list $along [expr {$pin_size_along / 2}]] }
            default { flow_fail "pin order puts $port on the $side edge, which takes no pins" }
        }
        if {$layer eq $pin_layer_horizontal} {
            set size [list $pin_size_along $pin_size_across]
        } else {
            set size [list $pin_size_across $pin_size_along]
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
        lappend placed_ports $port
        set along [expr {$along + round($edge_pitch($side) / $step) * $step}]
    }
    set edge_end($side) [expr {$along - round($edge_pitch($side) / $step) * $step}]
    set edge_start($side) [expr {round($edge_start($side) / $step) * $step}]
    puts [format "pins %s: %d from %.2f to %.2f um" $side [llength $edge_ports($side)] $edge_start($side) $edge_end($side)]
}
set middle_y0 [expr {$core_y0 + $slot_y(3W) + $height(3W)}]
if {$edge_start(west) < $middle_y0 + $mouth_depth || $edge_end(west) > $middle_y0 + $middle_band - $mouth_depth} {
    flow_fail "the west pins run past the middle band's mouths"
}
if {$edge_end(east) > $core_y0 + $slot_y(2E) - $macro_keepoff} {
    flow_fail "the east pins run up beside row 2 east"
}
if {$edge_end(south) > $core_x0 + $slot_x(1W) - $macro_keepoff} {
    flow_fail "the south pins run under slot 1W"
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
