// Equivalence of the core control with clock-gated event counters and release 2.0's unit.
module event_counters_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        rst_hs_n,
  input logic        scan_en,
  input logic        cfg_req,
  input logic [56:0] cfg_hold,
  input logic        snap_req,
  input logic        ev_accepted,
  input logic        ev_dropped,
  input logic        ev_frame_error,
  input logic        ev_output,
  input logic        ev_lost,
  input logic        sat_valid,
  input logic [2:0]  sat,
  input logic        sample_valid,
  input logic [6:0]  unit_idle,
  input logic        mbist_select,
  input logic        mbist_busy_next,
  input logic        mbist_tail
);

  // UNITS
  logic         old_cfg_ack,       new_cfg_ack;
  logic         old_snap_ack,      new_snap_ack;
  logic [191:0] old_snap_hold,     new_snap_hold;
  logic         old_cfg_run,       new_cfg_run;
  logic [2:0]   old_cfg_offset_en, new_cfg_offset_en;
  logic [2:0]   old_cfg_gain_en,   new_cfg_gain_en;
  logic [8:0]   old_cfg_frame_len, new_cfg_frame_len;
  logic [3:0]   old_cfg_offset_shift, new_cfg_offset_shift;
  logic [3:0]   old_cfg_gain_shift, new_cfg_gain_shift;
  logic         old_accept_enable, new_accept_enable;
  logic         old_clearing,      new_clearing;
  logic         old_clear_active,  new_clear_active;
  logic [7:0]   old_clear_addr,    new_clear_addr;
  logic [31:0]  old_clear_word,    new_clear_word;

  demod_core_ctrl_old u_old (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_hs_n         (rst_hs_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_hold         (cfg_hold),
    .cfg_ack          (old_cfg_ack),
    .snap_req         (snap_req),
    .snap_ack         (old_snap_ack),
    .snap_hold        (old_snap_hold),
    .cfg_run          (old_cfg_run),
    .cfg_offset_en    (old_cfg_offset_en),
    .cfg_gain_en      (old_cfg_gain_en),
    .cfg_frame_len    (old_cfg_frame_len),
    .cfg_offset_shift (old_cfg_offset_shift),
    .cfg_gain_shift   (old_cfg_gain_shift),
    .ev_accepted      (ev_accepted),
    .ev_dropped       (ev_dropped),
    .ev_frame_error   (ev_frame_error),
    .ev_output        (ev_output),
    .ev_lost          (ev_lost),
    .sat_valid        (sat_valid),
    .sat              (sat),
    .sample_valid     (sample_valid),
    .unit_idle        (unit_idle),
    .accept_enable    (old_accept_enable),
    .clearing         (old_clearing),
    .clear_active     (old_clear_active),
    .clear_addr       (old_clear_addr),
    .clear_word       (old_clear_word)
  );

  demod_core_ctrl u_new (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_hs_n         (rst_hs_n),
    .scan_en          (scan_en),
    .cfg_req          (cfg_req),
    .cfg_hold         (cfg_hold),
    .cfg_ack          (new_cfg_ack),
    .snap_req         (snap_req),
    .snap_ack         (new_snap_ack),
    .snap_hold        (new_snap_hold),
    .cfg_run          (new_cfg_run),
    .cfg_offset_en    (new_cfg_offset_en),
    .cfg_gain_en      (new_cfg_gain_en),
    .cfg_frame_len    (new_cfg_frame_len),
    .cfg_offset_shift (new_cfg_offset_shift),
    .cfg_gain_shift   (new_cfg_gain_shift),
    .ev_accepted      (ev_accepted),
    .ev_dropped       (ev_dropped),
    .ev_frame_error   (ev_frame_error),
    .ev_output        (ev_output),
    .ev_lost          (ev_lost),
    .sat_valid        (sat_valid),
    .sat              (sat),
    .sample_valid     (sample_valid),
    .unit_idle        (unit_idle),
    .mbist_select     (mbist_select),
    .mbist_busy_next  (mbist_busy_next),
    .mbist_tail       (mbist_tail),
    .accept_enable    (new_accept_enable),
    .clearing         (new_clearing),
    .status_clearing  (),
    .clear_active     (new_clear_active),
    .clear_addr       (new_clear_addr),
    .clear_word       (new_clear_word)
  );

  // REGISTER CORRESPONDENCE
  // Each new counter is its two gated halves. The other registers and the
  // configuration and snapshot gates' latches are unchanged copies. The new
  // unit's owed-clear flag and its copies of the self-test's flags have no
  // partner and must stay at 0. The new sequencer sees a clear request from a
  // toggle in the cycle after the take, where the release's clearing flag is
  // the new one's or the toggle's.
  logic same_counters, same_handshakes, same_configuration, same_clear;
  logic same_gates, no_clear_owed, registers_match;

  assign same_counters =
      u_old.accepted_q == {u_new.g_counter[0].high_q, u_new.g_counter[0].low_q}
      && u_old.dropped_q == {u_new.g_counter[1].high_q, u_new.g_counter[1].low_q}
      && u_old.frame_errors_q == {u_new.g_counter[2].high_q, u_new.g_counter[2].low_q}
      && u_old.outputs_q == {u_new.g_counter[3].high_q, u_new.g_counter[3].low_q}
      && u_old.lost_q == {u_new.g_counter[4].high_q, u_new.g_counter[4].low_q}
      && u_old.saturations_q == {u_new.g_counter[5].high_q, u_new.g_counter[5].low_q}
      && u_old.events_q == u_new.events_q && u_old.snap_hold == u_new.snap_hold;
  assign same_handshakes = u_old.u_cfg_req_sync.meta == u_new.u_cfg_req_sync.meta
      && u_old.u_cfg_req_sync.q == u_new.u_cfg_req_sync.q && u_old.cfg_ack == u_new.cfg_ack
      && u_old.u_snap_req_sync.meta == u_new.u_snap_req_sync.meta
      && u_old.u_snap_req_sync.q == u_new.u_snap_req_sync.q && u_old.snap_ack == u_new.snap_ack;
  assign same_configuration = u_old.cfg_gain_shift == u_new.cfg_gain_shift
      && u_old.cfg_offset_shift == u_new.cfg_offset_shift
      && u_old.cfg_frame_len == u_new.cfg_frame_len && u_old.ctrl_q == u_new.ctrl_q
      && u_old.init_q == u_new.init_q && u_old.image_pending_q == u_new.image_pending_q;
  assign same_clear = u_old.drained_q == u_new.drained_q
      && u_old.clearing_q == (u_new.clearing_q || u_new.clear_started)
      && u_old.active_q == u_new.active_q && u_old.addr_q == u_new.addr_q
      && (!u_new.clear_started || !u_new.active_q);
  assign same_gates =
      u_old.u_cfg_gate.u_cell.enable_latched == u_new.u_cfg_gate.u_cell.enable_latched
      && u_old.u_snap_gate.u_cell.enable_latched == u_new.u_snap_gate.u_cell.enable_latched;
  assign no_clear_owed = !u_new.clear_owed_q && !u_new.mbist_busy_q && !u_new.mbist_tail_q;
  assign registers_match = same_counters && same_handshakes && same_configuration && same_clear
      && same_gates && no_clear_owed;

  // POWER-UP
  // Until the first clock edge both units hold their power-up values, taken
  // to correspond, with every counter at any value. Only an asynchronous
  // reset can change them before that edge, and it clears both alike.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (registers_match);
    end
  end

  // FUNCTIONAL MODE
  // The scan enable is held low. With it high every counter gate is open, so
  // the new counters step on every clock where the release's step only on
  // their events. The units are equal in functional mode only.
  always_comb begin
    assume (!scan_en);
  end

  // NO SELF-TEST
  // The release's unit has no self-test, so the new unit's select, busy and
  // tail inputs are held idle. The owed-clear flag is set only at the edge
  // after a select, so it stays at its reset value of 0, which the power-up
  // correspondence takes as its start and the lemma below keeps. Without that
  // start the base case fails at the first step.
  always_comb begin
    assume (!mbist_select && !mbist_busy_next && !mbist_tail);
  end

  // NO CLEAR REQUEST IN A SWEEP
  // The release's sequencer restarts a sweep at the take of a request and the
  // new one a cycle later, so the two differ for a request that meets a sweep
  // or its start. The proof leaves those requests out. The testbench's runs
  // with CMD.CLEAR in mid-sweep judge the new sequencer.
  always_comb begin
    assume (!(u_old.clear_request && (u_old.active_q || u_old.drained_q)));
  end

  // CHECKS
  always_comb begin
    // Outputs.
    assert (old_cfg_ack == new_cfg_ack);
    assert (old_snap_ack == new_snap_ack);
    assert (old_snap_hold == new_snap_hold);
    assert (old_cfg_run == new_cfg_run);
    assert (old_cfg_offset_en == new_cfg_offset_en);
    assert (old_cfg_gain_en == new_cfg_gain_en);
    assert (old_cfg_frame_len == new_cfg_frame_len);
    assert (old_cfg_offset_shift == new_cfg_offset_shift);
    assert (old_cfg_gain_shift == new_cfg_gain_shift);
    assert (old_accept_enable == new_accept_enable);
    assert (old_clearing == new_clearing);
    assert (old_clear_active == new_clear_active);
    assert (old_clear_addr == new_clear_addr);
    assert (old_clear_word == new_clear_word);
    // Register correspondence, the lemmas that the induction rests on.
    assert (same_counters);
    assert (same_handshakes);
    assert (same_configuration);
    assert (same_clear);
    assert (same_gates);
    assert (no_clear_owed);
  end

  // REACH
  // The proof is not vacuous: a snapshot after a reset holds counted events,
  // and the accepted counter wraps from all ones to zero.
  logic reset_seen = 1'b0;
  logic snapped = 1'b0;                 // a snapshot since the last reset
  logic accepted_full = 1'b0;           // all ones since the last reset

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapped <= 1'b0;
    end else if (u_new.snap_take) begin
      snapped <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_full <= 1'b0;
    end else if (u_new.accepted_q == 32'hFFFF_FFFF) begin
      accepted_full <= 1'b1;
    end
  end

  always_comb begin
    cover (reset_seen && snapped && new_snap_hold[31:0] != 32'd0
        && new_snap_hold[191:160] != 32'd0);
    cover (rst_n && accepted_full && u_new.accepted_q == 32'd0);
  end

endmodule
