// The normalizer control with its shift gate, as the clock gate cell
// behaves, against the same control with the gate open in every cycle.
module norm_shift_gate_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        in_valid,
  input logic [7:0]  in_sensor,
  input logic [15:0] in_dither,
  input logic [1:0]  in_ctx,
  input logic [3:0]  cfg_offset_shift,
  input logic [3:0]  cfg_gain_shift,
  input logic        clear_active
);

  // UNITS
  // Every input is free and may change in any step, the clock and the reset
  // included. The open copy is the control with its gate taken by a model
  // that passes the clock, which the normalizer proofs use.
  logic        gated_select_memory, open_select_memory;
  logic        gated_select_update, open_select_update;
  logic        gated_select_held_1, open_select_held_1;
  logic        gated_select_held_2, open_select_held_2;
  logic [15:0] gated_offset_dither, open_offset_dither;
  logic [3:0]  gated_offset_shift,  open_offset_shift;
  logic [15:0] gated_gain_target,   open_gain_target;
  logic [3:0]  gated_gain_shift,    open_gain_shift;
  logic        gated_update_valid,  open_update_valid;
  logic [7:0]  gated_update_sensor, open_update_sensor;
  logic        gated_valid,         open_valid;
  logic [7:0]  gated_sensor,        open_sensor;
  logic [1:0]  gated_ctx,           open_ctx;
  logic        gated_idle,          open_idle;

  demod_norm_control #(
    .CTX_W (2)
  ) u_gated (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_sensor        (in_sensor),
    .in_dither        (in_dither),
    .in_ctx           (in_ctx),
    .cfg_offset_shift (cfg_offset_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .clear_active     (clear_active),
    .select_memory    (gated_select_memory),
    .select_update    (gated_select_update),
    .select_held_1    (gated_select_held_1),
    .select_held_2    (gated_select_held_2),
    .offset_dither    (gated_offset_dither),
    .offset_shift     (gated_offset_shift),
    .gain_target      (gated_gain_target),
    .gain_shift       (gated_gain_shift),
    .update_valid     (gated_update_valid),
    .update_sensor    (gated_update_sensor),
    .out_valid        (gated_valid),
    .out_sensor       (gated_sensor),
    .out_ctx          (gated_ctx),
    .idle             (gated_idle)
  );

  demod_norm_control_open #(
    .CTX_W (2)
  ) u_open (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_sensor        (in_sensor),
    .in_dither        (in_dither),
    .in_ctx           (in_ctx),
    .cfg_offset_shift (cfg_offset_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .clear_active     (clear_active),
    .select_memory    (open_select_memory),
    .select_update    (open_select_update),
    .select_held_1    (open_select_held_1),
    .select_held_2    (open_select_held_2),
    .offset_dither    (open_offset_dither),
    .offset_shift     (open_offset_shift),
    .gain_target      (open_gain_target),
    .gain_shift       (open_gain_shift),
    .update_valid     (open_update_valid),
    .update_sensor    (open_update_sensor),
    .out_valid        (open_valid),
    .out_sensor       (open_sensor),
    .out_ctx          (open_ctx),
    .idle             (open_idle)
  );

  // REGISTER CORRESPONDENCE
  // Both copies hold the same value in every register.
  logic same_shifts;
  logic same_rest;

  assign same_shifts = u_gated.offset_shift_1 == u_open.offset_shift_1
      && u_gated.offset_shift_2 == u_open.offset_shift_2
      && u_gated.offset_shift == u_open.offset_shift
      && u_gated.gain_shift_stage[1] == u_open.gain_shift_stage[1]
      && u_gated.gain_shift_stage[2] == u_open.gain_shift_stage[2]
      && u_gated.gain_shift_stage[3] == u_open.gain_shift_stage[3]
      && u_gated.gain_shift_stage[4] == u_open.gain_shift_stage[4]
      && u_gated.gain_shift_stage[5] == u_open.gain_shift_stage[5]
      && u_gated.gain_shift == u_open.gain_shift;
  assign same_rest = u_gated.valid == u_open.valid
      && u_gated.sensor[1] == u_open.sensor[1] && u_gated.sensor[2] == u_open.sensor[2]
      && u_gated.sensor[3] == u_open.sensor[3] && u_gated.sensor[4] == u_open.sensor[4]
      && u_gated.sensor[5] == u_open.sensor[5] && u_gated.sensor[6] == u_open.sensor[6]
      && u_gated.sensor[7] == u_open.sensor[7]
      && u_gated.ctx[1] == u_open.ctx[1] && u_gated.ctx[2] == u_open.ctx[2]
      && u_gated.ctx[3] == u_open.ctx[3] && u_gated.ctx[4] == u_open.ctx[4]
      && u_gated.ctx[5] == u_open.ctx[5] && u_gated.ctx[6] == u_open.ctx[6]
      && u_gated.ctx[7] == u_open.ctx[7]
      && u_gated.offset_dither_1 == u_open.offset_dither_1
      && u_gated.offset_dither == u_open.offset_dither
      && u_gated.trail_lfsr == u_open.trail_lfsr && u_gated.trail_dropped == u_open.trail_dropped
      && u_gated.gain_target == u_open.gain_target
      && u_gated.select_memory == u_open.select_memory && u_gated.select_update == u_open.select_update
      && u_gated.select_held_1 == u_open.select_held_1 && u_gated.select_held_2 == u_open.select_held_2
      && u_gated.update_sensor == u_open.update_sensor && u_gated.held_sensor == u_open.held_sensor
      && u_gated.update_valid == u_open.update_valid && u_gated.held_valid == u_open.held_valid;

  // POWER-UP
  // Until the first clock edge both copies hold their power-up values, taken
  // to correspond. Only an asynchronous reset can change them before that
  // edge, and it sets the same registers to the same values in both.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (same_shifts && same_rest);
    end
  end

  // CHECKS
  always_comb begin
    // Outputs.
    assert (gated_select_memory == open_select_memory);
    assert (gated_select_update == open_select_update);
    assert (gated_select_held_1 == open_select_held_1);
    assert (gated_select_held_2 == open_select_held_2);
    assert (gated_offset_dither == open_offset_dither);
    assert (gated_offset_shift == open_offset_shift);
    assert (gated_gain_target == open_gain_target);
    assert (gated_gain_shift == open_gain_shift);
    assert (gated_update_valid == open_update_valid);
    assert (gated_update_sensor == open_update_sensor);
    assert (gated_valid == open_valid);
    assert (gated_sensor == open_sensor);
    assert (gated_ctx == open_ctx);
    assert (gated_idle == open_idle);
    // Register correspondence, the lemmas that the induction rests on.
    assert (same_shifts);
    assert (same_rest);
  end

  // REACH
  // The proof is not vacuous: after a reset, with the test enable low, both
  // shifts change, the new values reach the last register of each line
  // through the gate, and the gate closes again.
  logic reset_seen = 1'b0;
  logic shift_changed = 1'b0;
  logic scan_after = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && !scan_en && cfg_offset_shift != gated_offset_shift
        && cfg_gain_shift != gated_gain_shift) begin
      shift_changed <= 1'b1;
    end
    if (shift_changed && scan_en) begin
      scan_after <= 1'b1;
    end
  end

  always_comb begin
    cover (shift_changed && !scan_after && rst_n && !scan_en && clk
        && gated_offset_shift == cfg_offset_shift && gated_gain_shift == cfg_gain_shift
        && !u_gated.u_shift_gate.u_cell.enable_latched);
  end

endmodule
