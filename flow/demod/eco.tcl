source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/spares.tcl

# An ECO round on the routed database. Besides its standing edit, the edits
# come from a script that make may name, which may add, resize or reconnect
# cells and appends every net whose pins it changed to eco_nets.
set from [flow_env FLOW_ECO_FROM route]
set edits [flow_env FLOW_ECO_SCRIPT ""]
if {$edits ne "" && ![file exists $edits]} {
    flow_fail "no ECO script $edits"
}

set ::clock_tree_built 1
load_stage $from
set_propagated_clock [all_clocks]
add_macro_hold_margin
foreach corner $corners {
    read_spef -corner $corner [stage_dir $from]/$design_top.$corner.spef
}
set dir [stage_dir eco]
file mkdir $dir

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

# A spare clock gate drives its own register alone. Buffers that the tree
# builder or repair put on such a net are taken out here, whichever group
# they are in, and the net is routed again.
set eco_nets [lmap net [spare_clock_nets] {
    if {[llength [spare_clock_strays $net]] == 0} {
        continue
    }
    $net getName
}]
keep_spare_clocks_free
if {$edits ne ""} {
    source $edits
}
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
detailed_route -output_drc $dir/drc.rpt \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -verbose 1
set violations [check_antennas -report_file $dir/antennas.rpt]
puts "eco: $violations antenna violations"

check_spare_clocks
save_stage eco

extract_corners $dir
report_timing_summary $dir/extracted
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $dir/hold_fast.rpt
report_stage eco

check_macros
check_supply_pins
