source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl
source flow/lib/eco_metal.tcl

# A metal-only change on the final database of another build. Cells, fill
# included, keep their places, and only the nets that the edits touch are
# routed again. The outputs go to this build's final folder.
set source_build [flow_env FLOW_ECO_SOURCE ""]
set edits [flow_env FLOW_ECO_EDITS ""]
if {$source_build eq "" || $edits eq ""} {
    flow_fail "FLOW_ECO_SOURCE and FLOW_ECO_EDITS name the source build and the edit script"
}
set source_db $source_build/final/$design_top.odb
if {![file exists $source_db]} {
    flow_fail "no final database in $source_build"
}
if {[file normalize $source_build] eq [file normalize $flow_build]} {
    flow_fail "the change must go to a build of its own, not to $source_build"
}

# SOURCE
set ::clock_tree_built 1
load_libraries
read_db $source_db
read_constraints
apply_layout_settings
set_propagated_clock [all_clocks]
add_macro_hold_margin
foreach corner $corners {
    read_spef -corner $corner $source_build/final/$design_top.$corner.spef
}
set dir [stage_dir final]
file mkdir $dir
set block [ord::get_db_block]
set places [instance_places]

# EDITS
global_route -start_incremental
source $edits
set eco_nets [lsort -unique $eco_nets]
set handle [open $dir/eco_nets.txt w]
puts $handle [join $eco_nets \n]
close $handle
puts "eco_metal: [llength $eco_nets] nets touched"

# ROUTING OF THE TOUCHED NETS
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

# Antennas must be cured in metal alone, since the change may add no cell.
# The router's option for that comes from its hook in tools/. Metal1 is
# allowed only when FLOW_ECO_BOTTOM_LAYER asks for it, for a pin that the
# router cannot reach from Metal2.
set eco_router_options {}
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}
detailed_route -output_drc $dir/route_drc.rpt \
    -bottom_routing_layer [flow_env FLOW_ECO_BOTTOM_LAYER $min_signal_layer] -top_routing_layer $max_signal_layer \
    {*}$eco_router_options -verbose 1
check_places $places
check_placement -verbose

# CHECKS
# A violation left here is mended in the edit script, with a spare diode of
# the group or a jumper, and never with a new cell.
set antennas [check_antennas -report_file $dir/antennas.rpt]
if {$antennas > 0} {
    flow_fail "$antennas antenna violations, see $dir/antennas.rpt"
}
detailed_route -check_only -output_drc $dir/drc.rpt
set markers [count_markers $dir/drc.rpt]
if {$markers > 0} {
    flow_fail "$markers routing violations, see $dir/drc.rpt"
}

save_stage final
write_verilog -remove_cells $fill_cells $dir/$design_top.v

# TIMING ON EXTRACTED WIRES
extract_corners $dir
report_timing_summary $dir/extracted
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $dir/setup_slow.rpt
report_checks -corner slow -path_delay min -group_path_count 5 > $dir/hold_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $dir/hold_fast.rpt
report_checks -corner slow -path_delay max -path_group tracker_loop -group_path_count 5 > $dir/tracker_loop.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/limits.rpt
report_clock_skew > $dir/skew.rpt
report_stage final

# SLACK THROUGH THE TOUCHED NETS
# Setup at the slow corner and hold at the fast one, from each net's driver.
proc ns {slack} {
    if {$slack eq ""} {
        return -
    }
    return [format %.3f $slack]
}

set handle [open $dir/eco_slack.txt w]
set worst_setup ""
set worst_hold ""
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [is_tie_net $net] || [set pin [driver_pin $net]] eq ""} {
        continue
    }
    set setup [through_slack $pin max slow]
    set hold [through_slack $pin min fast]
    puts $handle [format "%-48s %8s %8s" $name [ns $setup] [ns $hold]]
    if {$setup ne "" && ($worst_setup eq "" || $setup < $worst_setup)} {
        set worst_setup $setup
    }
    if {$hold ne "" && ($worst_hold eq "" || $hold < $worst_hold)} {
        set worst_hold $hold
    }
}
close $handle
puts "eco_metal: through the touched nets, worst setup slack [ns $worst_setup] ns (slow), worst hold slack [ns $worst_hold] ns (fast)"

check_macros
check_supply_pins
