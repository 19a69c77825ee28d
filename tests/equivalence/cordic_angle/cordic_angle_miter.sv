// Equivalence of the CORDIC unit with the unit of release 4.1.
module cordic_angle_miter (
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
  localparam int STAGES     = (ITERATIONS + 1) / 2;
  localparam int LAST       = STAGES + 1;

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

  // SHARED CONTROL
  // Valid bits, clock gate latches and context flops are the same logic in
  // both units.
  logic [LAST:0] gates_match;
  logic [LAST:0] ctx_match;

  for (genvar stage = 0; stage <= LAST; stage++) begin : g_control
    assign gates_match[stage] = u_new.g_gate[stage].u_gate.u_cell.enable_latched
        == u_old.g_gate[stage].u_gate.u_cell.enable_latched;
    assign ctx_match[stage] = u_new.ctx[stage] == u_old.ctx[stage];
  end

  logic control_match;

  assign control_match = u_new.valid == u_old.valid && &gates_match && &ctx_match;

  // ROTATION
  // Stage 0 holds the fold, and stage s + 1 holds x and y after iteration
  // 2s + 1 in both units.
  logic fold_match;

  assign fold_match = !u_old.valid[0]
      || (u_new.fold_x == u_old.fold_x && u_new.fold_y == u_old.fold_y
          && u_new.fold_half_turn == u_old.fold_half_turn);

  logic [STAGES-1:1] rotation_match;

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_rotation
    assign rotation_match[stage] = !u_old.valid[stage]
        || (u_new.g_step[2 * stage - 1].g_rotate.g_held.x_held == u_old.g_step[2 * stage - 1].g_rotate.g_held.x_held
            && u_new.g_step[2 * stage - 1].g_rotate.g_held.y_held == u_old.g_step[2 * stage - 1].g_rotate.g_held.y_held);
  end

  // ANGLE
  // The old stage s + 1 holds the angle after iteration 2s + 1. The new one
  // holds it after iteration 2s and the direction of iteration 2s + 1, which
  // take it to the old angle in one step.
  logic [STAGES:1] angle_match;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_angle
    localparam int STEP = 2 * stage - 1;

    logic [19:0] angle_before;
    logic        negative;
    logic [19:0] angle_after;

    assign angle_before = u_new.g_step[STEP - 1].g_angle_held.z_held;
    assign negative     = u_new.g_step[STEP].g_direction_held.negative_held;
    assign angle_after  = negative ? angle_before - u_old.angle_step(STEP) : angle_before + u_old.angle_step(STEP);

    assign angle_match[stage] = !u_old.valid[stage]
        || angle_after == u_old.g_step[STEP].g_angle_held.z_held;
  end

  // POWER-UP
  // The context flops have no reset, so out_ctx can match in every cycle only
  // if both units start with the same values in their shared control. The
  // angle, direction and data flops start free.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (control_match);
    end
  end

  // FUNCTIONAL MODE
  always_comb begin
    assume (!scan_en);
  end

  // START
  // Data checks start at the first reset, which clears every valid bit.
  logic checks_on = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end else begin
      checks_on <= checks_on;
    end
  end

  // CHECKS
  always_comb begin
    // Outputs
    assert (new_out_valid == old_out_valid);
    assert (new_out_ctx == old_out_ctx);
    assert (new_idle == old_idle);
    if (checks_on && old_out_valid) begin
      assert (new_out_phase == old_out_phase);
    end
    // Lemmas
    assert (control_match);
    if (checks_on) begin
      assert (fold_match);
      for (int stage = 1; stage < STAGES; stage++) begin
        assert (rotation_match[stage]);
      end
      for (int stage = 1; stage <= STAGES; stage++) begin
        assert (angle_match[stage]);
      end
    end
  end

  // REACH
  // A phase other than zero leaves both units after a reset.
  always_comb begin
    if (checks_on && rst_n) begin
      cover (old_out_valid && old_out_phase != 16'd0);
    end
  end

endmodule
