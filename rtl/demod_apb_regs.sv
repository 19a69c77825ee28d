// APB register file with the APB ends of the configuration, snapshot and self-test handshakes.
module demod_apb_regs (
  input  logic         pclk,
  input  logic         rst_n,            // APB registers and snapshot copies
  input  logic         rst_hs_n,         // APB end of both handshakes
  input  logic         scan_en,

  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [7:0]   apb_addr,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  output logic         cfg_req,
  output logic [56:0]  cfg_hold,
  input  logic         cfg_ack,

  output logic         snap_req,
  input  logic         snap_ack,
  input  logic [191:0] snap_hold,

  output logic         mbist_req,
  output logic [11:0]  mbist_hold,
  input  logic         mbist_ack,
  input  logic [23:0]  mbist_result,

  input  logic         core_running,
  input  logic         core_clearing
);

  // ADDRESS MAP
  localparam logic [5:0] ADDR_CTRL         = 6'h00;
  localparam logic [5:0] ADDR_FRAME_LEN    = 6'h01;
  localparam logic [5:0] ADDR_SHIFTS       = 6'h02;
  localparam logic [5:0] ADDR_INIT         = 6'h03;
  localparam logic [5:0] ADDR_CMD          = 6'h04;
  localparam logic [5:0] ADDR_STATUS       = 6'h05;
  localparam logic [5:0] ADDR_ACCEPTED     = 6'h08;
  localparam logic [5:0] ADDR_DROPPED      = 6'h09;
  localparam logic [5:0] ADDR_FRAME_ERRORS = 6'h0A;
  localparam logic [5:0] ADDR_OUTPUTS      = 6'h0B;
  localparam logic [5:0] ADDR_LOST         = 6'h0C;
  localparam logic [5:0] ADDR_SATURATIONS  = 6'h0D;
  localparam logic [5:0] ADDR_MBIST_CTRL   = 6'h11;
  localparam logic [5:0] ADDR_MBIST_STATUS = 6'h12;
  localparam logic [5:0] ADDR_MBIST_FIRST  = 6'h13;

  logic [5:0]   word_addr;
  logic         ready_q;
  logic [31:0]  rdata_q;
  logic         slverr_q;
  logic         capture;
  logic [31:0]  read_value;
  logic         access_error;
  logic         frame_len_legal;
  logic         write_strobe;

  logic         write_ctrl;
  logic         write_frame_len;
  logic         write_shifts;
  logic         write_init;
  logic         write_clear;
  logic         write_snapshot;
  logic         write_image;

  logic [6:0]   ctrl_q;
  logic [8:0]   frame_len_q;
  logic [3:0]   offset_shift_q;
  logic [3:0]   gain_shift_q;
  logic [31:0]  init_q;
  logic [191:0] counters_q;
  logic [31:0]  status;

  logic         ctrl_clk;
  logic         frame_len_clk;
  logic         shifts_clk;
  logic         init_clk;
  logic         hold_clk;
  logic         counters_clk;

  logic         cfg_ack_sync;
  logic         cfg_dirty_q;
  logic         clear_pending_q;
  logic         cfg_idle;
  logic         cfg_send;
  logic         cfg_busy;

  logic         snap_ack_sync;
  logic         snap_ack_seen_q;
  logic         snap_sent_q;
  logic         snap_owed_q;
  logic         snap_again_q;
  logic         snap_copied_q;
  logic         snap_copy_seen_q;
  logic         snap_copy;
  logic         snap_idle;
  logic         snap_send;
  logic         snap_done;
  logic         snap_busy;

  logic         running_sync;
  logic         clearing_sync;

  logic         write_mbist;
  logic         mbist_start;
  logic         mbist_refused;
  logic [11:0]  mbist_ctrl_q;
  logic         mbist_ctrl_clk;
  logic         mbist_hold_clk;
  logic         mbist_ack_sync;
  logic         mbist_ack_seen_q;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_result_clk;
  logic         mbist_done_q;
  logic [23:0]  mbist_result_q;
  logic         mbist_pass;

  assign word_addr = apb_addr[7:2];

  // APB SLAVE
  // Read data and error are taken in the setup phase, and again in every
  // cycle that an access phase waits, so a transfer held off by a reset
  // completes with data taken after the reset.
  assign capture = apb_sel & ~(apb_enable & ready_q);
  assign write_strobe = apb_sel & apb_enable & apb_write & ready_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign frame_len_legal = (apb_wdata >= 32'd6) & (apb_wdata <= 32'd256);

  // A start is refused while the core runs or may run, and every self-test
  // register write while a test is under way.
  assign mbist_refused = mbist_busy | (apb_wdata[0] & (ctrl_q[0] | running_sync | clearing_sync | cfg_busy | ~rst_hs_n));

  always_comb begin
    case (word_addr)
      ADDR_CTRL:         access_error = apb_write & apb_wdata[0] & mbist_busy;
      ADDR_FRAME_LEN:    access_error = apb_write & ~frame_len_legal;
      ADDR_SHIFTS:       access_error = 1'b0;
      ADDR_INIT:         access_error = 1'b0;
      ADDR_CMD:          access_error = apb_write & apb_wdata[0] & mbist_busy;
      ADDR_STATUS:       access_error = apb_write;
      ADDR_ACCEPTED:     access_error = apb_write;
      ADDR_DROPPED:      access_error = apb_write;
      ADDR_FRAME_ERRORS: access_error = apb_write;
      ADDR_OUTPUTS:      access_error = apb_write;
      ADDR_LOST:         access_error = apb_write;
      ADDR_SATURATIONS:  access_error = apb_write;
      ADDR_MBIST_CTRL:   access_error = apb_write & mbist_refused;
      ADDR_MBIST_STATUS: access_error = apb_write;
      ADDR_MBIST_FIRST:  access_error = apb_write;
      default:           access_error = 1'b1;
    endcase
  end

  always_comb begin
    case (word_addr)
      ADDR_CTRL:         read_value = {25'd0, ctrl_q};
      ADDR_FRAME_LEN:    read_value = {23'd0, frame_len_q};
      ADDR_SHIFTS:       read_value = {20'd0, gain_shift_q, 4'd0, offset_shift_q};
      ADDR_INIT:         read_value = init_q;
      ADDR_STATUS:       read_value = status;
      ADDR_ACCEPTED:     read_value = counters_q[31:0];
      ADDR_DROPPED:      read_value = counters_q[63:32];
      ADDR_FRAME_ERRORS: read_value = counters_q[95:64];
      ADDR_OUTPUTS:      read_value = counters_q[127:96];
      ADDR_LOST:         read_value = counters_q[159:128];
      ADDR_SATURATIONS:  read_value = counters_q[191:160];
      ADDR_MBIST_CTRL:   read_value = {16'd0, mbist_ctrl_q[11:4], 1'b0, mbist_ctrl_q[3:1], 2'd0, mbist_ctrl_q[0], 1'b0};
      ADDR_MBIST_STATUS: read_value = {16'd0, mbist_result_q[7:0], 5'd0, mbist_pass, mbist_done_q, mbist_busy};
      ADDR_MBIST_FIRST:  read_value = {16'd0, mbist_result_q[23:8]};
      default:           read_value = 32'd0;
    endcase
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
      slverr_q <= 1'b0;
    end else if (capture) begin
      rdata_q <= access_error ? 32'd0 : read_value;
      slverr_q <= access_error;
    end
  end

  assign apb_rdata = rdata_q;
  assign apb_ready = ready_q;
  assign apb_slverr = slverr_q;

  // WRITE STROBES
  // A refused write has apb_slverr set from its setup phase and changes
  // nothing.
  assign write_ctrl = write_strobe & (word_addr == ADDR_CTRL) & ~slverr_q;
  assign write_frame_len = write_strobe & (word_addr == ADDR_FRAME_LEN) & ~slverr_q;
  assign write_shifts = write_strobe & (word_addr == ADDR_SHIFTS);
  assign write_init = write_strobe & (word_addr == ADDR_INIT);
  assign write_clear = write_strobe & (word_addr == ADDR_CMD) & apb_wdata[0] & ~slverr_q;
  assign write_snapshot = write_strobe & (word_addr == ADDR_CMD) & apb_wdata[1] & ~slverr_q;
  assign write_mbist = write_strobe & (word_addr == ADDR_MBIST_CTRL) & ~slverr_q;
  assign mbist_start = write_mbist & apb_wdata[0];
  assign write_image = write_ctrl | write_frame_len | write_shifts | write_init | write_clear;

  // CONFIGURATION REGISTERS
  // Each gate also opens during reset. Otherwise a flop on a gated clock is
  // cleared in simulation only by a falling reset edge, which a synchronizer
  // that starts low never gives.
  demod_clock_gate u_ctrl_gate (
    .clk_in      (pclk),
    .enable      (write_ctrl | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 7'd0;
    end else begin
      ctrl_q <= apb_wdata[6:0];
    end
  end

  demod_clock_gate u_frame_len_gate (
    .clk_in      (pclk),
    .enable      (write_frame_len | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (frame_len_clk)
  );

  always_ff @(posedge frame_len_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_len_q <= 9'd256;
    end else begin
      frame_len_q <= apb_wdata[8:0];
    end
  end

  demod_clock_gate u_shifts_gate (
    .clk_in      (pclk),
    .enable      (write_shifts | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (shifts_clk)
  );

  always_ff @(posedge shifts_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_shift_q <= 4'd8;
      gain_shift_q <= 4'd10;
    end else begin
      offset_shift_q <= apb_wdata[3:0];
      gain_shift_q <= apb_wdata[11:8];
    end
  end

  demod_clock_gate u_init_gate (
    .clk_in      (pclk),
    .enable      (write_init | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (init_clk)
  );

  always_ff @(posedge init_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q <= 32'h1000_8000;
    end else begin
      init_q <= apb_wdata;
    end
  end

  // CONFIGURATION HANDSHAKE
  // The dirty bit comes out of the handshake reset set, so the whole image
  // goes to the core once both resets have ended. A clear that has not been
  // sent when a reset asserts is dropped with it. The result of a self-test
  // sends a clear, so the memories never keep its patterns.
  demod_sync u_cfg_ack_sync (
    .clk   (pclk),
    .rst_n (rst_hs_n),
    .d     (cfg_ack),
    .q     (cfg_ack_sync)
  );

  assign cfg_idle = (cfg_req == cfg_ack_sync);
  assign cfg_send = cfg_dirty_q & cfg_idle;
  assign cfg_busy = cfg_dirty_q | ~cfg_idle;

  always_ff @(posedge pclk or negedge rst_hs_n) begin
    if (!rst_hs_n) begin
      cfg_req <= 1'b0;
      cfg_dirty_q <= 1'b1;
      clear_pending_q <= 1'b0;
    end else begin
      if (cfg_send) begin
        cfg_req <= ~cfg_req;
      end
      cfg_dirty_q <= write_image | mbist_done | (cfg_dirty_q & ~cfg_send);
      clear_pending_q <= write_clear | mbist_done | (clear_pending_q & ~cfg_send);
    end
  end

  // The held image has no reset. It is loaded only while the handshake is
  // idle and the core copies it only on a synchronized request, so a reset
  // of either side can never change it while the core is taking it.
  demod_clock_gate u_hold_gate (
    .clk_in      (pclk),
    .enable      (cfg_send),
    .test_enable (scan_en),
    .clk_out     (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    cfg_hold <= {init_q, gain_shift_q, offset_shift_q, frame_len_q, ctrl_q, clear_pending_q};
  end

  // SNAPSHOT HANDSHAKE
  // A request waits until no image is dirty or in flight. The owed flag is
  // cleared by the APB reset and by a completed copy alone, so a snapshot cut
  // off by a core reset is sent again after the image. Whether it has been
  // sent is kept at the handshake's end, which either reset clears.
  demod_sync u_snap_ack_sync (
    .clk   (pclk),
    .rst_n (rst_hs_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  assign snap_idle = (snap_req == snap_ack_seen_q);
  assign snap_done = (snap_ack_sync ^ snap_ack_seen_q) & rst_hs_n;
  assign snap_send = snap_owed_q & ~snap_sent_q & snap_idle & ~cfg_busy;
  assign snap_busy = snap_owed_q;

  always_ff @(posedge pclk or negedge rst_hs_n) begin
    if (!rst_hs_n) begin
      snap_req <= 1'b0;
      snap_ack_seen_q <= 1'b0;
      snap_sent_q <= 1'b0;
    end else begin
      if (snap_send) begin
        snap_req <= ~snap_req;
      end
      snap_ack_seen_q <= snap_ack_sync;
      snap_sent_q <= snap_send | (snap_sent_q & ~snap_copy);
    end
  end

  // COUNTER COPIES
  // A core reset clears the handshake's end at once, so snap_done can fall at
  // any time. Only this gate samples it: the copies and the toggle that
  // records the copy are taken by one pulse or none. The handshake reset
  // masks snap_done, as both flops of its comparison clear with it.
  demod_clock_gate u_counters_gate (
    .clk_in      (pclk),
    .enable      (snap_done | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (counters_clk)
  );

  always_ff @(posedge counters_clk or negedge rst_n) begin
    if (!rst_n) begin
      counters_q <= '0;
      snap_copied_q <= 1'b0;
    end else begin
      counters_q <= snap_hold;
      snap_copied_q <= ~snap_copied_q;
    end
  end

  // OWED SNAPSHOTS
  // The flags see a copy in the cycle after it. A request made once the owed
  // snapshot has been sent needs one more, and a later one joins that.
  assign snap_copy = snap_copied_q ^ snap_copy_seen_q;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      snap_copy_seen_q <= 1'b0;
      snap_owed_q <= 1'b0;
      snap_again_q <= 1'b0;
    end else begin
      snap_copy_seen_q <= snap_copied_q;
      snap_owed_q <= write_snapshot | (snap_owed_q & ~(snap_copy & ~snap_again_q));
      snap_again_q <= (write_snapshot & snap_owed_q & snap_sent_q & ~snap_copy) | (snap_again_q & ~snap_copy);
    end
  end

  // STATUS
  // The status synchronizers sit in the handshake reset, so both bits read
  // zero while the core is in reset.
  demod_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk   (pclk),
    .rst_n (rst_hs_n),
    .d     ({core_clearing, core_running}),
    .q     ({clearing_sync, running_sync})
  );

  assign status = {27'd0, ~rst_hs_n, snap_busy, cfg_busy, clearing_sync, running_sync};

  // SELF-TEST CHECK FIELDS
  demod_clock_gate u_mbist_ctrl_gate (
    .clk_in      (pclk),
    .enable      (write_mbist | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (mbist_ctrl_clk)
  );

  always_ff @(posedge mbist_ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_ctrl_q <= 12'd0;
    end else begin
      mbist_ctrl_q <= {apb_wdata[15:8], apb_wdata[6:4], apb_wdata[1]};
    end
  end

  // SELF-TEST HANDSHAKE
  // The held check word has no reset, like the held image. It is loaded only
  // at an accepted start, which needs the handshake idle, and the core copies
  // it only on the synchronized request.
  demod_clock_gate u_mbist_hold_gate (
    .clk_in      (pclk),
    .enable      (mbist_start),
    .test_enable (scan_en),
    .clk_out     (mbist_hold_clk)
  );

  always_ff @(posedge mbist_hold_clk) begin
    mbist_hold <= {apb_wdata[15:8], apb_wdata[6:4], apb_wdata[1]};
  end

  demod_sync u_mbist_ack_sync (
    .clk   (pclk),
    .rst_n (rst_hs_n),
    .d     (mbist_ack),
    .q     (mbist_ack_sync)
  );

  // Busy falls in the cycle that the result is copied, not when the
  // acknowledge arrives, so no read sees it low before DONE is set.
  assign mbist_busy = mbist_req ^ mbist_ack_seen_q;
  assign mbist_done = (mbist_ack_sync ^ mbist_ack_seen_q) & rst_hs_n;

  always_ff @(posedge pclk or negedge rst_hs_n) begin
    if (!rst_hs_n) begin
      mbist_req <= 1'b0;
      mbist_ack_seen_q <= 1'b0;
    end else begin
      if (mbist_start) begin
        mbist_req <= ~mbist_req;
      end
      mbist_ack_seen_q <= mbist_ack_sync;
    end
  end

  // SELF-TEST RESULT
  // The copy is cleared by an accepted start and by the APB reset alone, so
  // a result survives a core reset.
  demod_clock_gate u_mbist_result_gate (
    .clk_in      (pclk),
    .enable      (mbist_start | mbist_done | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (mbist_result_clk)
  );

  always_ff @(posedge mbist_result_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_done_q <= 1'b0;
      mbist_result_q <= 24'd0;
    end else if (mbist_start) begin
      mbist_done_q <= 1'b0;
      mbist_result_q <= 24'd0;
    end else begin
      mbist_done_q <= 1'b1;
      mbist_result_q <= mbist_result;
    end
  end

  assign mbist_pass = mbist_done_q & ~(|mbist_result_q[7:0]);

endmodule
