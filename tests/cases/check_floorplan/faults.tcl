source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

load_lefs
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set macro [$block findInst [lindex $macro_slots 0]]
set orient [$macro getOrient]
$macro setPlacementStatus PLACED
$macro setOrient [expr {$orient eq "R0" ? "MX" : "R0"}]
$macro setPlacementStatus FIRM
write_def $::env(FAULT_DIR)/macro_flipped.def
$macro setPlacementStatus PLACED
$macro setOrient $orient
$macro setPlacementStatus FIRM

set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        break
    }
}
set location [$inst getLocation]
$inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
write_def $::env(FAULT_DIR)/cell_in_keepout.def
$inst setLocation {*}$location

# A Metal3 wire of a net of its own, across the keep-out.
set tech [ord::get_db_tech]
set net [odb::dbNet_create $block keepout_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal3] ROUTED
$encoder addPoint [expr {[$die xMax] - 60000}] [expr {[$die yMax] - 30240}]
$encoder addPoint [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 30240}]
$encoder end
write_def $::env(FAULT_DIR)/wire_in_keepout.def
odb::dbNet_destroy $net

# KEEP-OUT AT SHARES
# The keep-out's blockages cut back to a fifth of the core width by a third
# of its height, with a cell in the strip of the monitor's corner that this
# leaves open.
set core [$block getCoreArea]
set share_x0 [expr {[$core xMax] - [$core dx] / 5}]
set share_y0 [expr {[$core yMax] - [$core dy] / 3}]
set strip_x [expr {[$core xMax] - [ord::microns_to_dbu [expr {$keepout_width - 5.0}]]}]
set strip_y [expr {[$core yMax] - [ord::microns_to_dbu [expr {$keepout_height - 5.0}]]}]
if {$strip_x >= $share_x0 || $strip_y >= $share_y0} {
    flow_fail "the keep-out at its size in um is no larger than its shares"
}
set corner_obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend corner_obstructions [$box getTechLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}
set corner_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
        lappend corner_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
    }
}
if {![llength $corner_obstructions] || ![llength $corner_blockages]} {
    flow_fail "no keep-out blockages in the corner"
}
set shares [list $share_x0 $share_y0 [$die xMax] [$die yMax]]
set share_blockage [odb::dbBlockage_create $block {*}$shares]
set share_obstructions {}
foreach {layer box} $corner_obstructions {
    lappend share_obstructions [odb::dbObstruction_create $block $layer {*}$shares]
}
$inst setLocation $strip_x $strip_y
write_def $::env(FAULT_DIR)/keepout_shares.def
$inst setLocation {*}$location
foreach obstruction $share_obstructions {
    odb::dbObstruction_destroy $obstruction
}
odb::dbBlockage_destroy $share_blockage
foreach {layer box} $corner_obstructions {
    odb::dbObstruction_create $block $layer {*}$box
}
foreach box $corner_blockages {
    odb::dbBlockage_create $block {*}$box
}

# OUTLINE
# A die 1% larger each way, at the same aspect, and one 5% lower, inside
# the goal.
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {round([$die xMax] * 1.01)}] [expr {round([$die yMax] * 1.01)}]]
write_def $::env(FAULT_DIR)/die_over_goal.def
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {round([$die yMax] * 0.95)}]]
write_def $::env(FAULT_DIR)/die_aspect.def
$block setDieArea $die

# UTILIZATION
# Buffers stacked in the core's south-west corner until the cells stand a
# point over the stage's limit.
set cell_area 0.0
set macro_area 0.0
foreach other [$block getInsts] {
    set master [$other getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![string match *fill* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] - $macro_area - $keepout_width * $keepout_height}]
if {[flow_env CHECK_STAGE placed] eq "final"} {
    set limit $final_utilization_limit
} else {
    set limit [expr {$cell_area_um2 / $free_area + 0.02}]
}
set buffer [find_master sg13g2_buf_16]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
set extra {}
while {$cell_area <= ($limit + 0.01) * $free_area} {
    set added [odb::dbInst_create $block $buffer utilization_probe_[llength $extra]]
    $added setLocation [$core xMin] [$core yMin]
    $added setPlacementStatus PLACED
    lappend extra $added
    set cell_area [expr {$cell_area + $buffer_area}]
}
write_def $::env(FAULT_DIR)/utilization_over_plan.def
foreach added $extra {
    odb::dbInst_destroy $added
}

# PINS
# Two neighbours of the west edge change places, and the last pin of the
# east edge is moved up into the keep-out's height, where its order holds.
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        flow_fail "no port $name"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list $box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc move_pin {name x0 y0 x1 y1} {
    lassign [pin_box $name] box layer
    set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
}
set first [lrange [pin_box fe_valid] 2 end]
set second [lrange [pin_box fe_frame_start] 2 end]
move_pin fe_valid {*}$second
move_pin fe_frame_start {*}$first
write_def $::env(FAULT_DIR)/pins_swapped.def
move_pin fe_valid {*}$first
move_pin fe_frame_start {*}$second

set highest ""
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$bterm getSigType] ni {POWER GROUND} && [$box xMax] >= [$die xMax] &&
        ($highest eq "" || [$box yMin] > [lindex $highest 2])} {
        set highest [list [$bterm getName] {*}[lrange [pin_box [$bterm getName]] 2 end]]
    }
}
if {$highest eq ""} {
    flow_fail "no pin on the east edge"
}
lassign $highest name x0 y0 x1 y1
set raised [expr {[$core yMax] - [ord::microns_to_dbu [expr {$keepout_height - 10.0}]]}]
if {$raised >= $share_y0} {
    flow_fail "the raised pin would stand above the keep-out at its shares"
}
move_pin $name $x0 $raised $x1 [expr {$raised + $y1 - $y0}]
write_def $::env(FAULT_DIR)/east_pin_in_keepout.def
move_pin $name $x0 $y0 $x1 $y1

# SPARE CELLS
# Every group of the control region is taken to the south-east corner of the
# core, out of the keep-out, one above the other with its cells in the same
# pattern. One group moved alone can leave its registers in reach of the
# others, since the groups' covers overlap.
set moved {}
set core [$block getCoreArea]
for {set index 0} {1} {incr index} {
    set group {}
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        if {[string match spare_control_${index}_* [$inst getName]]} {
            lappend group $inst [$inst getLocation]
            lassign [center $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
    }
    set count [expr {[llength $group] / 2}]
    if {!$count} {
        break
    }
    set dx [expr {[$core xMax] - 60000 - $sum_x / $count}]
    set dy [expr {[$core yMin] + 40000 + 60000 * $index - $sum_y / $count}]
    foreach {inst location} $group {
        lassign $location x y
        lappend moved $inst $location [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
}
if {![llength $moved]} {
    flow_fail "no cells of spare_control_0"
}
write_def $::env(FAULT_DIR)/spare_group_moved.def
foreach {inst location status} $moved {
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
}

# A ninth pin on a tie of eight.
proc pin_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        flow_fail "no instance $inst_name"
    }
    return [$inst findITerm $pin]
}
set pin [pin_of spare_control_0_nand2_1 A]
set own_tie [$pin getNet]
set full_tie [[pin_of spare_control_0_nand2_0 A] getNet]
if {[$full_tie getITermCount] != $spare_tie_fanout + 1} {
    flow_fail "[$full_tie getName] does not drive $spare_tie_fanout pins"
}
$pin disconnect
$pin connect $full_tie
write_def $::env(FAULT_DIR)/spare_tie_overloaded.def
$pin disconnect
$pin connect $own_tie

# A spare register spliced into a clk chain between two of its flops.
set found 0
foreach inst [$block getInsts] {
    set next NULL
    set q [$inst findITerm Q]
    if {[string match spare_* [$inst getName]] || $q eq "NULL" || [$q getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$q getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set next $iterm
        }
    }
    if {$next ne "NULL" && [clock_source [[$inst findITerm CLK] getNet]] eq "clk"} {
        set found 1
        break
    }
}
if {!$found} {
    flow_fail "no clk flop drives another's SCD"
}
set chain_net [$q getNet]
set scan_in [pin_of spare_cordic_0_clk_reg SCD]
set scan_out [pin_of spare_cordic_0_clk_reg Q]
set tie [$scan_in getNet]
$scan_in disconnect
$scan_in connect $chain_net
$next disconnect
set link [odb::dbNet_create $block spare_cordic_0_clk_reg_scan]
$scan_out connect $link
$next connect $link
write_def $::env(FAULT_DIR)/spare_in_chain.def
$next disconnect
$next connect $chain_net
$scan_out disconnect
odb::dbNet_destroy $link
$scan_in disconnect
$scan_in connect $tie

# A gate taken out of a group, last because it cannot be put back.
odb::dbInst_destroy [[pin_of spare_cordic_1_xor2_0 A] getInst]
write_def $::env(FAULT_DIR)/spare_gate_removed.def
