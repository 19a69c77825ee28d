// Equivalence of the CORDIC unit with the unit of release 2.0.
module cordic_miter (
  input logic               clk,
  input logic               rst_n,
  input logic               scan_en,
  input logic               in_valid,
  input logic [9:0]         in_ctx,
  input logic signed [16:0] in_i,
  input logic signed [16:0] in_q
);

  localparam int ITERATIONS = 18;
  localparam int CTX_W      = 10;
  localparam int LAST       = (ITERATIONS + 1) / 2 + 1;  // last stage of the new unit
  localparam int LAG        = ITERATIONS + 1 - LAST;     // 20 - 11 cycles

  // UNITS
  logic             old_out_valid, new_out_valid;
  logic [CTX_W-1:0] old_out_ctx,   new_out_ctx;
  logic [15:0]      old_out_phase, new_out_phase;
  logic             old_idle,      new_idle;

  demod_cordic_old #(
    .ITERATIONS (ITERATIONS),
    .CTX_W      (CTX_W)
  ) u_old (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ctx    (in_ctx),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (old_out_valid),
    .out_ctx   (old_out_ctx),
    .out_phase (old_out_phase),
    .idle      (old_idle)
  );

  demod_cordic #(
    .ITERATIONS (ITERATIONS),
    .CTX_W      (CTX_W)
  ) u_new (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ctx    (in_ctx),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (new_out_valid),
    .out_ctx   (new_out_ctx),
    .out_phase (new_out_phase),
    .idle      (new_idle)
  );

  // OUTPUT DELAY
  // The valid bits are reset with the units, as those of a longer pipeline
  // would be.
  logic [LAG:1]     late_valid;
  logic [CTX_W-1:0] late_ctx   [1:LAG];
  logic [15:0]      late_phase [1:LAG];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[LAG-1:1], new_out_valid};
    end
  end

  always_ff @(posedge clk) begin
    late_ctx[1]   <= new_out_ctx;
    late_phase[1] <= new_out_phase;
    for (int delay = 2; delay <= LAG; delay++) begin
      late_ctx[delay]   <= late_ctx[delay - 1];
      late_phase[delay] <= late_phase[delay - 1];
    end
  end

  // ITERATION MODEL
  // The model repeats the units' arithmetic and cuts for one iteration and
  // takes its angles from the old unit. It only links the lemmas below, so
  // a model that differed from the units would fail the proof, not pass it.
  typedef struct packed {
    logic               last_negative;   // sign of y after iteration 16
    logic [18:0]        x;
    logic signed [18:0] y;
    logic [19:0]        z;
  } cordic_state;

  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    cordic_state      state;
  } cordic_entry;

  function automatic cordic_state iterate(input cordic_state state, input int step);
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_next;
    logic signed [19:0] y_next;
    logic               negative;

    x        = $signed({1'b0, state.x});
    y        = 20'(state.y);
    negative = (step == ITERATIONS - 1) ? state.last_negative : y[19];
    x_next   = negative ? x - (y >>> step) : x + (y >>> step);
    y_next   = negative ? y + (x >>> step) : y - (x >>> step);

    iterate   = '0;
    iterate.z = negative ? state.z - u_old.angle_step(step) : state.z + u_old.angle_step(step);
    if (step < ITERATIONS - 2) begin
      iterate.x = x_next[18:0];
      iterate.y = y_next[18:0];
    end else if (step == ITERATIONS - 2) begin
      iterate.last_negative = y_next < 0;
    end
  endfunction

  function automatic logic [15:0] rounded(input logic [19:0] angle);
    return 16'((angle + 20'd8) >> 4);
  endfunction

  // OLD STAGES
  // Stage 0 holds the fold, stages 1 to 18 the results of iterations 0 to
  // 17, and stage 19 the phase.
  cordic_state old_stage [0:ITERATIONS];

  assign old_stage[0] = '{last_negative: 1'b0, x: {1'b0, u_old.fold_x, 2'b00},
                          y: {u_old.fold_y, 2'b00}, z: {u_old.fold_half_turn, 19'd0}};

  for (genvar stage = 1; stage <= ITERATIONS; stage++) begin : g_old
    if (stage <= ITERATIONS - 2) begin : g_rotate
      assign old_stage[stage] = '{last_negative: 1'b0,
                                  x: u_old.g_step[stage - 1].g_rotate.x_held,
                                  y: u_old.g_step[stage - 1].g_rotate.y_held,
                                  z: u_old.g_step[stage - 1].z_held};
    end else if (stage == ITERATIONS - 1) begin : g_sign
      assign old_stage[stage] = '{last_negative: u_old.y_last_negative, x: '0, y: '0,
                                  z: u_old.g_step[stage - 1].z_held};
    end else begin : g_angle
      assign old_stage[stage] = '{last_negative: 1'b0, x: '0, y: '0,
                                  z: u_old.g_step[stage - 1].z_held};
    end
  end

  // NEW STAGES
  // Stage s holds x and y after iteration 2s - 1 and feeds iteration 2s,
  // whose result has no register. Its angle after iteration 2s - 1 is the
  // next stage's first angle sum, since the unit holds the angle one
  // iteration behind x and y.
  cordic_entry new_held [0:LAST-1];
  cordic_entry new_fed  [0:LAST-2];

  assign new_held[0] = '{ctx: u_new.ctx[0],
                         state: '{last_negative: 1'b0, x: {1'b0, u_new.fold_x, 2'b00},
                                  y: {u_new.fold_y, 2'b00}, z: {u_new.fold_half_turn, 19'd0}}};

  for (genvar stage = 1; stage < LAST; stage++) begin : g_new
    if (stage < LAST - 1) begin : g_rotate
      assign new_held[stage] = '{ctx: u_new.ctx[stage],
                                 state: '{last_negative: 1'b0,
                                          x: u_new.g_step[2 * stage - 1].g_rotate.g_held.x_held,
                                          y: u_new.g_step[2 * stage - 1].g_rotate.g_held.y_held,
                                          z: u_new.g_step[2 * stage - 1].z_next}};
    end else begin : g_angle
      assign new_held[stage] = '{ctx: u_new.ctx[stage],
                                 state: '{last_negative: 1'b0, x: '0, y: '0,
                                          z: u_new.g_step[2 * stage - 1].z_next}};
    end
  end

  for (genvar stage = 0; stage < LAST - 1; stage++) begin : g_fed
    if (stage < LAST - 2) begin : g_rotate
      assign new_fed[stage] = '{ctx: u_new.ctx[stage],
                                state: '{last_negative: 1'b0,
                                         x: u_new.g_step[2 * stage].g_rotate.x_next[18:0],
                                         y: u_new.g_step[2 * stage].g_rotate.y_next[18:0],
                                         z: u_new.g_step[2 * stage].z_next}};
    end else begin : g_sign
      assign new_fed[stage] = '{ctx: u_new.ctx[stage],
                                state: '{last_negative: u_new.y_last_negative, x: '0, y: '0,
                                         z: u_new.g_step[2 * stage].z_next}};
    end
  end

  // HISTORY AND LEMMAS
  // A sample in stage j of the old unit was in stage s of the new unit j - s
  // cycles earlier. The history keeps what new stage s held and fed from
  // then on, until the old unit reaches the same iteration. Each entry is
  // one model iteration past an older entry, or equal to the old stage once
  // the old unit has caught up, so that every lemma spans one iteration.
  // With chains of several iterations in one lemma the induction did not
  // finish in 20 minutes.
  logic [LAST-1:0] held_ok;
  logic [LAST-2:0] fed_ok;

  for (genvar stage = 0; stage < LAST; stage++) begin : g_history
    cordic_entry held [0:stage];
    logic [stage:0] held_match;

    assign held[0] = new_held[stage];

    always_ff @(posedge clk) begin
      for (int delay = 1; delay <= stage; delay++) begin
        held[delay] <= held[delay - 1];
      end
    end

    for (genvar delay = 0; delay <= stage; delay++) begin : g_held
      cordic_state expected;

      if (delay == stage) begin : g_caught_up
        assign expected = old_stage[2 * stage];
      end else begin : g_link
        assign expected = iterate(g_history[stage - 1].g_fed.fed[delay + 1].state, 2 * stage - 1);
      end

      assign held_match[delay] = !u_old.valid[stage + delay]
          || (held[delay].ctx == u_old.ctx[stage + delay] && held[delay].state == expected);
    end

    assign held_ok[stage] = &held_match;

    if (stage < LAST - 1) begin : g_fed
      cordic_entry fed [1:stage + 1];
      logic [stage+1:1] fed_match;

      always_ff @(posedge clk) begin
        fed[1] <= new_fed[stage];
        for (int delay = 2; delay <= stage + 1; delay++) begin
          fed[delay] <= fed[delay - 1];
        end
      end

      for (genvar delay = 1; delay <= stage + 1; delay++) begin : g_fed
        cordic_state expected;

        if (delay == stage + 1) begin : g_caught_up
          assign expected = old_stage[2 * stage + 1];
        end else begin : g_link
          assign expected = iterate(held[delay].state, 2 * stage);
        end

        assign fed_match[delay] = !u_old.valid[stage + delay]
            || (fed[delay].ctx == u_old.ctx[stage + delay] && fed[delay].state == expected);
      end

      assign fed_ok[stage] = &fed_match;
    end
  end

  // The phase is the rounded angle of new stage 9 a cycle before
  logic [LAG:0] phase_match;

  assign phase_match[0] = !u_old.valid[LAST]
      || (new_out_ctx == u_old.ctx[LAST]
          && new_out_phase == rounded(g_history[LAST - 1].held[1].state.z));

  for (genvar delay = 1; delay < LAG; delay++) begin : g_phase
    assign phase_match[delay] = !u_old.valid[LAST + delay]
        || (late_ctx[delay] == u_old.ctx[LAST + delay]
            && late_phase[delay] == rounded(g_history[LAST - 1].held[delay + 1].state.z));
  end

  assign phase_match[LAG] = !old_out_valid
      || (late_ctx[LAG] == old_out_ctx && late_phase[LAG] == old_out_phase);

  // Both valid chains shift the same input
  logic same_valid;

  assign same_valid = u_new.valid == u_old.valid[LAST:0]
      && late_valid == u_old.valid[ITERATIONS+1:LAST+1];

  // START
  // The checks start at the first reset. Before it the valid bits of both
  // units and of the delay line hold power-up values that need not agree,
  // and the block takes no sample before its reset.
  logic checks_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end else begin
      checks_on <= checks_on;
    end
  end

  // CHECKS
  // The old idle is high when the new idle is high and no result has left
  // the new unit in the last nine cycles. The new idle therefore rises up
  // to nine cycles before the old one and never after it, so the drain
  // before a clear waits no longer than with the old unit.
  always_comb begin
    if (checks_on) begin
      // Outputs, the new ones nine cycles late
      assert (old_out_valid == late_valid[LAG]);
      if (old_out_valid) begin
        assert (old_out_ctx == late_ctx[LAG]);
        assert (old_out_phase == late_phase[LAG]);
      end
      assert (old_idle == (new_idle && !(|late_valid)));
      assert (!old_idle || new_idle);
      // Lemmas
      assert (same_valid);
      for (int stage = 0; stage < LAST; stage++) begin
        assert (held_ok[stage]);
      end
      for (int stage = 0; stage < LAST - 1; stage++) begin
        assert (fed_ok[stage]);
      end
      for (int delay = 0; delay <= LAG; delay++) begin
        assert (phase_match[delay]);
      end
    end
  end

  // REACH
  // The proof is not vacuous: a nonzero phase leaves both units, and the new
  // idle rises while the old one is still low.
  always_comb begin
    if (checks_on && rst_n) begin
      cover (old_out_valid && old_out_phase != 16'd0);
      cover (new_idle && !old_idle);
    end
  end

endmodule
