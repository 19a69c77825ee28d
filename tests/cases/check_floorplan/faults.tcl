source flow/demod/setup.tcl
source flow/lib/stage.tcl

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
