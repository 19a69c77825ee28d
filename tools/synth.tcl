lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
source flow/demod/setup.tcl
file mkdir $out_dir

set_thread_count $threads

# LIBRARIES
# The first Liberty file sets the units, so the macros' views come last.
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
# The technology LEF gives real wire values in place of the library's wire
# load model, which more than doubles a block of this size.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# REGISTERS
# Every register of the RTL stays under its own name, with its own polarity,
# so that sign-off's register checks and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $design_top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# The clock gates are instantiated, and one that is always enabled in some
# configuration would otherwise be removed.
set_dont_touch [get_cells -hierarchical $clock_gate_instances]

synthesize -effort high -content_names -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat -noattr $out_dir/$design_top.v
