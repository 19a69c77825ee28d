source flow/demod/setup.tcl
source flow/lib/stage.tcl

load_lefs
read_def $flow_build/final/$design_top.def
set dir $flow_build/views
file mkdir $dir

# LEF ABSTRACT
# The keep-out's obstructions kept our own router out of the corner, and the
# chip may use every layer there. Metal1 to Metal5 are ours everywhere else,
# so the abstract closes them outside the keep-out and leaves it open.
set block [ord::get_db_block]
set die [$block getDieArea]
set keepout ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        set keepout [list [$box xMin] [$box yMin]]
    }
    odb::dbObstruction_destroy $obstruction
}
if {$keepout eq ""} {
    flow_fail "no keep-out obstruction in the final layout"
}
lassign $keepout keepout_x0 keepout_y0
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] $keepout_y0
    odb::dbObstruction_create $block $layer [$die xMin] $keepout_y0 $keepout_x0 [$die yMax]
}

# OUTLINE
# The block is an L, not its bounding rectangle. Obstructions on the
# technology's OVERLAP layer give the top's placer that outline, so the
# monitor can be placed in the corner without an overlap fault.
set overlap [[ord::get_db_tech] findLayer OVERLAP]
if {$overlap eq "NULL" || [$overlap getType] ne "OVERLAP"} {
    flow_fail "the technology has no layer of type OVERLAP"
}
odb::dbObstruction_create $block $overlap [$die xMin] [$die yMin] [$die xMax] $keepout_y0
odb::dbObstruction_create $block $overlap [$die xMin] $keepout_y0 $keepout_x0 [$die yMax]

# TopMetal1 holds only the supply stripes, which the abstract gives as pins,
# so their wires leave no blockage there and the chip may route between them.
foreach net [list $power_net $ground_net] {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer} {
                odb::dbSBox_destroy $box
            }
        }
    }
}
# Shapes are written as they are: grown to merge, the via pads along the
# stripes would close TopMetal1 over the whole block.
write_abstract_lef -bloat_factor 0 $dir/$design_top.lef

# PIN ORDER
# Ports by edge, each edge read from south to north or from west to east.
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMin] <= [$die xMin]} {
        lappend rows [list west $y [$bterm getName] [$layer getName] $x $y]
    } elseif {[$box xMax] >= [$die xMax]} {
        lappend rows [list east $y [$bterm getName] [$layer getName] $x $y]
    } elseif {[$box yMin] <= [$die yMin]} {
        lappend rows [list south $x [$bterm getName] [$layer getName] $x $y]
    } else {
        lappend rows [list north $x [$bterm getName] [$layer getName] $x $y]
    }
}
set handle [open $dir/$design_top.pins w]
puts $handle [format "%-6s %5s  %-20s %-7s %9s %9s" edge order port layer x_um y_um]
foreach edge {west south east north} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row side position name layer x y
        puts $handle [format "%-6s %5d  %-20s %-7s %9.3f %9.3f" $edge [incr order] $name $layer $x $y]
    }
}
close $handle
puts "views_abstract: [llength $rows] ports in $dir/$design_top.pins"
