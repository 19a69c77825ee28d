# GRADE
# The top runs the block's 150 MHz grade unless CORE_PERIOD_NS says
# otherwise.
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 6.667
}

# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_propagated_clock [get_clocks {clk pclk}]

# The chip's registers on the stream, APB and scan ports sit on the chip's
# tree, which is balanced to the block's registers as the block's port
# budgets assume. They are virtual clocks with the block's insertion from
# its timing model, earliest and latest register.
source scripts/top_clock_latency.tcl
create_clock -name clk_chip -period $core_period
create_clock -name pclk_chip -period 20.0
foreach {clock pin} {clk_chip clk pclk_chip pclk} {
    set_clock_latency -source -early [model_clock_latency demod $pin min] [get_clocks $clock]
    set_clock_latency -source -late [model_clock_latency demod $pin max] [get_clocks $clock]
}
set_clock_groups -asynchronous -group {clk clk_chip} -group {pclk pclk_chip}

set_clock_uncertainty -setup 0.225 [get_clocks {clk clk_chip}]
set_clock_uncertainty -setup 0.6 [get_clocks {pclk pclk_chip}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk clk_chip pclk pclk_chip}]

# MODE
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set data_inputs [get_ports {rst_n fe_* m_axis_tready presetn apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [get_ports m_axis_*]
set_load 0.010 [get_ports {apb_* scan_out*}]

# FRONT-END
# The front-end forwards clk with the samples and launches them 3.0 ns after
# the edge at the block's clock pin.
set_input_delay -clock clk -reference_pin [get_pins u_demod/clk] -max 3.0 [get_ports fe_*]
set_input_delay -clock clk -reference_pin [get_pins u_demod/clk] -min 0.0 [get_ports fe_*]

# STREAM
set_output_delay -clock clk_chip -max 3.75 [get_ports {m_axis_tvalid m_axis_tdata*}]
set_output_delay -clock clk_chip -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata*}]
set_input_delay -clock clk_chip -max 3.75 [get_ports m_axis_tready]
set_input_delay -clock clk_chip -min 0.0 [get_ports m_axis_tready]
set_input_delay -clock clk_chip -max 3.75 [get_ports rst_n]
set_input_delay -clock clk_chip -min 0.0 [get_ports rst_n]

# APB
set_input_delay -clock pclk_chip -max 9.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* presetn}]
set_input_delay -clock pclk_chip -min 0.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* presetn}]
set_output_delay -clock pclk_chip -max 9.0 [get_ports {apb_rdata* apb_ready apb_slverr}]
set_output_delay -clock pclk_chip -min 0.0 [get_ports {apb_rdata* apb_ready apb_slverr}]

# SCAN
# Chains 0 to 7 run on clk and chain 8 on pclk. Outside shift they carry no
# data, and get 3.75 ns in both grades.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock clk_chip -max 3.75 $core_scan_in
set_input_delay -clock clk_chip -min 0.0 $core_scan_in
set_output_delay -clock clk_chip -max 3.75 $core_scan_out
set_output_delay -clock clk_chip -min 0.0 $core_scan_out
set_input_delay -clock pclk_chip -max 3.75 [get_ports {scan_in[8]}]
set_input_delay -clock pclk_chip -min 0.0 [get_ports {scan_in[8]}]
set_output_delay -clock pclk_chip -max 3.75 [get_ports {scan_out[8]}]
set_output_delay -clock pclk_chip -min 0.0 [get_ports {scan_out[8]}]
