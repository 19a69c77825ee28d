source flow/demod/setup.tcl
set unit_dir $::env(UNIT_DIR)

# LIBRARIES
# Repair works on the slow and fast corners, as in the block's flow, and the
# typical corner is only timed and written out.
set corners {slow fast typ}
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [lindex $corner_libs($corner) 0]
}
read_lef $tech_lef
read_lef $cell_lef
read_verilog $unit_dir/synth/demod_cordic.v
link_design demod_cordic
read_sdc $::env(UNIT_SDC)
source $rc_script
set_dont_use $dont_use_cells
unset_dont_use $hold_cells

# FLOORPLAN
# The unit is placed at 53%, the block's utilization at RTL freeze, which
# run 025 also took. The block's setup no longer holds a utilization, since
# release 4.0 derives its outline from the die area goal.
set unit_utilization 53
initialize_floorplan -site $site -utilization $unit_utilization -aspect_ratio 1.0 -core_space 5.0
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# PLACEMENT
global_placement -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement

# CLOCK TREE
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin 0.0
detailed_placement
check_placement

# TIMING VIEWS
# With several corners the estimate writes one file a corner, named
# demod_cordic_CORNER.spef.
file mkdir $unit_dir/layout
estimate_parasitics -placement -spef_file $unit_dir/layout/demod_cordic.spef
write_verilog $unit_dir/layout/demod_cordic.v
write_sdf -corner typ -divider . -include_typ $unit_dir/layout/demod_cordic.typ.sdf
write_def $unit_dir/layout/demod_cordic.def
report_checks -corner slow -path_delay max -format full_clock_expanded > $unit_dir/layout/setup_slow.rpt
report_checks -corner typ -path_delay max -format full_clock_expanded > $unit_dir/layout/setup_typ.rpt
report_checks -corner typ -path_delay min -format full_clock_expanded > $unit_dir/layout/hold_typ.rpt
foreach corner $corners {
    puts [format "layout: %s setup %.3f ns, hold %.3f ns" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
puts "layout: [llength [get_cells *]] cells"

# The timed runs show the unit's function only where the typical corner
# meets setup and hold.
if {[worst_slack -max -corner typ] < 0 || [worst_slack -min -corner typ] < 0} {
    puts "layout: FAIL negative slack at the typical corner"
    exit 1
}
