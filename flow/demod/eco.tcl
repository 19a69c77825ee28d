source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

# An ECO round on a routed database. The edits come from a script that make
# names, which may add, resize or reconnect cells and appends every net whose
# pins it changed to eco_nets.
set from [flow_env FLOW_ECO_FROM route]
set edits [flow_env FLOW_ECO_SCRIPT ""]
if {$edits eq ""} {
    flow_fail "no ECO script given"
}

load_stage $from
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
add_macro_hold_margin
foreach corner $corners {
    read_spef -corner $corner [stage_dir $from]/$design_top.$corner.spef
}

remove_fillers
global_route -start_incremental

# Cells that stand keep their places, so only new and resized ones move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

set eco_nets {}
source $edits
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.0
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# The router keeps the wires of untouched nets.
foreach name [lsort -unique $eco_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
file mkdir [stage_dir eco]
detailed_route -output_drc [stage_dir eco]/drc.rpt
filler_placement $fill_cells
global_connect

save_stage eco
report_stage eco
check_macros
check_supply_pins
