# Delay from the core reset's assertion at rst_n to m_axis_tvalid going low,
# through the reset tree and the output register's clear arc, on the timed
# power measurement's netlist and SDF (typical corner). The testbench judges
# m_axis_tvalid at the first falling clk edge after rst_n falls, which comes
# 0.7 ns after it at 7.5 ns and 5.7 ns after it at 6.667 ns.
#   RESET_DIR=build/demod/timed_power <router> -exit scripts/reset_output_delay.tcl
set dir $::env(RESET_DIR)
set sta_preset_clear_arcs_enabled 1
set handle [open $dir/liberty.txt]
foreach lib [split [string trim [read $handle]] \n] { read_liberty $lib }
close $handle
read_verilog $dir/demod.v
link_design demod
read_sdf $dir/demod.typ.sdf
create_clock -name clk -period 7.5 [get_ports clk]
set_input_delay 0 -clock clk [get_ports rst_n]
set_output_delay 0 -clock clk [get_ports m_axis_tvalid]
foreach kind {max min} {
    report_checks -from [get_ports rst_n] -to [get_ports m_axis_tvalid] -unconstrained -path_delay $kind -digits 3
}
