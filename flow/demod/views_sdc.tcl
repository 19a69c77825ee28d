source flow/demod/setup.tcl
source flow/lib/stage.tcl

# The constraints of one mode as the timer reads them on the final layout,
# with the tree's latencies behind the port budgets.
set mode [flow_env FLOW_MODE func]
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
foreach corner $corners {
    read_spef -corner $corner [stage_dir final]/$design_top.$corner.spef
}

set dir $flow_build/views
file mkdir $dir
set view [flow_env FLOW_SDC_VIEW $mode]
write_sdc -digits 4 $dir/$design_top.$view.sdc
