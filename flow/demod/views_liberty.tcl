source flow/demod/setup.tcl
source flow/lib/stage.tcl

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the top.
set corner [flow_env FLOW_CORNER slow]
set corners [list $corner]
set dir $flow_build/views
file mkdir $dir

# The driving cell of the clock port would be counted into every arc of the
# model, so the model's constraints leave set_driving_cell out.
set handle [open $flow_sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $dir/$design_top.model.sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]
close $handle
set flow_sdc $dir/$design_top.model.sdc

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
load_stage final
set_propagated_clock [all_clocks]
read_spef -corner $corner [stage_dir final]/$design_top.$corner.spef

write_timing_model -corner $corner -library_name ${design_top}_$corner $dir/$design_top.$corner.lib
