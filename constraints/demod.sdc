# Sign-off runs name the mode: func, shift or capture. Without one the
# layout flow gets the functional clocks with test_mode and scan_en left
# free, so that shift paths and capture's functional paths are repaired too.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} else {
    set sdc_mode flow
}

# GRADE
# The layout is built for the 150 MHz grade. The 133 MHz grade is the same
# layout timed at 7.5 ns, with every port delay unchanged in absolute time.
if {[info exists ::CORE_PERIOD_NS]} {
    set core_period $::CORE_PERIOD_NS
} elseif {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 6.667
}

# Shift and capture are the two modes of full scan, both on the scan clocks.
set scan_mode [expr {$sdc_mode in {shift capture}}]

# CLOCKS
if {$scan_mode} {
    set clk_period 40.0
    set pclk_period 40.0
} else {
    set clk_period $core_period
    set pclk_period 20.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# MODES
if {$sdc_mode eq "func"} {
    # Functional mode: scan and the test bypasses are off.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: scan flops take their functional data.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    # Shift mode: resets bypass their synchronizers and SRAM enables are held off.
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: every scan flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} elseif {$sdc_mode eq "capture"} {
    # Capture mode: resets bypass their synchronizers and SRAM enables are held off.
    set_case_analysis 1 [get_ports test_mode]
    # Capture mode: scan flops take their functional data and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
if {$scan_mode} {
    set_load 0.010 [all_outputs]
} else {
    set_load 0.020 [get_ports m_axis_*]
    set_load 0.010 [get_ports {apb_* scan_out*}]
}

# Port budgets from the mean register clock need the layout's latencies.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

if {$scan_mode} {
    # SCAN PORTS
    # The tester drives and strobes every port within 8 ns of the scan clock
    # in shift and capture alike.
    set_input_delay {*}$core_clock -max 8.0 [get_ports {fe_* m_axis_tready rst_n}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {fe_* m_axis_tready rst_n}]
    set_output_delay {*}$core_clock -max 8.0 [get_ports {m_axis_tvalid m_axis_tdata*}]
    set_output_delay {*}$core_clock -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata*}]
    set_input_delay {*}$apb_clock -max 8.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* presetn}]
    set_input_delay {*}$apb_clock -min 0.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* presetn}]
    set_output_delay {*}$apb_clock -max 8.0 [get_ports {apb_rdata* apb_ready apb_slverr}]
    set_output_delay {*}$apb_clock -min 0.0 [get_ports {apb_rdata* apb_ready apb_slverr}]
    set test_max 8.0

    # In capture each reset pin clears registers of both domains through
    # the bypasses, so the tester releases it within 8 ns of either clock.
    if {$sdc_mode eq "capture"} {
        set_input_delay {*}$apb_clock -max 8.0 -add_delay [get_ports rst_n]
        set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports rst_n]
        set_input_delay {*}$core_clock -max 8.0 -add_delay [get_ports presetn]
        set_input_delay {*}$core_clock -min 0.0 -add_delay [get_ports presetn]
    }
} else {
    # CORE CLOCK INTERFACES
    # The front-end abuts and forwards clk with the samples, so these are timed
    # against the clock at the pin.
    set_input_delay -clock clk -max 3.0 [get_ports fe_*]
    set_input_delay -clock clk -min 0.0 [get_ports fe_*]

    set_input_delay {*}$core_clock -max 3.75 [get_ports m_axis_tready]
    set_input_delay {*}$core_clock -min 0.0 [get_ports m_axis_tready]
    set_output_delay {*}$core_clock -max 3.75 [get_ports {m_axis_tvalid m_axis_tdata*}]
    set_output_delay {*}$core_clock -min 0.0 [get_ports {m_axis_tvalid m_axis_tdata*}]

    set_input_delay {*}$core_clock -max 3.75 [get_ports rst_n]
    set_input_delay {*}$core_clock -min 0.0 [get_ports rst_n]

    # APB CLOCK INTERFACE
    set_input_delay {*}$apb_clock -max 9.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
    set_input_delay {*}$apb_clock -min 0.0 [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
    set_output_delay {*}$apb_clock -max 9.0 [get_ports {apb_rdata* apb_ready apb_slverr}]
    set_output_delay {*}$apb_clock -min 0.0 [get_ports {apb_rdata* apb_ready apb_slverr}]

    set_input_delay {*}$apb_clock -max 9.0 [get_ports presetn]
    set_input_delay {*}$apb_clock -min 0.0 [get_ports presetn]

    # Test ports carry no data outside shift. They get 3.75 ns on either
    # clock in both grades, so that every endpoint stays timed.
    set test_max 3.75
}

# TEST PORTS
# test_mode is held by case analysis in every mode that sign-off times, and
# the tester sets it before a test starts. scan_en is held in func and
# capture, and moves only in shift, on the 40 ns scan clocks with the
# tester's 8 ns budget. The layout, where both pins are free, launches
# test_mode at the clock edge and bounds the paths from both pins below
# (Layout bounds). Synthesis keeps the 3.75 ns under which it built release
# 2.1's netlist, since with test_mode at the edge it built 4% more cells and
# the layout overflowed (run 029).
set layout [info exists ::layout_constraints]
set test_mode_max [expr {$sdc_mode eq "flow" && $layout ? 0.0 : $test_max}]
set_input_delay {*}$core_clock -max $test_mode_max [get_ports test_mode]
set_input_delay {*}$core_clock -min 0.0 [get_ports test_mode]
set_input_delay {*}$apb_clock -max $test_mode_max -add_delay [get_ports test_mode]
set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports test_mode]
set_input_delay {*}$core_clock -max $test_max [get_ports scan_en]
set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_clock -max $test_max -add_delay [get_ports scan_en]
set_input_delay {*}$apb_clock -min 0.0 -add_delay [get_ports scan_en]

# Chains 0 to 7 run on clk and chain 8 on pclk.
set_input_delay {*}$core_clock -max $test_max $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $test_max $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max $test_max [get_ports {scan_in[8]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max $test_max [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[8]}]

if {$sdc_mode eq "flow" && $layout} {
    # Layout bounds: sign-off times no path from test_mode, which is
    # constant in every mode, and paths from scan_en only in shift, on the
    # 40 ns scan clock less the tester's 8 ns. Within the core period,
    # repair would spend buffers on the paths from both pins into the clock
    # gates' enables, whose clocks arrive early. The layout bounds both
    # pins' paths to the shift budget instead; their hold stays repaired
    # against the launch below.
    set_max_delay 32.0 -from [get_ports {test_mode scan_en}]
}

if {$sdc_mode eq "flow"} {
    # A top balanced to the block may launch these inputs from registers as
    # early as the block's earliest register clock, which lies 0.17 ns before
    # the mean at the fast corner once the tree is sized for power. The flow
    # repairs their hold against a launch 0.2 ns before the mean, so that the
    # top keeps a margin. Sign-off's modes keep the budgets above.
    set_input_delay {*}$core_clock -min -0.2 [get_ports {test_mode scan_en}]
    set_input_delay {*}$apb_clock -min -0.2 -add_delay [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_clock -min -0.2 $core_scan_in
    set_input_delay {*}$apb_clock -min -0.2 [get_ports {scan_in[8] apb_sel apb_enable apb_write apb_addr* apb_wdata*}]
}

# RESETS
# In capture mode the reset pins reach every register through the test
# bypass of its synchronizer, and the tester releases them on the scan
# clock, so their recovery and removal are timed against the port budgets
# above with no exception.
if {$sdc_mode ne "capture"} {
    # rst_n asserts asynchronously and its release is synchronized, so it is
    # bounded to one core period.
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
    # rst_n is asynchronous to every register that it clears, so it has no hold.
    set_false_path -hold -from [get_ports rst_n]
    # presetn asserts asynchronously and its release is synchronized, so it is
    # bounded to one APB period.
    set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
    # presetn is asynchronous to every register that it clears, so it has no hold.
    set_false_path -hold -from [get_ports presetn]
}

if {$sdc_mode eq "flow"} {
    # With test_mode free, the flow also sees rst_n and presetn reach every
    # register through the reset synchronizers' test bypass. That path is
    # used only with test_mode high, where sign-off's shift mode times it at
    # 40 ns, so the flow bounds it alike rather than build a tree for its
    # 4,600 reset pins within the core period.
    set bypassed {}
    foreach register [all_registers -cells] {
        if {![string match {u_rst_*} [get_full_name $register]]} {
            lappend bypassed $register
        }
    }
    # The clock gates that open in reset take the bypassed reset at their
    # enables too. The self-test's gates stand at the eight macros, across the
    # die from the reset pins, where one core period was too short (run 033).
    foreach gate [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] {
        lappend bypassed $gate
    }
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n presetn}] -to $bypassed
}

# CROSSINGS
# clk and pclk are asynchronous. Every crossing is a held-data handshake or
# a two-flop synchronizer, so each path is bounded to one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The crossings into the core are bounded alike.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

if {$sdc_mode eq "flow"} {
    # scan_en and test_mode carry an input delay on each clock, and the delay
    # on one clock into the other clock's registers is no crossing. In the
    # flow both pins are free, and with the self-test's registers the scan
    # enable tree missed the bound above by 0.94 ns (run 033). Sign-off's
    # modes hold both pins by case analysis or time them on 40 ns clocks.
    set_false_path -from [get_clocks clk] -through [get_ports {scan_en test_mode}] -to [get_clocks pclk]
    set_false_path -from [get_clocks pclk] -through [get_ports {scan_en test_mode}] -to [get_clocks clk]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PATH GROUPS
set tracker_registers {}
foreach register [all_registers -cells] {
    if {[string match {u_norm[012].trk_*} [get_full_name $register]]} {
        lappend tracker_registers $register
    }
}
# The tracker loop sets the core period and is reported on its own.
group_path -name tracker_loop -from $tracker_registers -to $tracker_registers
