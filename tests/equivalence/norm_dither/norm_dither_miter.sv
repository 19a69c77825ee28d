// Equivalence of the normalizer control with its trailing dither generator and release 4.1's control.
module norm_dither_miter (
  input logic       clk,
  input logic       rst_n,
  input logic       in_valid,
  input logic [7:0] in_sensor,
  input logic [1:0] in_ctx,
  input logic [3:0] cfg_offset_shift,
  input logic [3:0] cfg_gain_shift,
  input logic       clear_active
);

  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam logic [15:0] A_REF = 16'd12288;

  // DITHER SOURCE
  // The new unit holds only while in_dither is the input stage's generator.
  // A copy of that generator, on the unit's reset, steps after each cycle
  // with in_valid and gives the word before its step, as the input stage
  // does. Every input of the unit but in_dither is free.
  logic [15:0] lfsr;
  logic        lfsr_dropped;
  logic [15:0] in_dither;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr         <= LFSR_SEED;
      lfsr_dropped <= 1'b0;
    end else if (in_valid) begin
      lfsr         <= {lfsr[14:0], lfsr[15] ^ lfsr[14] ^ lfsr[12] ^ lfsr[3]};
      lfsr_dropped <= lfsr[15];
    end
  end

  // The input stage steps as it accepts the sample, a cycle before in_valid,
  // and holds its seed during a reset.
  assign in_dither = (rst_n && in_valid) ? lfsr : {lfsr_dropped, lfsr[15:1]};

  // RELEASE 4.1 AND NEW CONTROL
  logic        old_select_memory, new_select_memory;
  logic        old_select_update, new_select_update;
  logic        old_select_held_1, new_select_held_1;
  logic        old_select_held_2, new_select_held_2;
  logic [15:0] old_offset_dither, new_offset_dither;
  logic [15:0] old_gain_target, new_gain_target;
  logic        old_update_valid, new_update_valid;
  logic [7:0]  old_update_sensor, new_update_sensor;
  logic        old_valid, new_valid;
  logic [7:0]  old_sensor, new_sensor;
  logic [1:0]  old_ctx, new_ctx;
  logic        old_idle, new_idle;

  demod_norm_control_old #(
    .CTX_W (2)
  ) u_old (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_sensor        (in_sensor),
    .in_dither        (in_dither),
    .in_ctx           (in_ctx),
    .cfg_offset_shift (cfg_offset_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .clear_active     (clear_active),
    .select_memory    (old_select_memory),
    .select_update    (old_select_update),
    .select_held_1    (old_select_held_1),
    .select_held_2    (old_select_held_2),
    .offset_dither    (old_offset_dither),
    .gain_target      (old_gain_target),
    .update_valid     (old_update_valid),
    .update_sensor    (old_update_sensor),
    .out_valid        (old_valid),
    .out_sensor       (old_sensor),
    .out_ctx          (old_ctx),
    .idle             (old_idle)
  );

  demod_norm_control #(
    .CTX_W (2)
  ) u_new (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_sensor        (in_sensor),
    .in_dither        (in_dither),
    .in_ctx           (in_ctx),
    .cfg_offset_shift (cfg_offset_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .clear_active     (clear_active),
    .select_memory    (new_select_memory),
    .select_update    (new_select_update),
    .select_held_1    (new_select_held_1),
    .select_held_2    (new_select_held_2),
    .offset_dither    (new_offset_dither),
    .offset_shift     (),
    .gain_target      (new_gain_target),
    .gain_shift       (),
    .update_valid     (new_update_valid),
    .update_sensor    (new_update_sensor),
    .out_valid        (new_valid),
    .out_sensor       (new_sensor),
    .out_ctx          (new_ctx),
    .idle             (new_idle)
  );

  // CYCLES SINCE RESET
  // The count reads 0 in the reset cycles and the first cycle after them.
  // Release 4.1's target line has no reset, so for five cycles after a core
  // reset its output still carries targets of samples from before it, while
  // the new target starts from the seed.
  logic [2:0] since_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= 3'd0;
    end else if (since_reset < 3'd5) begin
      since_reset <= since_reset + 3'd1;
    end
  end

  // TRAILING GENERATOR
  // Stepped once for each sample in cycles 2 to 5, the trailing copy gives
  // the state of the copy above, and stepped for each sample in cycles k + 1
  // to 5 it gives the dither of target stage k.
  logic [16:0] trail [0:4];  // {lfsr, dropped} after the samples of stages 4 down to 1

  assign trail[0] = {u_new.trail_lfsr, u_new.trail_dropped};

  always_comb begin
    for (int stage = 1; stage <= 4; stage++) begin
      logic [15:0] state;
      state = trail[stage - 1][16:1];
      trail[stage] = u_new.valid[5 - stage]
          ? {state[14:0], state[15] ^ state[14] ^ state[12] ^ state[3], state[15]}
          : trail[stage - 1];
    end
  end

  function automatic logic [15:0] target_of(input logic [16:0] state, input logic [3:0] shift);
    logic [15:0] dither;
    logic [15:0] reversed;
    dither = {state[0], state[16:2]};
    for (int position = 0; position < 16; position++) begin
      reversed[position] = dither[15 - position];
    end
    return A_REF + (reversed & ~(16'hFFFF << shift));
  endfunction

  // REGISTER CORRESPONDENCE
  logic same_pipeline;
  logic same_generator;
  logic same_targets;

  assign same_pipeline = u_old.valid == u_new.valid
      && u_old.sensor[1] == u_new.sensor[1] && u_old.sensor[2] == u_new.sensor[2]
      && u_old.sensor[3] == u_new.sensor[3] && u_old.sensor[4] == u_new.sensor[4]
      && u_old.sensor[5] == u_new.sensor[5] && u_old.sensor[6] == u_new.sensor[6]
      && u_old.sensor[7] == u_new.sensor[7]
      && u_old.ctx[1] == u_new.ctx[1] && u_old.ctx[2] == u_new.ctx[2]
      && u_old.ctx[3] == u_new.ctx[3] && u_old.ctx[4] == u_new.ctx[4]
      && u_old.ctx[5] == u_new.ctx[5] && u_old.ctx[6] == u_new.ctx[6]
      && u_old.ctx[7] == u_new.ctx[7]
      && u_old.offset_dither_1 == u_new.offset_dither_1
      && u_old.held_valid == u_new.held_valid && u_old.held_sensor == u_new.held_sensor;

  assign same_generator = trail[4] == {lfsr, lfsr_dropped};

  // Stage k of the old line holds the target of cycle k + 1, with the shift
  // that the new unit keeps for that stage, once the line has filled since
  // the reset.
  assign same_targets =
      (!rst_n || u_old.target[1] == target_of(trail[4], u_new.gain_shift_stage[1]))
      && (since_reset < 3'd1 || u_old.target[2] == target_of(trail[3], u_new.gain_shift_stage[2]))
      && (since_reset < 3'd2 || u_old.target[3] == target_of(trail[2], u_new.gain_shift_stage[3]))
      && (since_reset < 3'd3 || u_old.target[4] == target_of(trail[1], u_new.gain_shift_stage[4]))
      && (since_reset < 3'd4 || u_old.target[5] == target_of(trail[0], u_new.gain_shift_stage[5]));

  // POWER-UP
  // The proof starts with a core reset. The registers without a reset that
  // both units share hold power-up values taken to correspond.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (same_pipeline && u_old.offset_dither == u_new.offset_dither
          && u_old.update_sensor == u_new.update_sensor);
    end
  end

  // CHECKS
  always_comb begin
    // Outputs.
    assert (old_select_memory == new_select_memory);
    assert (old_select_update == new_select_update);
    assert (old_select_held_1 == new_select_held_1);
    assert (old_select_held_2 == new_select_held_2);
    assert (old_offset_dither == new_offset_dither);
    assert (old_update_valid == new_update_valid);
    assert (old_update_sensor == new_update_sensor);
    assert (old_valid == new_valid);
    assert (old_sensor == new_sensor);
    assert (old_ctx == new_ctx);
    assert (old_idle == new_idle);
    // The target, except shortly after a reset, when no sample is in cycle 7
    // to take it.
    assert (old_gain_target == new_gain_target || (since_reset < 3'd5 && !u_old.valid[6]));
    // Register correspondence, the lemmas that the induction rests on.
    assert (same_pipeline);
    assert (same_generator);
    assert (same_targets);
  end

  // REACH
  // The proof is not vacuous: a target is taken in cycle 7 by a sample
  // behind a bubble, by three samples back to back, by a sample whose shift
  // has changed since cycle 1, and by a sample after a core reset that met
  // samples in flight.
  logic sample_seen = 1'b0;
  logic reset_in_traffic = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      sample_seen <= 1'b1;
    end
    if (!rst_n && sample_seen) begin
      reset_in_traffic <= 1'b1;
    end
  end

  always_comb begin
    cover (rst_n && u_old.valid[6] && !u_old.valid[7] && old_update_valid);
    cover (rst_n && u_old.valid[6] && u_old.valid[5] && u_old.valid[4]);
    cover (rst_n && u_old.valid[6] && u_new.gain_shift_stage[5] != cfg_gain_shift);
    cover (rst_n && u_old.valid[6] && reset_in_traffic && since_reset == 3'd5);
  end

endmodule
