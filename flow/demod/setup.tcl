set design_top demod

# KIT
if {![info exists ::env(PDK_ROOT)]} { set ::env(PDK_ROOT) /opt/pdk }
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/IHP_rcx_patterns.rules

# The platform's copy of the single-port macro's Liberty gives its outputs a
# capacitance limit of 6.4e-14 pF, a slip of units, where the kit's copy has
# 0.064 pF. Both macros therefore take the kit's views.
set sram_2p RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_1p RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lefs [list $sram_dir/lef/$sram_2p.lef $sram_dir/lef/$sram_1p.lef]

# Layouts for the GDS, with the platform's map of LEF and DEF layers.
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds [list $sram_dir/gds/$sram_2p.gds $sram_dir/gds/$sram_1p.gds]
set layer_map $platform_dir/sg13g2.map

# CORNERS
set corners {slow fast}
set corner_libs(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_2p}_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_1p}_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_2p}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${sram_1p}_fast_1p32V_m55C.lib]
set corner_capacitance(slow) 1.12
set corner_capacitance(fast) 0.88

# The typical corner serves only the estimate of the supply drop.
set corner_libs(typ) [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_2p}_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_1p}_typ_1p20V_25C.lib]

# CELLS
# Scan flops stay out of synthesis and are swapped in after the floorplan.
# Delay cells are kept for hold repair.
set dont_use_cells {
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_1
    sg13g2_dlygate4sd*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set fanout_limit 8
set tie_low {sg13g2_tielo L_LO}
set tie_high {sg13g2_tiehi L_HI}
set tie_share_distance 30.0
set clock_gate_instances *.u_cell
set scan_flops {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# FLOORPLAN
# Release 4.0's outline: the die area goal at the fixed aspect. The scan
# netlist before repair, ties included, sets the planned utilization of the
# area beside the macros and the keep-out.
set die_area_goal 2075575.0
set core_aspect 1.5
set core_margin 10.0
set site CoreSite
set cell_area_um2 587094 ;# stitched scan netlist of release 4.0, spares included (run 040)

# North-east corner kept out for the chip's monitor, which keeps its size
# whatever the outline.
set keepout_width 390.62
set keepout_height 433.44
# The cells' wells reach 0.24 um past their outlines, so the rows stop at
# least this far short of the keep-out.
set keepout_clearance 1.0
# Two gcells along the keep-out's inner edges are kept free of the placer's
# logic, since the edges cut those gcells' tracks.
set keepout_band 15.0

# Cells over the area for cells on the final layout, with room for ECO cells
set final_utilization_limit 0.60

# Slots, sizes in um. Row 1 stands on the south edge, rows 2 and 3 back to
# back in both columns, rows 4 and 5 back to back in the west column only.
set macro_halo 40.0
# The SRAMs' wells and Metal2 come within 0.03 um of their edges, so the
# rows of a pair stand one row apart to keep the well spacing of 1.8 um.
set middle_row_gap 3.78
set west_passage 110.0
set east_passage 100.0
set south_band 180.0
set north_band 124.0
set mouth_depth 20.0
# Rows that a pin edge under the keep-out needs beyond the keep-out band.
set pin_edge_depth 40.0
set south_west_corner 200.0
set macro_keepoff 4.0
set macro_slots {
    u_mem_comb.u_macro   1W MX
    u_mem_integ2.u_macro 1E MX
    u_mem_prev.u_macro   2W R0
    u_mem_integ1.u_macro 2E R0
    u_mem_norm2.u_macro  3W MX
    u_mem_run.u_macro    3E MX
    u_mem_norm1.u_macro  4W R0
    u_mem_norm0.u_macro  5W MX
}

# PINS
set pin_sides {
    west  {clk rst_n fe_*}
    east  {m_axis_*}
    south {pclk presetn apb_* test_mode scan_en scan_in* scan_out*}
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Each edge keeps release 3.1's order of its pins, which pin_order_3.1.txt
# holds (release 3.1's pin order view, byte for byte). The places follow the
# floorplan, and pin_order.txt is this release's pin order view.
set pin_order_file flow/demod/pin_order_3.1.txt
set pin_size_along 0.72
set pin_size_across 0.2
set west_pin_pitch 1.68
set east_pin_pitch 2.94
set east_pin_margin 12.0
# rst_n joins presetn at the reset synchronizers in the south-west corner,
# within the core period, so the west edge's first pins stand in the south
# band and the rest on the middle band (run 041).
set west_south_pins {rst_n}
set south_pin_pitch 1.92

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
# Metal4 keeps 0.10 since plan 1 of release 5.0 overflowed one gcell of the
# north logic by one vertical track at 0.15 (run 050).
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.10 Metal5 0.15}
set route_setup_floor -0.075
set cap_margin 10 ;# percent below each capacitance limit at global route

# ANTENNAS
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set diode_pin_distance 4.0

# POWER GRID
set power_net VDD
set ground_net VSS
set rail_width 0.44
set metal5_width 1.2
set metal5_pitch 75.6
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set macro_metal5_width 2.0
set macro_metal5_pitch 20.0

# CHIP FEED
# The block's supply pins are its TopMetal1 stripes. The chip's TopMetal2
# straps cross them every 150 um for each net, VDD and VSS alternating.
set supply_pin_layer TopMetal1
set strap_pitch 150.0
set strap_offset(VDD) 37.5
set strap_offset(VSS) 112.5
set strap_width 10.0
set supply_volts 1.2
set ir_toggle_rate 0.1

# PLACEMENT
set place_density 0.65
set setup_margin 0.0
# The repair after global route keeps 0.3 ns in hand. The tracker loop's
# multiplier operand crosses its slice from the offset side, and detailed
# routing took 0.20 to 0.23 ns off that path's global route estimate (run
# 057). At 0.45 ns the repair spent buffers and larger cells on the slices'
# multiplier paths that raised their glitch power more than the margin was
# worth (run 060).
set route_setup_margin 0.3
set macro_instances *.u_macro
set hold_uncertainty 0.05
set macro_hold_margin 0.1
set eco_hold_cell sg13g2_dlygate4sd1_1

# SPARE CELLS
# Groups of spares are placed so that every register of a region has one
# within spare_reach um, counted along x and y, so the number of groups
# follows the placement.
set spare_reach 300.0
# Legalizing a group moves the mean of its cells by up to about 15 um, so
# the sites cover their registers a little closer than the reach.
set spare_drift 20.0
set spare_regions {
    control    {u_regs u_ctrl u_mbist u_rst_apb u_rst_core u_rst_hsa u_rst_hsc}
    normalizer {u_norm0 u_norm1 u_norm2 u_norm_ctrl}
    cordic     {u_comb u_cordic}
    backend    {u_unwrap u_cic u_fifo}
    input      {u_input}
}
# ECO 1 made its change at the INIT registers. Each copy's 32 bits must
# reach one group, which stands at the bus's centre ahead of the cover.
set spare_buses {control {u_regs.init_q u_ctrl.init_q}}
set spare_register sg13g2_sdfrbpq_1
set spare_clock_gate sg13g2_slgcp_1
set spare_diode sg13g2_antennanp
set spare_diodes 2
set spare_tie_fanout 8
# Twelve gates of the block's usual mix, two drivers that mend a slow or
# long net, and two delay cells for the hold of a spliced path.
set spare_kit {
    nand2  sg13g2_nand2_1       2
    nor2   sg13g2_nor2_1        2
    and2   sg13g2_and2_1        1
    or2    sg13g2_or2_1         1
    xor2   sg13g2_xor2_1        1
    xnor2  sg13g2_xnor2_1       1
    nand2b sg13g2_nand2b_1      1
    a21oi  sg13g2_a21oi_1       1
    o21ai  sg13g2_o21ai_1       1
    mux2   sg13g2_mux2_1        1
    inv    sg13g2_inv_2         1
    buf    sg13g2_buf_4         1
    delay  sg13g2_dlygate4sd3_1 2
}
# The control region's groups each hold a change of ECO 1's size as well.
set spare_control_kit {
    nand2  sg13g2_nand2_1       2
    nor2   sg13g2_nor2_1        2
    and2   sg13g2_and2_1        1
    or2    sg13g2_or2_1         1
    xor2   sg13g2_xor2_1        1
    xnor2  sg13g2_xnor2_1       1
    nand2b sg13g2_nand2b_1      1
    a21oi  sg13g2_a21oi_1       1
    o21ai  sg13g2_o21ai_1       1
    mux2   sg13g2_mux2_1        32
    inv    sg13g2_inv_2         1
    buf    sg13g2_buf_4         1
    buf2   sg13g2_buf_2         4
    delay  sg13g2_dlygate4sd3_1 2
}

# CLOCK TREE
# The cells' fanout limit binds the tree's leaves too.
set cts_cluster_size $fanout_limit
set cts_max_skew 0.15
# The tree is built of buf_4 and buf_8. A buf_16 takes twice the energy of a
# buf_8 on each edge, and with buf_1 and buf_2 the builder splits the leaves.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8}
# Without a root cell of its own the builder places the root far into the
# core, and the clock port then drives the long wire.
set cts_root_buffer sg13g2_buf_16
# Leaves start from the first size, and drivers step up through the list.
set cts_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_register_slew 0.09 ;# ns at the slow corner

# FILL
# Decap cells break Metal1 spacing once routed, so fill is filler cells alone.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# SCAN
set scan_chains {clk 8 pclk 1}
set scan_enable scan_en
