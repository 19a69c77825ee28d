source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

load_stage spares

set dir [stage_dir scan_stitch]
file mkdir $dir
set flops [stitch_scan_chains $scan_flops $scan_chains $scan_enable $dir/chains.txt]
puts "scan_stitch: $flops flops stitched"

save_stage scan_stitch
write_verilog $dir/$design_top.v
report_stage scan_stitch

# CI CHECKS
check_macros
check_supply_pins
check_constrained
