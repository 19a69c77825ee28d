source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

load_stage scan_stitch 0
set block [ord::get_db_block]

switch $::env(FAULT) {
    macro_in_keepout {
        set macro [$block findInst [lindex $macro_slots 3]]
        set die [$block getDieArea]
        $macro setPlacementStatus PLACED
        $macro setLocation [expr {[$die xMax] - [[$macro getMaster] getWidth]}] [expr {[$die yMax] - [[$macro getMaster] getHeight]}]
        $macro setPlacementStatus FIRM
        check_macros
    }
    unconnected_supply {
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                break
            }
        }
        [$inst findITerm VDD] disconnect
        check_supply_pins -floorplanning
    }
}
