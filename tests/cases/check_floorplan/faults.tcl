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

# SPARE CELLS
# The control region's first group is taken to the south-east corner of the
# core, out of the keep-out, with its cells in the same pattern.
set group {}
set sum_x 0
set sum_y 0
foreach inst [$block getInsts] {
    if {[string match spare_control_0_* [$inst getName]]} {
        lappend group $inst [$inst getLocation]
        lassign [center $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
}
set count [expr {[llength $group] / 2}]
if {!$count} {
    flow_fail "no cells of spare_control_0"
}
set core [$block getCoreArea]
set dx [expr {[$core xMax] - 60000 - $sum_x / $count}]
set dy [expr {[$core yMin] + 40000 - $sum_y / $count}]
foreach {inst location} $group {
    lassign $location x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
}
write_def $::env(FAULT_DIR)/spare_group_moved.def
foreach {inst location} $group {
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
