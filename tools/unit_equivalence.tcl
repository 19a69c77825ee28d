lassign $argv out_dir top period parameters
set rtl_files [lrange $argv 4 end]
source flow/demod/setup.tcl
file mkdir $out_dir
set_thread_count 4

# LIBRARIES
read_liberty [lindex $corner_libs(slow) 0]
read_lef $tech_lef
read_lef $cell_lef
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
foreach parameter $parameters {
    read_rtl -parameter $parameter
}
read_rtl -top $top {*}$rtl_files
create_clock -name clk -period $period [get_ports clk]
set_dont_touch [get_cells -hierarchical $clock_gate_instances]

synthesize -effort high -content_names -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -noattr $out_dir/$top.v
