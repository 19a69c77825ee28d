// Equivalence of the shared normalizer control and three slices with release 2.0's slices.
module norm_control_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [7:0]  in_sensor,
  input logic [15:0] in_x0,
  input logic [15:0] in_x1,
  input logic [15:0] in_x2,
  input logic        in_force,
  input logic        in_fire,
  input logic [3:0]  cfg_offset_shift,
  input logic [3:0]  cfg_gain_shift,
  input logic [2:0]  cfg_offset_en,
  input logic [2:0]  cfg_gain_en,
  input logic        clear_active,
  input logic [7:0]  clear_addr,
  input logic [31:0] clear_word,
  input logic [31:0] rd_data0,
  input logic [31:0] rd_data1,
  input logic [31:0] rd_data2
);

  localparam logic [15:0] LFSR_SEED = 16'hACE1;
  localparam logic [15:0] A_REF = 16'd12288;

  // DITHER SOURCE
  // The control forms the gain target from its own copy of the input stage's
  // dither generator, so in_dither is that generator here: a copy on the
  // same reset steps after each cycle with in_valid and gives the word before
  // its step, as the input stage does, and holds its seed during a reset.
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

  assign in_dither = (rst_n && in_valid) ? lfsr : {lfsr_dropped, lfsr[15:1]};

  // Each slice's memory is not modelled, and its read data is a free input
  // that the release and new slices share. That is sound because the checks
  // below make both write the same data to the same address in every cycle
  // and read the same address, so both memories hold the same words from
  // corresponding power-up contents on.

  // RELEASE 2.0 SLICES
  // Slice 0 carries {force, fire, sensor} as its context.
  logic        old_valid;
  logic [9:0]  old_ctx;
  logic [15:0] old_n0, old_n1, old_n2;
  logic [2:0]  old_sat;
  logic [2:0]  old_idle;
  logic [2:0]  old_rd_en;
  logic [7:0]  old_rd_addr0, old_rd_addr1, old_rd_addr2;
  logic [2:0]  old_wr_en;
  logic [7:0]  old_wr_addr0, old_wr_addr1, old_wr_addr2;
  logic [31:0] old_wr_data0, old_wr_data1, old_wr_data2;

  demod_norm_slice_old #(
    .CTX_W (10)
  ) u_old0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_sensor        (in_sensor),
    .in_x             (in_x0),
    .in_dither        (in_dither),
    .in_ctx           ({in_force, in_fire, in_sensor}),
    .cfg_offset_shift (cfg_offset_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .cfg_offset_en    (cfg_offset_en[0]),
    .cfg_gain_en      (cfg_gain_en[0]),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .clear_word       (clear_word),
    .mem_rd_en        (old_rd_en[0]),
    .mem_rd_addr      (old_rd_addr0),
    .mem_rd_data      (rd_data0),
    .mem_wr_en        (old_wr_en[0]),
    .mem_wr_addr      (old_wr_addr0),
    .mem_wr_data      (old_wr_data0),
    .out_valid        (old_valid),
    .out_n            (old_n0),
    .out_sat          (old_sat[0]),
    .out_ctx          (old_ctx),
    .idle             (old_idle[0])
  );

  demod_norm_slice_old #(
    .CTX_W (1)
  ) u_old1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_sensor        (in_sensor),
    .in_x             (in_x1),
    .in_dither        (in_dither),
    .in_ctx           (1'b0),
    .cfg_offset_shift (cfg_offset_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .cfg_offset_en    (cfg_offset_en[1]),
    .cfg_gain_en      (cfg_gain_en[1]),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .clear_word       (clear_word),
    .mem_rd_en        (old_rd_en[1]),
    .mem_rd_addr      (old_rd_addr1),
    .mem_rd_data      (rd_data1),
    .mem_wr_en        (old_wr_en[1]),
    .mem_wr_addr      (old_wr_addr1),
    .mem_wr_data      (old_wr_data1),
    .out_valid        (),
    .out_n            (old_n1),
    .out_sat          (old_sat[1]),
    .out_ctx          (),
    .idle             (old_idle[1])
  );

  demod_norm_slice_old #(
    .CTX_W (1)
  ) u_old2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_sensor        (in_sensor),
    .in_x             (in_x2),
    .in_dither        (in_dither),
    .in_ctx           (1'b0),
    .cfg_offset_shift (cfg_offset_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .cfg_offset_en    (cfg_offset_en[2]),
    .cfg_gain_en      (cfg_gain_en[2]),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .clear_word       (clear_word),
    .mem_rd_en        (old_rd_en[2]),
    .mem_rd_addr      (old_rd_addr2),
    .mem_rd_data      (rd_data2),
    .mem_wr_en        (old_wr_en[2]),
    .mem_wr_addr      (old_wr_addr2),
    .mem_wr_data      (old_wr_data2),
    .out_valid        (),
    .out_n            (old_n2),
    .out_sat          (old_sat[2]),
    .out_ctx          (),
    .idle             (old_idle[2])
  );

  // NEW CONTROL AND SLICES
  logic        new_valid;
  logic [7:0]  new_sensor;
  logic [1:0]  new_ctx;
  logic        new_idle;
  logic [15:0] new_n0, new_n1, new_n2;
  logic [2:0]  new_sat;
  logic [2:0]  new_rd_en;
  logic [7:0]  new_rd_addr0, new_rd_addr1, new_rd_addr2;
  logic [2:0]  new_wr_en;
  logic [7:0]  new_wr_addr0, new_wr_addr1, new_wr_addr2;
  logic [31:0] new_wr_data0, new_wr_data1, new_wr_data2;

  logic        select_memory;
  logic        select_update;
  logic        select_held_1;
  logic        select_held_2;
  logic [15:0] offset_dither;
  logic [3:0]  offset_shift;
  logic [15:0] gain_target;
  logic [3:0]  gain_shift;
  logic        update_valid;
  logic [7:0]  update_sensor;

  demod_norm_control #(
    .CTX_W (2)
  ) u_ctrl (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .in_valid         (in_valid),
    .in_sensor        (in_sensor),
    .in_dither        (in_dither),
    .in_ctx           ({in_force, in_fire}),
    .cfg_offset_shift (cfg_offset_shift),
    .cfg_gain_shift   (cfg_gain_shift),
    .clear_active     (clear_active),
    .select_memory    (select_memory),
    .select_update    (select_update),
    .select_held_1    (select_held_1),
    .select_held_2    (select_held_2),
    .offset_dither    (offset_dither),
    .offset_shift     (offset_shift),
    .gain_target      (gain_target),
    .gain_shift       (gain_shift),
    .update_valid     (update_valid),
    .update_sensor    (update_sensor),
    .out_valid        (new_valid),
    .out_sensor       (new_sensor),
    .out_ctx          (new_ctx),
    .idle             (new_idle)
  );

  demod_norm_slice u_new0 (
    .clk              (clk),
    .in_valid         (in_valid),
    .in_sensor        (in_sensor),
    .in_x             (in_x0),
    .cfg_offset_en    (cfg_offset_en[0]),
    .cfg_gain_en      (cfg_gain_en[0]),
    .select_memory    (select_memory),
    .select_update    (select_update),
    .select_held_1    (select_held_1),
    .select_held_2    (select_held_2),
    .offset_dither    (offset_dither),
    .offset_shift     (offset_shift),
    .gain_target      (gain_target),
    .gain_shift       (gain_shift),
    .update_valid     (update_valid),
    .update_sensor    (update_sensor),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .clear_word       (clear_word),
    .mem_rd_en        (new_rd_en[0]),
    .mem_rd_addr      (new_rd_addr0),
    .mem_rd_data      (rd_data0),
    .mem_wr_en        (new_wr_en[0]),
    .mem_wr_addr      (new_wr_addr0),
    .mem_wr_data      (new_wr_data0),
    .out_n            (new_n0),
    .out_sat          (new_sat[0])
  );

  demod_norm_slice u_new1 (
    .clk              (clk),
    .in_valid         (in_valid),
    .in_sensor        (in_sensor),
    .in_x             (in_x1),
    .cfg_offset_en    (cfg_offset_en[1]),
    .cfg_gain_en      (cfg_gain_en[1]),
    .select_memory    (select_memory),
    .select_update    (select_update),
    .select_held_1    (select_held_1),
    .select_held_2    (select_held_2),
    .offset_dither    (offset_dither),
    .offset_shift     (offset_shift),
    .gain_target      (gain_target),
    .gain_shift       (gain_shift),
    .update_valid     (update_valid),
    .update_sensor    (update_sensor),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .clear_word       (clear_word),
    .mem_rd_en        (new_rd_en[1]),
    .mem_rd_addr      (new_rd_addr1),
    .mem_rd_data      (rd_data1),
    .mem_wr_en        (new_wr_en[1]),
    .mem_wr_addr      (new_wr_addr1),
    .mem_wr_data      (new_wr_data1),
    .out_n            (new_n1),
    .out_sat          (new_sat[1])
  );

  demod_norm_slice u_new2 (
    .clk              (clk),
    .in_valid         (in_valid),
    .in_sensor        (in_sensor),
    .in_x             (in_x2),
    .cfg_offset_en    (cfg_offset_en[2]),
    .cfg_gain_en      (cfg_gain_en[2]),
    .select_memory    (select_memory),
    .select_update    (select_update),
    .select_held_1    (select_held_1),
    .select_held_2    (select_held_2),
    .offset_dither    (offset_dither),
    .offset_shift     (offset_shift),
    .gain_target      (gain_target),
    .gain_shift       (gain_shift),
    .update_valid     (update_valid),
    .update_sensor    (update_sensor),
    .clear_active     (clear_active),
    .clear_addr       (clear_addr),
    .clear_word       (clear_word),
    .mem_rd_en        (new_rd_en[2]),
    .mem_rd_addr      (new_rd_addr2),
    .mem_rd_data      (rd_data2),
    .mem_wr_en        (new_wr_en[2]),
    .mem_wr_addr      (new_wr_addr2),
    .mem_wr_data      (new_wr_data2),
    .out_n            (new_n2),
    .out_sat          (new_sat[2])
  );

  // CONSTANT SHIFTS
  // The release slices read each shift twice, as the sample enters and
  // again three or six cycles later, so they give a sample in flight two
  // values when a shift changes. The new control carries the shift of
  // entry with the sample, so the two agree only while the shifts hold,
  // and the proof takes them constant. A shift change is the shift-change
  // testbench's case.
  logic [3:0] previous_offset_shift;
  logic [3:0] previous_gain_shift;

  always_ff @(posedge clk) begin
    previous_offset_shift <= cfg_offset_shift;
    previous_gain_shift   <= cfg_gain_shift;
  end

  logic same_shifts;

  assign same_shifts = u_ctrl.offset_shift_1 == cfg_offset_shift
      && u_ctrl.offset_shift_2 == cfg_offset_shift && u_ctrl.offset_shift == cfg_offset_shift
      && u_ctrl.gain_shift_stage[1] == cfg_gain_shift && u_ctrl.gain_shift_stage[2] == cfg_gain_shift
      && u_ctrl.gain_shift_stage[3] == cfg_gain_shift && u_ctrl.gain_shift_stage[4] == cfg_gain_shift
      && u_ctrl.gain_shift_stage[5] == cfg_gain_shift && u_ctrl.gain_shift == cfg_gain_shift;

  // CYCLES SINCE RESET
  // The count reads 0 in the reset cycles and the first cycle after them.
  // The release slices' target lines have no reset, so for five cycles after
  // a core reset they still carry targets of samples from before it, while
  // the control's target starts from the seed. The tracker registers that
  // take the target differ for four cycles more, with no sample in them.
  logic [3:0] since_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_reset <= 4'd0;
    end else if (since_reset < 4'd10) begin
      since_reset <= since_reset + 4'd1;
    end
  end

  // TRAILING GENERATOR
  // Stepped once for each sample in cycles 2 to 5, the control's trailing
  // copy gives the state of the copy above, and stepped for each sample in
  // cycles k + 1 to 5 it gives the dither of target stage k.
  logic [16:0] trail [0:4];  // {lfsr, dropped} after the samples of stages 4 down to 1

  assign trail[0] = {u_ctrl.trail_lfsr, u_ctrl.trail_dropped};

  always_comb begin
    for (int stage = 1; stage <= 4; stage++) begin
      logic [15:0] state;
      state = trail[stage - 1][16:1];
      trail[stage] = u_ctrl.valid[5 - stage]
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

  // No sample reaches cycle k + 1 until the count reaches k, and no bypass
  // is selected before its entry holds a sample.
  logic quiet_after_reset;

  always_comb begin
    quiet_after_reset = (since_reset >= 4'd8 || !u_ctrl.update_valid)
        && (since_reset >= 4'd9 || !u_ctrl.held_valid)
        && (since_reset >= 4'd8 || !u_ctrl.select_update)
        && (since_reset >= 4'd9 || !u_ctrl.select_held_1)
        && (since_reset >= 4'd10 || !u_ctrl.select_held_2);
    for (int stage = 1; stage <= 7; stage++) begin
      quiet_after_reset &= since_reset >= 4'(stage) || !u_ctrl.valid[stage];
    end
  end

  // REGISTER CORRESPONDENCE
  // Every release slice keeps its own copy of the control's pipeline, tags
  // and selects. Its dithered sample x + r_o is the new slice's sample plus
  // the control's r_o of the same stage.
`define SAME_CONTROL(slice) ( \
      slice.valid == u_ctrl.valid \
      && slice.sensor[1] == u_ctrl.sensor[1] && slice.sensor[2] == u_ctrl.sensor[2] \
      && slice.sensor[3] == u_ctrl.sensor[3] && slice.sensor[4] == u_ctrl.sensor[4] \
      && slice.sensor[5] == u_ctrl.sensor[5] && slice.sensor[6] == u_ctrl.sensor[6] \
      && slice.sensor[7] == u_ctrl.sensor[7] \
      && (!rst_n || slice.gain_target[1] == target_of(trail[4], u_ctrl.gain_shift_stage[1])) \
      && (since_reset < 4'd1 || slice.gain_target[2] == target_of(trail[3], u_ctrl.gain_shift_stage[2])) \
      && (since_reset < 4'd2 || slice.gain_target[3] == target_of(trail[2], u_ctrl.gain_shift_stage[3])) \
      && (since_reset < 4'd3 || slice.gain_target[4] == target_of(trail[1], u_ctrl.gain_shift_stage[4])) \
      && (since_reset < 4'd4 || slice.gain_target[5] == target_of(trail[0], u_ctrl.gain_shift_stage[5])) \
      && (since_reset < 4'd5 || slice.gain_target[6] == u_ctrl.gain_target) \
      && slice.select_memory == u_ctrl.select_memory && slice.select_update == u_ctrl.select_update \
      && slice.select_held_1 == u_ctrl.select_held_1 && slice.select_held_2 == u_ctrl.select_held_2 \
      && slice.update_valid == u_ctrl.update_valid && slice.update_sensor == u_ctrl.update_sensor \
      && slice.held_valid == u_ctrl.held_valid && slice.held_sensor == u_ctrl.held_sensor)

`define SAME_DATA(old, new) ( \
      old.x_1 == new.x_1 && old.x_2 == new.x_2 && old.x_3 == new.x_3 \
      && old.x_dithered_1 == {1'b0, old.x_1} + {1'b0, u_ctrl.offset_dither_1} \
      && old.x_dithered_2 == {1'b0, old.x_2} + {1'b0, u_ctrl.offset_dither} \
      && old.x_dithered_3 == new.x_dithered_3 && old.mem_data == new.mem_data \
      && old.trk_offset_3 == new.trk_offset_3 && old.trk_gain_3 == new.trk_gain_3 \
      && old.trk_diff_4 == new.trk_diff_4 && old.trk_offset_step_4 == new.trk_offset_step_4 \
      && old.trk_offset_4 == new.trk_offset_4 && old.trk_gain_4 == new.trk_gain_4 \
      && old.trk_offset_5 == new.trk_offset_5 && old.trk_gain_5 == new.trk_gain_5 \
      && old.trk_product_low_5 == new.trk_product_low_5 \
      && old.trk_product_high_5 == new.trk_product_high_5 \
      && old.trk_scaled_6 == new.trk_scaled_6 && old.trk_offset_6 == new.trk_offset_6 \
      && old.trk_gain_6 == new.trk_gain_6 && old.out_n == new.out_n && old.out_sat == new.out_sat \
      && (since_reset < 4'd6 || old.trk_gain_step_7 == new.trk_gain_step_7) \
      && old.trk_offset_7 == new.trk_offset_7 && old.trk_gain_7 == new.trk_gain_7 \
      && (since_reset < 4'd7 || old.trk_update_gain == new.trk_update_gain) \
      && old.trk_update_offset == new.trk_update_offset \
      && (since_reset < 4'd8 || old.trk_held_1 == new.trk_held_1) \
      && (since_reset < 4'd9 || old.trk_held_2 == new.trk_held_2))

  logic same_context, same_control0, same_control1, same_control2;
  logic same_data0, same_data1, same_data2, registers_match;

  assign same_context = u_old0.ctx[1] == {u_ctrl.ctx[1], u_ctrl.sensor[1]}
      && u_old0.ctx[2] == {u_ctrl.ctx[2], u_ctrl.sensor[2]}
      && u_old0.ctx[3] == {u_ctrl.ctx[3], u_ctrl.sensor[3]}
      && u_old0.ctx[4] == {u_ctrl.ctx[4], u_ctrl.sensor[4]}
      && u_old0.ctx[5] == {u_ctrl.ctx[5], u_ctrl.sensor[5]}
      && u_old0.ctx[6] == {u_ctrl.ctx[6], u_ctrl.sensor[6]}
      && u_old0.ctx[7] == {u_ctrl.ctx[7], u_ctrl.sensor[7]};
  assign same_control0 = `SAME_CONTROL(u_old0);
  assign same_control1 = `SAME_CONTROL(u_old1);
  assign same_control2 = `SAME_CONTROL(u_old2);
  assign same_data0 = `SAME_DATA(u_old0, u_new0);
  assign same_data1 = `SAME_DATA(u_old1, u_new1);
  assign same_data2 = `SAME_DATA(u_old2, u_new2);
  assign registers_match = same_context && same_control0 && same_control1 && same_control2
      && same_data0 && same_data1 && same_data2 && trail[4] == {lfsr, lfsr_dropped}
      && quiet_after_reset && same_shifts;

  // POWER-UP
  // Until the first clock edge both sides hold their power-up values, taken
  // to correspond, with the control's trailing generator in step with the
  // dither source. Only the reset can change them before that edge, and it
  // clears the same valid bits, tags and selects on both, and puts both
  // generator copies at the seed.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (registers_match);
    end else begin
      assume (cfg_offset_shift == previous_offset_shift);
      assume (cfg_gain_shift == previous_gain_shift);
    end
  end

  // CHECKS
  always_comb begin
    // Outputs.
    assert (old_valid == new_valid);
    assert (old_ctx == {new_ctx, new_sensor});
    assert (old_n0 == new_n0);
    assert (old_n1 == new_n1);
    assert (old_n2 == new_n2);
    assert (old_sat == new_sat);
    assert (old_idle[0] == new_idle);
    assert (old_idle[1] == new_idle);
    assert (old_idle[2] == new_idle);
    // Memory ports.
    assert (old_rd_en == new_rd_en);
    assert (old_rd_addr0 == new_rd_addr0);
    assert (old_rd_addr1 == new_rd_addr1);
    assert (old_rd_addr2 == new_rd_addr2);
    assert (old_wr_en == new_wr_en);
    assert (old_wr_addr0 == new_wr_addr0);
    assert (old_wr_addr1 == new_wr_addr1);
    assert (old_wr_addr2 == new_wr_addr2);
    assert (old_wr_data0 == new_wr_data0 || (!old_wr_en[0] && since_reset < 4'd7));
    assert (old_wr_data1 == new_wr_data1 || (!old_wr_en[1] && since_reset < 4'd7));
    assert (old_wr_data2 == new_wr_data2 || (!old_wr_en[2] && since_reset < 4'd7));
    // Register correspondence, the lemmas that the induction rests on.
    assert (trail[4] == {lfsr, lfsr_dropped});
    assert (quiet_after_reset);
    assert (same_shifts);
    assert (same_context);
    assert (same_control0);
    assert (same_control1);
    assert (same_control2);
    assert (same_data0);
    assert (same_data1);
    assert (same_data2);
  end

  // REACH
  // The proof is not vacuous: after a reset, every bypass select is taken
  // and a result with a non-zero sample leaves both sides.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_comb begin
    cover (reset_seen && rst_n && select_update && !clear_active);
    cover (reset_seen && rst_n && select_held_1 && !clear_active);
    cover (reset_seen && rst_n && select_held_2 && !clear_active);
    cover (reset_seen && rst_n && new_valid && new_n0 != 16'd0 && new_n1 != 16'd0
        && new_n2 != 16'd0);
  end

`undef SAME_CONTROL
`undef SAME_DATA

endmodule
