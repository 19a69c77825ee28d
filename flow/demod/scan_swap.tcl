source flow/demod/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl

# The constraints are left out here: they name the flops that are replaced.
load_stage floorplan 0

set swapped [swap_scan_flops $scan_flops $scan_enable]
puts "scan_swap: $swapped flops swapped"
if {$swapped == 0} {
    flow_fail "no flop was swapped"
}

save_stage scan_swap
report_stage scan_swap 0
