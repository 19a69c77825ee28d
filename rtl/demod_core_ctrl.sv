// Core end of the register handshakes, event counters and memory clear sequencer.
module demod_core_ctrl (
  input  logic         clk,
  input  logic         rst_n,            // core configuration copy, counters, clear sequencer
  input  logic         rst_hs_n,         // core end of both handshakes
  input  logic         scan_en,

  input  logic         cfg_req,
  input  logic [56:0]  cfg_hold,
  output logic         cfg_ack,

  input  logic         snap_req,
  output logic         snap_ack,
  output logic [191:0] snap_hold,

  output logic         cfg_run,
  output logic [2:0]   cfg_offset_en,
  output logic [2:0]   cfg_gain_en,
  output logic [8:0]   cfg_frame_len,
  output logic [3:0]   cfg_offset_shift,
  output logic [3:0]   cfg_gain_shift,

  input  logic         ev_accepted,
  input  logic         ev_dropped,
  input  logic         ev_frame_error,
  input  logic         ev_output,
  input  logic         ev_lost,
  input  logic         sat_valid,
  input  logic [2:0]   sat,

  input  logic         sample_valid,
  input  logic [6:0]   unit_idle,
  input  logic         mbist_select,     // self-test holds the memories
  input  logic         mbist_busy_next,  // self-test running in the core from the next edge
  input  logic         mbist_tail,       // self-test in its last phase or ended with its result
  output logic         accept_enable,
  output logic         clearing,
  output logic         status_clearing,  // the clearing view a cycle late, for the APB status
  output logic         clear_active,
  output logic [7:0]   clear_addr,
  output logic [31:0]  clear_word
);

  logic        cfg_req_sync;
  logic        cfg_take;
  logic        cfg_clk;
  logic [6:0]  ctrl_q;
  logic [31:0] init_q;
  logic        init_load;
  logic        clear_owed_q;
  logic        clear_owed;
  logic        clear_image;
  logic        clear_toggle_q;
  logic        clear_seen_q;
  logic        clear_started;
  logic        mbist_busy_q;
  logic        mbist_tail_q;

  logic        snap_req_sync;
  logic        snap_take;
  logic        snap_clk;

  logic [5:0]  events_q;
  logic [31:0] accepted_q;
  logic [31:0] dropped_q;
  logic [31:0] frame_errors_q;
  logic [31:0] outputs_q;
  logic [31:0] lost_q;
  logic [31:0] saturations_q;

  logic        clearing_q;
  logic        clearing_now;
  logic        clearing_status_q;
  logic        active_q;
  logic [7:0]  addr_q;
  logic        drained_q;
  logic        image_pending_q;
  logic        waiting;
  logic        sweep_last;
  logic        pipe_idle;

  // CONFIGURATION HANDSHAKE
  demod_sync u_cfg_req_sync (
    .clk   (clk),
    .rst_n (rst_hs_n),
    .d     (cfg_req),
    .q     (cfg_req_sync)
  );

  // Either reset clears both flops of the comparison, so the handshake
  // reset masks it: a skew between their clears must not open the gate.
  assign cfg_take = (cfg_req_sync ^ cfg_ack) & rst_hs_n;

  always_ff @(posedge clk or negedge rst_hs_n) begin
    if (!rst_hs_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_req_sync;
    end
  end

  // CONFIGURATION COPY
  // One clock gate takes every bit of the held image in the same cycle. The
  // gate also opens during reset so that the copy is cleared in simulation
  // even when the reset net starts low and never falls.
  demod_clock_gate u_cfg_gate (
    .clk_in      (clk),
    .enable      (cfg_take | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gain_shift <= 4'd10;
      cfg_offset_shift <= 4'd8;
      cfg_frame_len <= 9'd256;
      ctrl_q <= 7'd0;
    end else begin
      {cfg_gain_shift, cfg_offset_shift, cfg_frame_len, ctrl_q} <= cfg_hold[24:1];
    end
  end

  // The initial values are taken only from an image that starts a clear,
  // which is one that carries a clear request or the first one after a core
  // reset. A later image without a request then cannot change the values in
  // the middle of a sweep.
  assign init_load = clear_image | image_pending_q;

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      init_q <= 32'h1000_8000;
    end else if (init_load) begin
      init_q <= cfg_hold[56:25];
    end
  end

  // The clear that follows a core reset waits for the first image, so that it
  // writes the initial values that APB reads back.
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      image_pending_q <= 1'b1;
    end else begin
      image_pending_q <= 1'b0;
    end
  end

  // TAKE OF A CLEAR
  // presetn clears the handshake's core end at once, so cfg_take can fall at
  // any time. Only the gate above samples it. The image, INIT, the pending
  // flag and this toggle are all taken by one pulse of cfg_clk or none, and
  // the sequencer learns of a clear from the toggle.
  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_toggle_q <= 1'b0;
    end else if (clear_image) begin
      clear_toggle_q <= ~clear_toggle_q;
    end
  end

  assign cfg_run = ctrl_q[0];
  assign cfg_offset_en = ctrl_q[3:1];
  assign cfg_gain_en = ctrl_q[6:4];
  assign clear_word = init_q;

  // CLEAR AFTER A SELF-TEST
  // A test that has selected the memories owes a clear until one runs, so the
  // first image after a presetn that ended the test starts it. The image's own
  // request bit is taken as set only once the unit is idle and out of its
  // last phase, which it leaves only at a handshake reset or the next start.
  // The wrappers hold the memories for a few cycles after the select falls,
  // and after a result the register file's own image carries the request.
  // The unit's busy and tail flags are taken into registers of the core
  // reset, since presetn clears them at once. busy_q's copy follows it at the
  // same edges, and the tail's copy a cycle late, which is harmless because
  // busy covers the tail's rise and its fall at a start. The busy copy's
  // input is masked by the handshake reset like the takes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_busy_q <= 1'b0;
      mbist_tail_q <= 1'b0;
    end else begin
      mbist_busy_q <= mbist_busy_next & rst_hs_n;
      mbist_tail_q <= mbist_tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_owed_q <= 1'b0;
    end else if (clearing_now & ~mbist_busy_q) begin
      clear_owed_q <= 1'b0;
    end else if (mbist_select) begin
      clear_owed_q <= 1'b1;
    end
  end

  assign clear_owed = clear_owed_q & ~mbist_busy_q & ~mbist_tail_q;
  assign clear_image = cfg_hold[0] | clear_owed;

  // EVENT COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_q <= 6'd0;
    end else begin
      events_q <= {sat_valid & (|sat), ev_lost, ev_output, ev_frame_error, ev_dropped, ev_accepted};
    end
  end

  // Each counter's low four bits are clocked only on its event and the upper
  // bits only when the low bits wrap. The gates also open during reset, so
  // that a reset net that starts low and never falls still clears the
  // counters in simulation, as with the configuration gate.
  logic [31:0] count [6];

  for (genvar counter = 0; counter < 6; counter++) begin : g_counter
    logic        low_clk;
    logic        high_clk;
    logic [3:0]  low_q;
    logic [27:0] high_q;

    demod_clock_gate u_low_gate (
      .clk_in      (clk),
      .enable      (events_q[counter] | ~rst_n),
      .test_enable (scan_en),
      .clk_out     (low_clk)
    );

    demod_clock_gate u_high_gate (
      .clk_in      (clk),
      .enable      ((events_q[counter] & (&low_q)) | ~rst_n),
      .test_enable (scan_en),
      .clk_out     (high_clk)
    );

    always_ff @(posedge low_clk or negedge rst_n) begin
      if (!rst_n) begin
        low_q <= 4'd0;
      end else begin
        low_q <= low_q + 4'd1;
      end
    end

    always_ff @(posedge high_clk or negedge rst_n) begin
      if (!rst_n) begin
        high_q <= 28'd0;
      end else begin
        high_q <= high_q + 28'd1;
      end
    end

    assign count[counter] = {high_q, low_q};
  end

  assign accepted_q = count[0];
  assign dropped_q = count[1];
  assign frame_errors_q = count[2];
  assign outputs_q = count[3];
  assign lost_q = count[4];
  assign saturations_q = count[5];

  // SNAPSHOT HANDSHAKE
  demod_sync u_snap_req_sync (
    .clk   (clk),
    .rst_n (rst_hs_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  assign snap_take = (snap_req_sync ^ snap_ack) & rst_hs_n;

  always_ff @(posedge clk or negedge rst_hs_n) begin
    if (!rst_hs_n) begin
      snap_ack <= 1'b0;
    end else begin
      snap_ack <= snap_req_sync;
    end
  end

  // The held snapshot has no reset for the same reason as the held image:
  // APB copies it only on the synchronized acknowledge, and it changes only
  // on the next request.
  demod_clock_gate u_snap_gate (
    .clk_in      (clk),
    .enable      (snap_take),
    .test_enable (scan_en),
    .clk_out     (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_hold <= {saturations_q, lost_q, outputs_q, frame_errors_q, dropped_q, accepted_q};
  end

  // MEMORY CLEAR
  // The sequencer leaves reset waiting to clear. A request that finds it
  // waiting is absorbed, and one that finds it sweeping starts the sweep again
  // at address 0, so every entry ends with the newest initial values. It
  // sees a request in the cycle after the take, from the toggle, and the
  // clearing flag's view covers that cycle, so acceptance stops at the take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seen_q <= 1'b0;
    end else begin
      clear_seen_q <= clear_toggle_q;
    end
  end

  assign clear_started = clear_toggle_q ^ clear_seen_q;
  assign clearing_now = clearing_q | clear_started;
  assign waiting = clearing_now & ~active_q;
  assign sweep_last = active_q & (addr_q == 8'd255) & ~clear_started;

  assign pipe_idle = ~sample_valid & (&unit_idle);

  // The drained flag is held low outside the wait, so its one-cycle lag never
  // lets the sweep start on a view taken before acceptance stopped. It also
  // stays low until the first image after a core reset has been taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= waiting & pipe_idle & ~image_pending_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_q <= 1'b1;
      active_q <= 1'b0;
      addr_q <= 8'd0;
    end else begin
      if (clear_started) begin
        clearing_q <= 1'b1;
      end else if (sweep_last) begin
        clearing_q <= 1'b0;
      end

      if (waiting & drained_q) begin
        active_q <= 1'b1;
      end else if (sweep_last) begin
        active_q <= 1'b0;
      end

      if (active_q & ~clear_started) begin
        addr_q <= addr_q + 8'd1;
      end else begin
        addr_q <= 8'd0;
      end
    end
  end

  // STATUS
  // The clearing flag crosses to APB from a register of its own, which
  // follows the view a cycle late. The view has no gap where a take meets
  // the sweep's last address, while the sequencer's flag does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_status_q <= 1'b1;
    end else begin
      clearing_status_q <= clearing_now;
    end
  end

  // Acceptance also stops for the self-test from its take until its result.
  assign accept_enable = ~clearing_now & ~mbist_busy_q;
  assign clearing = clearing_now;
  assign status_clearing = clearing_status_q;
  assign clear_active = active_q;
  assign clear_addr = addr_q;

endmodule
