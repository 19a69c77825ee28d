// Phase demodulator for a 3x3-coupler fiber sensor array.
module demod #(
  parameter int CORDIC_ITERATIONS = 18
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fe_valid,
  input  logic        fe_frame_start,
  input  logic [7:0]  fe_sensor,
  input  logic [15:0] fe_sample0,
  input  logic [15:0] fe_sample1,
  input  logic [15:0] fe_sample2,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [47:0] m_axis_tdata,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [7:0]  apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int CTX_W = 10;

  // RESETS
  logic rst_core_n;
  logic rst_apb_n;
  logic rst_both_n;
  logic rst_hs_core_n;
  logic rst_hs_apb_n;

  // INPUT AND CONTROL
  logic              accept_enable;
  logic              clearing;
  logic              status_clearing;
  logic              clear_active;
  logic [7:0]        clear_addr;
  logic [31:0]       clear_word;
  logic              cfg_run;
  logic [2:0]        cfg_offset_en;
  logic [2:0]        cfg_gain_en;
  logic [8:0]        cfg_frame_len;
  logic [3:0]        cfg_offset_shift;
  logic [3:0]        cfg_gain_shift;
  logic              cfg_req;
  logic [56:0]       cfg_hold;
  logic              cfg_ack;
  logic              snap_req;
  logic              snap_ack;
  logic [191:0]      snap_hold;
  logic              running;
  logic              ev_accepted;
  logic              ev_dropped;
  logic              ev_frame_error;
  logic              ev_output;
  logic              ev_lost;

  logic [6:0]        unit_idle;
  logic              s_valid;
  logic [7:0]        s_sensor;
  logic [15:0]       s_sample0;
  logic [15:0]       s_sample1;
  logic [15:0]       s_sample2;
  logic              s_fire;
  logic              s_force;
  logic [15:0]       s_dither;

  // NORMALIZER
  logic              norm_valid;
  logic [CTX_W-1:0]  norm_ctx;
  logic [15:0]       norm_n0;
  logic [15:0]       norm_n1;
  logic [15:0]       norm_n2;
  logic [2:0]        norm_sat;
  logic              norm_idle;
  logic              norm_select_memory;
  logic              norm_select_update;
  logic              norm_select_held_1;
  logic              norm_select_held_2;
  logic [15:0]       norm_offset_dither;
  logic [3:0]        norm_offset_shift;
  logic [15:0]       norm_gain_target;
  logic [3:0]        norm_gain_shift;
  logic              norm_update_valid;
  logic [7:0]        norm_update_sensor;
  logic [2:0]        norm_rd_en;
  logic [7:0]        norm_rd_addr [3];
  logic [31:0]       norm_rd_data [3];
  logic [2:0]        norm_wr_en;
  logic [7:0]        norm_wr_addr [3];
  logic [31:0]       norm_wr_data [3];

  // COMBINER AND CORDIC
  logic              comb_valid;
  logic [CTX_W-1:0]  comb_ctx;
  logic [16:0]       comb_i;
  logic [16:0]       comb_q;
  logic              comb_idle;
  logic              cordic_valid;
  logic [CTX_W-1:0]  cordic_ctx;
  logic [15:0]       cordic_phase;
  logic              cordic_idle;

  // UNWRAPPER
  logic              unwrap_valid;
  logic [7:0]        unwrap_sensor;
  logic              unwrap_fire;
  logic              unwrap_flag;
  logic [31:0]       unwrap_x;
  logic              unwrap_idle;
  logic              prev_rd_en;
  logic [7:0]        prev_rd_addr;
  logic [31:0]       prev_rd_data;
  logic              prev_wr_en;
  logic [7:0]        prev_wr_addr;
  logic [31:0]       prev_wr_data;
  logic              run_rd_en;
  logic [7:0]        run_rd_addr;
  logic [31:0]       run_rd_data;
  logic              run_wr_en;
  logic [7:0]        run_wr_addr;
  logic [31:0]       run_wr_data;

  // CIC
  logic              cic_valid;
  logic [7:0]        cic_sensor;
  logic              cic_flag;
  logic [31:0]       cic_y;
  logic              cic_idle;
  logic              i1_rd_en;
  logic [7:0]        i1_rd_addr;
  logic [31:0]       i1_rd_data;
  logic              i1_wr_en;
  logic [7:0]        i1_wr_addr;
  logic [31:0]       i1_wr_data;
  logic              i2_rd_en;
  logic [7:0]        i2_rd_addr;
  logic [31:0]       i2_rd_data;
  logic              i2_wr_en;
  logic [7:0]        i2_wr_addr;
  logic [31:0]       i2_wr_data;
  logic              comb_en;
  logic              comb_we;
  logic [7:0]        comb_addr;
  logic [63:0]       comb_wdata;
  logic [63:0]       comb_rdata;

  // MEMORY SELF-TEST
  logic              mbist_req;
  logic [11:0]       mbist_hold;
  logic              mbist_ack;
  logic [23:0]       mbist_result;
  logic              mbist_busy_next;
  logic              mbist_tail_phase;
  logic              bist_select;
  logic              bist_read;
  logic              bist_write;
  logic [7:0]        bist_addr;
  logic              bist_polarity;
  logic              bist_background;
  logic [7:0]        bist_check;
  logic [7:0]        bist_fail;

  // Scan chains are stitched by the layout flow.
  assign scan_out = 9'd0;

  // RESET SYNCHRONIZERS
  // Both handshake ends leave reset only when both pins are high, so either
  // reset alone holds every handshake.
  assign rst_both_n = rst_n & presetn;

  demod_reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  demod_reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_n)
  );

  demod_reset_sync u_rst_hsc (
    .clk       (clk),
    .rst_in_n  (rst_both_n),
    .test_mode (test_mode),
    .rst_out_n (rst_hs_core_n)
  );

  demod_reset_sync u_rst_hsa (
    .clk       (pclk),
    .rst_in_n  (rst_both_n),
    .test_mode (test_mode),
    .rst_out_n (rst_hs_apb_n)
  );

  // REGISTERS AND CONTROL
  demod_apb_regs u_regs (
    .pclk          (pclk),
    .rst_n         (rst_apb_n),
    .rst_hs_n      (rst_hs_apb_n),
    .scan_en       (scan_en),
    .apb_sel       (apb_sel),
    .apb_enable    (apb_enable),
    .apb_write     (apb_write),
    .apb_addr      (apb_addr),
    .apb_wdata     (apb_wdata),
    .apb_rdata     (apb_rdata),
    .apb_ready     (apb_ready),
    .apb_slverr    (apb_slverr),
    .cfg_req       (cfg_req),
    .cfg_hold      (cfg_hold),
    .cfg_ack       (cfg_ack),
    .snap_req      (snap_req),
    .snap_ack      (snap_ack),
    .snap_hold     (snap_hold),
    .mbist_req     (mbist_req),
    .mbist_hold    (mbist_hold),
    .mbist_ack     (mbist_ack),
    .mbist_result  (mbist_result),
    .core_running  (running),
    .core_clearing (status_clearing)
  );

  assign unit_idle = {cic_idle, unwrap_idle, cordic_idle, comb_idle, {3{norm_idle}}};

  demod_core_ctrl u_ctrl (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .rst_hs_n         (rst_hs_core_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_hold         (cfg_hold),
    .cfg_ack          (cfg_ack),
    .snap_req         (snap_req),
    .snap_ack         (snap_ack),
    .snap_hold        (snap_hold),
    .cfg_run          (cfg_run),
    .cfg_offset_en    (cfg_offset_en),
    .cfg_gain_en      (cfg_gain_en),
    .cfg_frame_len    (cfg_frame_len),
    .cfg_offset_shift (cfg_offset_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .ev_accepted      (ev_accepted),
    .ev_dropped       (ev_dropped),
    .ev_frame_error   (ev_frame_error),
    .ev_output        (ev_output),
    .ev_lost          (ev_lost),
    .sat_valid        (norm_valid),
    .sat              (norm_sat),
    .sample_valid     (s_valid),
    .unit_idle        (unit_idle),
    .mbist_select     (bist_select),
    .mbist_busy_next  (mbist_busy_next),
    .mbist_tail       (mbist_tail_phase),
    .accept_enable    (accept_enable),
    .clearing         (clearing),
    .status_clearing  (status_clearing),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .clear_word       (clear_word)
  );

  demod_mbist u_mbist (
    .clk             (clk),
    .rst_n           (rst_hs_core_n),
    .scan_en         (scan_en),
    .mbist_req       (mbist_req),
    .mbist_hold      (mbist_hold),
    .mbist_ack       (mbist_ack),
    .mbist_result    (mbist_result),
    .clearing        (clearing),
    .sample_valid    (s_valid),
    .unit_idle       (unit_idle),
    .busy_next       (mbist_busy_next),
    .tail_phase      (mbist_tail_phase),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_polarity   (bist_polarity),
    .bist_background (bist_background),
    .bist_check      (bist_check),
    .bist_fail       (bist_fail)
  );

  // INPUT
  demod_input u_input (
    .clk            (clk),
    .rst_n          (rst_core_n),
    .fe_valid       (fe_valid),
    .fe_frame_start (fe_frame_start),
    .fe_sensor      (fe_sensor),
    .fe_sample0     (fe_sample0),
    .fe_sample1     (fe_sample1),
    .fe_sample2     (fe_sample2),
    .accept_enable  (accept_enable),
    .cfg_run        (cfg_run),
    .cfg_frame_len  (cfg_frame_len),
    .s_valid        (s_valid),
    .s_sensor       (s_sensor),
    .s_sample0      (s_sample0),
    .s_sample1      (s_sample1),
    .s_sample2      (s_sample2),
    .s_fire         (s_fire),
    .s_force        (s_force),
    .s_dither       (s_dither),
    .running        (running),
    .ev_accepted    (ev_accepted),
    .ev_dropped     (ev_dropped),
    .ev_frame_error (ev_frame_error)
  );

  // NORMALIZER
  // The control carries the sample's context and sensor, the bypass selects
  // and the dither terms once for all three slices.
  demod_norm_control #(
    .CTX_W (CTX_W - 8)
  ) u_norm_ctrl (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .in_valid         (s_valid),
    .in_sensor        (s_sensor),
    .in_dither        (s_dither),
    .in_ctx           ({s_force, s_fire}),
    .cfg_offset_shift (cfg_offset_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .clear_active     (clear_active),
    .select_memory    (norm_select_memory),
    .select_update    (norm_select_update),
    .select_held_1    (norm_select_held_1),
    .select_held_2    (norm_select_held_2),
    .offset_dither    (norm_offset_dither),
    .offset_shift     (norm_offset_shift),
    .gain_target      (norm_gain_target),
    .gain_shift       (norm_gain_shift),
    .update_valid     (norm_update_valid),
    .update_sensor    (norm_update_sensor),
    .out_valid        (norm_valid),
    .out_sensor       (norm_ctx[7:0]),
    .out_ctx          (norm_ctx[CTX_W-1:8]),
    .idle             (norm_idle)
  );

  demod_norm_slice u_norm0 (
    .clk              (clk),
    .in_valid         (s_valid),
    .in_sensor        (s_sensor),
    .in_x             (s_sample0),
    .cfg_offset_en    (cfg_offset_en[0]),
    .cfg_gain_en      (cfg_gain_en[0]),
    .select_memory    (norm_select_memory),
    .select_update    (norm_select_update),
    .select_held_1    (norm_select_held_1),
    .select_held_2    (norm_select_held_2),
    .offset_dither    (norm_offset_dither),
    .offset_shift     (norm_offset_shift),
    .gain_target      (norm_gain_target),
    .gain_shift       (norm_gain_shift),
    .update_valid     (norm_update_valid),
    .update_sensor    (norm_update_sensor),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .clear_word       (clear_word),
    .mem_rd_en        (norm_rd_en[0]),
    .mem_rd_addr      (norm_rd_addr[0]),
    .mem_rd_data      (norm_rd_data[0]),
    .mem_wr_en        (norm_wr_en[0]),
    .mem_wr_addr      (norm_wr_addr[0]),
    .mem_wr_data      (norm_wr_data[0]),
    .out_n            (norm_n0),
    .out_sat          (norm_sat[0])
  );

  demod_norm_slice u_norm1 (
    .clk              (clk),
    .in_valid         (s_valid),
    .in_sensor        (s_sensor),
    .in_x             (s_sample1),
    .cfg_offset_en    (cfg_offset_en[1]),
    .cfg_gain_en      (cfg_gain_en[1]),
    .select_memory    (norm_select_memory),
    .select_update    (norm_select_update),
    .select_held_1    (norm_select_held_1),
    .select_held_2    (norm_select_held_2),
    .offset_dither    (norm_offset_dither),
    .offset_shift     (norm_offset_shift),
    .gain_target      (norm_gain_target),
    .gain_shift       (norm_gain_shift),
    .update_valid     (norm_update_valid),
    .update_sensor    (norm_update_sensor),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .clear_word       (clear_word),
    .mem_rd_en        (norm_rd_en[1]),
    .mem_rd_addr      (norm_rd_addr[1]),
    .mem_rd_data      (norm_rd_data[1]),
    .mem_wr_en        (norm_wr_en[1]),
    .mem_wr_addr      (norm_wr_addr[1]),
    .mem_wr_data      (norm_wr_data[1]),
    .out_n            (norm_n1),
    .out_sat          (norm_sat[1])
  );

  demod_norm_slice u_norm2 (
    .clk              (clk),
    .in_valid         (s_valid),
    .in_sensor        (s_sensor),
    .in_x             (s_sample2),
    .cfg_offset_en    (cfg_offset_en[2]),
    .cfg_gain_en      (cfg_gain_en[2]),
    .select_memory    (norm_select_memory),
    .select_update    (norm_select_update),
    .select_held_1    (norm_select_held_1),
    .select_held_2    (norm_select_held_2),
    .offset_dither    (norm_offset_dither),
    .offset_shift     (norm_offset_shift),
    .gain_target      (norm_gain_target),
    .gain_shift       (norm_gain_shift),
    .update_valid     (norm_update_valid),
    .update_sensor    (norm_update_sensor),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .clear_word       (clear_word),
    .mem_rd_en        (norm_rd_en[2]),
    .mem_rd_addr      (norm_rd_addr[2]),
    .mem_rd_data      (norm_rd_data[2]),
    .mem_wr_en        (norm_wr_en[2]),
    .mem_wr_addr      (norm_wr_addr[2]),
    .mem_wr_data      (norm_wr_data[2]),
    .out_n            (norm_n2),
    .out_sat          (norm_sat[2])
  );

  // COMBINER AND CORDIC
  demod_combiner #(
    .CTX_W (CTX_W)
  ) u_comb (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .in_valid  (norm_valid),
    .in_ctx    (norm_ctx),
    .in_n0     (norm_n0),
    .in_n1     (norm_n1),
    .in_n2     (norm_n2),
    .out_valid (comb_valid),
    .out_ctx   (comb_ctx),
    .out_i     (comb_i),
    .out_q     (comb_q),
    .idle      (comb_idle)
  );

  demod_cordic #(
    .ITERATIONS (CORDIC_ITERATIONS),
    .CTX_W      (CTX_W)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .in_valid  (comb_valid),
    .in_ctx    (comb_ctx),
    .in_i      (comb_i),
    .in_q      (comb_q),
    .out_valid (cordic_valid),
    .out_ctx   (cordic_ctx),
    .out_phase (cordic_phase),
    .idle      (cordic_idle)
  );

  // UNWRAPPER
  demod_unwrap u_unwrap (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .in_valid     (cordic_valid),
    .in_sensor    (cordic_ctx[7:0]),
    .in_fire      (cordic_ctx[8]),
    .in_force     (cordic_ctx[9]),
    .in_phase     (cordic_phase),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .prev_rd_en   (prev_rd_en),
    .prev_rd_addr (prev_rd_addr),
    .prev_rd_data (prev_rd_data),
    .prev_wr_en   (prev_wr_en),
    .prev_wr_addr (prev_wr_addr),
    .prev_wr_data (prev_wr_data),
    .run_rd_en    (run_rd_en),
    .run_rd_addr  (run_rd_addr),
    .run_rd_data  (run_rd_data),
    .run_wr_en    (run_wr_en),
    .run_wr_addr  (run_wr_addr),
    .run_wr_data  (run_wr_data),
    .out_valid    (unwrap_valid),
    .out_sensor   (unwrap_sensor),
    .out_fire     (unwrap_fire),
    .out_flag     (unwrap_flag),
    .out_x        (unwrap_x),
    .idle         (unwrap_idle)
  );

  // CIC DECIMATOR
  demod_cic u_cic (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .in_valid     (unwrap_valid),
    .in_sensor    (unwrap_sensor),
    .in_fire      (unwrap_fire),
    .in_flag      (unwrap_flag),
    .in_x         (unwrap_x),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .i1_rd_en     (i1_rd_en),
    .i1_rd_addr   (i1_rd_addr),
    .i1_rd_data   (i1_rd_data),
    .i1_wr_en     (i1_wr_en),
    .i1_wr_addr   (i1_wr_addr),
    .i1_wr_data   (i1_wr_data),
    .i2_rd_en     (i2_rd_en),
    .i2_rd_addr   (i2_rd_addr),
    .i2_rd_data   (i2_rd_data),
    .i2_wr_en     (i2_wr_en),
    .i2_wr_addr   (i2_wr_addr),
    .i2_wr_data   (i2_wr_data),
    .comb_en      (comb_en),
    .comb_we      (comb_we),
    .comb_addr    (comb_addr),
    .comb_wdata   (comb_wdata),
    .comb_rdata   (comb_rdata),
    .out_valid    (cic_valid),
    .out_sensor   (cic_sensor),
    .out_flag     (cic_flag),
    .out_y        (cic_y),
    .idle         (cic_idle)
  );

  // OUTPUT FIFO
  demod_out_fifo u_fifo (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .in_valid      (cic_valid),
    .in_sensor     (cic_sensor),
    .in_flag       (cic_flag),
    .in_y          (cic_y),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .ev_output     (ev_output),
    .ev_lost       (ev_lost)
  );

  // MEMORIES
  demod_sram_2p u_mem_norm0 (
    .clk             (clk),
    .rst_n           (rst_hs_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .rd_en           (norm_rd_en[0]),
    .rd_addr         (norm_rd_addr[0]),
    .rd_data         (norm_rd_data[0]),
    .wr_en           (norm_wr_en[0]),
    .wr_addr         (norm_wr_addr[0]),
    .wr_data         (norm_wr_data[0]),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_polarity   (bist_polarity),
    .bist_background (bist_background),
    .bist_check      (bist_check[0]),
    .bist_fail       (bist_fail[0])
  );

  demod_sram_2p u_mem_norm1 (
    .clk             (clk),
    .rst_n           (rst_hs_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .rd_en           (norm_rd_en[1]),
    .rd_addr         (norm_rd_addr[1]),
    .rd_data         (norm_rd_data[1]),
    .wr_en           (norm_wr_en[1]),
    .wr_addr         (norm_wr_addr[1]),
    .wr_data         (norm_wr_data[1]),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_polarity   (bist_polarity),
    .bist_background (bist_background),
    .bist_check      (bist_check[1]),
    .bist_fail       (bist_fail[1])
  );

  demod_sram_2p u_mem_norm2 (
    .clk             (clk),
    .rst_n           (rst_hs_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .rd_en           (norm_rd_en[2]),
    .rd_addr         (norm_rd_addr[2]),
    .rd_data         (norm_rd_data[2]),
    .wr_en           (norm_wr_en[2]),
    .wr_addr         (norm_wr_addr[2]),
    .wr_data         (norm_wr_data[2]),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_polarity   (bist_polarity),
    .bist_background (bist_background),
    .bist_check      (bist_check[2]),
    .bist_fail       (bist_fail[2])
  );

  demod_sram_2p u_mem_prev (
    .clk             (clk),
    .rst_n           (rst_hs_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .rd_en           (prev_rd_en),
    .rd_addr         (prev_rd_addr),
    .rd_data         (prev_rd_data),
    .wr_en           (prev_wr_en),
    .wr_addr         (prev_wr_addr),
    .wr_data         (prev_wr_data),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_polarity   (bist_polarity),
    .bist_background (bist_background),
    .bist_check      (bist_check[3]),
    .bist_fail       (bist_fail[3])
  );

  demod_sram_2p u_mem_run (
    .clk             (clk),
    .rst_n           (rst_hs_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .rd_en           (run_rd_en),
    .rd_addr         (run_rd_addr),
    .rd_data         (run_rd_data),
    .wr_en           (run_wr_en),
    .wr_addr         (run_wr_addr),
    .wr_data         (run_wr_data),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_polarity   (bist_polarity),
    .bist_background (bist_background),
    .bist_check      (bist_check[4]),
    .bist_fail       (bist_fail[4])
  );

  demod_sram_2p u_mem_integ1 (
    .clk             (clk),
    .rst_n           (rst_hs_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .rd_en           (i1_rd_en),
    .rd_addr         (i1_rd_addr),
    .rd_data         (i1_rd_data),
    .wr_en           (i1_wr_en),
    .wr_addr         (i1_wr_addr),
    .wr_data         (i1_wr_data),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_polarity   (bist_polarity),
    .bist_background (bist_background),
    .bist_check      (bist_check[5]),
    .bist_fail       (bist_fail[5])
  );

  demod_sram_2p u_mem_integ2 (
    .clk             (clk),
    .rst_n           (rst_hs_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .rd_en           (i2_rd_en),
    .rd_addr         (i2_rd_addr),
    .rd_data         (i2_rd_data),
    .wr_en           (i2_wr_en),
    .wr_addr         (i2_wr_addr),
    .wr_data         (i2_wr_data),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_polarity   (bist_polarity),
    .bist_background (bist_background),
    .bist_check      (bist_check[6]),
    .bist_fail       (bist_fail[6])
  );

  demod_sram_1p u_mem_comb (
    .clk             (clk),
    .rst_n           (rst_hs_core_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .en              (comb_en),
    .we              (comb_we),
    .addr            (comb_addr),
    .wdata           (comb_wdata),
    .rdata           (comb_rdata),
    .bist_select     (bist_select),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_polarity   (bist_polarity),
    .bist_background (bist_background),
    .bist_check      (bist_check[7]),
    .bist_fail       (bist_fail[7])
  );

endmodule
