// Pipelined vectoring CORDIC giving the phase of an I/Q pair.
module demod_cordic #(
    parameter int ITERATIONS = 16,
    parameter int CTX_W      = 10
) (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,

    input  logic               in_valid,
    input  logic [CTX_W-1:0]   in_ctx,
    input  logic signed [16:0] in_i,
    input  logic signed [16:0] in_q,

    output logic               out_valid,
    output logic [CTX_W-1:0]   out_ctx,
    output logic [15:0]        out_phase,
    output logic               idle
);

    // The angle keeps four guard bits below the 16-bit phase, so that every
    // step up to iteration 18 is nonzero.
    function automatic logic [19:0] angle_step(input int iteration);
        case (iteration)
            0:       angle_step = 20'd131072;
            1:       angle_step = 20'd77376;
            2:       angle_step = 20'd40884;
            3:       angle_step = 20'd20753;
            4:       angle_step = 20'd10417;
            5:       angle_step = 20'd5213;
            6:       angle_step = 20'd2607;
            7:       angle_step = 20'd1304;
            8:       angle_step = 20'd652;
            9:       angle_step = 20'd326;
            10:      angle_step = 20'd163;
            11:      angle_step = 20'd81;
            12:      angle_step = 20'd41;
            13:      angle_step = 20'd20;
            14:      angle_step = 20'd10;
            15:      angle_step = 20'd5;
            16:      angle_step = 20'd3;
            17:      angle_step = 20'd1;
            default: angle_step = 20'd1;
        endcase
    endfunction

    // STAGE VALIDS AND CLOCKS
    // Stage 0 is the quadrant fold, stage s + 1 holds x and y after
    // iterations 2s and 2s + 1, and the last stage rounds the angle. The
    // angle runs one iteration behind x and y (see ITERATIONS).
    localparam int STAGES = (ITERATIONS + 1) / 2;
    localparam int LAST   = STAGES + 1;

    logic [LAST:0] valid;
    logic [LAST:0] stage_enable;
    logic [LAST:0] stage_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[LAST-1:0], in_valid};
        end
    end

    assign stage_enable = {valid[LAST-1:0], in_valid};

    for (genvar stage = 0; stage <= LAST; stage++) begin : g_gate
        demod_clock_gate u_gate (
            .clk_in      (clk),
            .enable      (stage_enable[stage]),
            .test_enable (scan_en),
            .clk_out     (stage_clock[stage])
        );
    end

    assign out_valid = valid[LAST];
    assign idle      = !(|valid);

    // CONTEXT
    wire [CTX_W-1:0] ctx [0:LAST];

    for (genvar stage = 0; stage <= LAST; stage++) begin : g_ctx
        logic [CTX_W-1:0] held;

        if (stage == 0) begin : g_first
            always_ff @(posedge stage_clock[0]) begin
                held <= in_ctx;
            end
        end else begin : g_next
            always_ff @(posedge stage_clock[stage]) begin
                held <= ctx[stage - 1];
            end
        end

        assign ctx[stage] = held;
    end

    assign out_ctx = ctx[LAST];

    // QUADRANT FOLD
    // x = |4I| and y = +-4Q are kept without their two zero bits. The
    // combiner's outputs stay within |I| <= 43,690 and |Q| <= 37,837, so 16
    // bits hold |I| and 17 signed bits hold Q.
    logic [15:0]        fold_x;
    logic signed [16:0] fold_y;
    logic               fold_half_turn;

    always_ff @(posedge stage_clock[0]) begin
        fold_x         <= in_i[16] ? 16'(-in_i) : 16'(in_i);
        fold_y         <= in_i[16] ? -17'(in_q) : 17'(in_q);
        fold_half_turn <= in_i[16];
    end

    // ITERATIONS
    // x[k], y[k] and z[k] enter iteration k. Each iteration's x and y are cut
    // to the registers' widths, 19 bits for x without sign and 19 signed bits
    // for y, whether a register follows it or not, since x never leaves 0 to
    // 287,794 and y never leaves +-174,760 for any input in range. x and y of
    // the last iteration are not used, and of the one before only the sign
    // of y, taken from the full sum.
    //
    // Every angle step is steered by a register, to keep the angle adders
    // from following the late sign of a ripple sum. Stage s + 1 holds the
    // angle after iteration 2s only, and a flop holds the direction of
    // iteration 2s + 1. The next stage applies that step and then step
    // 2s + 2, whose direction is the sign of its own y register. With an
    // even ITERATIONS the rounding stage applies the last step.
    wire signed [19:0] x [0:ITERATIONS-2];
    wire signed [19:0] y [0:ITERATIONS-2];
    wire [19:0]        z [0:ITERATIONS];
    logic              y_last_negative;

    assign x[0] = $signed({2'b00, fold_x, 2'b00});
    assign y[0] = $signed({fold_y[16], fold_y, 2'b00});
    assign z[0] = {fold_half_turn, 19'd0};

    // A step with its sign, so that two steps of one stage fold into one
    // constant added to the angle.
    function automatic logic [19:0] signed_step(input int iteration, input logic negative);
        signed_step = negative ? -angle_step(iteration) : angle_step(iteration);
    endfunction

    logic [ITERATIONS-1:0] direction;

    for (genvar step = 0; step < ITERATIONS; step++) begin : g_step
        localparam bit HELD = step % 2 == 1;

        logic        negative;
        logic        angle_negative;
        logic [19:0] z_next;

        if (step < ITERATIONS - 1) begin : g_sign
            assign negative = y[step][19];
        end else begin : g_sign_last
            assign negative = y_last_negative;
        end

        // Direction of the angle step
        if (HELD) begin : g_direction_held
            logic negative_held;

            always_ff @(posedge stage_clock[step / 2 + 1]) begin
                negative_held <= negative;
            end

            assign angle_negative = negative_held;
        end else begin : g_direction
            assign angle_negative = negative;
        end

        assign direction[step] = angle_negative;

        if (HELD || step == 0) begin : g_angle_step
            assign z_next = z[step] + signed_step(step, angle_negative);
        end else begin : g_angle_pair
            assign z_next = z[step - 1] + (signed_step(step - 1, direction[step - 1]) + signed_step(step, angle_negative));
        end

        if (!HELD) begin : g_angle_held
            logic [19:0] z_held;

            always_ff @(posedge stage_clock[step / 2 + 1]) begin
                z_held <= z_next;
            end

            assign z[step + 1] = z_held;
        end else begin : g_angle
            assign z[step + 1] = z_next;
        end

        if (step < ITERATIONS - 2) begin : g_rotate
            logic signed [19:0] x_next;
            logic signed [19:0] y_next;

            assign x_next = negative ? x[step] - (y[step] >>> step) : x[step] + (y[step] >>> step);
            assign y_next = negative ? y[step] + (x[step] >>> step) : y[step] - (x[step] >>> step);

            if (HELD) begin : g_held
                logic [18:0]        x_held;
                logic signed [18:0] y_held;

                always_ff @(posedge stage_clock[step / 2 + 1]) begin
                    x_held <= x_next[18:0];
                    y_held <= y_next[18:0];
                end

                assign x[step + 1] = $signed({1'b0, x_held});
                assign y[step + 1] = 20'(y_held);
            end else begin : g_through
                assign x[step + 1] = $signed({1'b0, x_next[18:0]});
                assign y[step + 1] = 20'($signed(y_next[18:0]));
            end
        end else if (step == ITERATIONS - 2) begin : g_rotate_last
            logic signed [19:0] y_next;

            assign y_next = negative ? y[step] + (x[step] >>> step) : y[step] - (x[step] >>> step);

            if (HELD) begin : g_sign_held
                always_ff @(posedge stage_clock[step / 2 + 1]) begin
                    y_last_negative <= y_next < 0;
                end
            end else begin : g_sign_through
                assign y_last_negative = y_next < 0;
            end
        end
    end

    // ROUNDING
    always_ff @(posedge stage_clock[LAST]) begin
        out_phase <= 16'((z[ITERATIONS - 1] + (signed_step(ITERATIONS - 1, direction[ITERATIONS - 1]) + 20'd8)) >> 4);
    end

endmodule
