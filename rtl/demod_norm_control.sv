// Sample pipeline, bypass selects and gain target shared by the three normalizer slices.
module demod_norm_control #(
    parameter int CTX_W = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             in_valid,
    input  logic [7:0]       in_sensor,
    input  logic [15:0]      in_dither,
    input  logic [CTX_W-1:0] in_ctx,
    input  logic [3:0]       cfg_offset_shift,
    input  logic [3:0]       cfg_gain_shift,
    input  logic             clear_active,

    output logic             select_memory,
    output logic             select_update,
    output logic             select_held_1,
    output logic             select_held_2,
    output logic [15:0]      offset_dither,    // r_o, in cycle 2
    output logic [3:0]       offset_shift,     // shift of r_o's mask, in cycle 3
    output logic [15:0]      gain_target,      // A_REF + r_g, in cycle 7
    output logic [3:0]       gain_shift,       // shift of r_g's mask, in cycle 7
    output logic             update_valid,
    output logic [7:0]       update_sensor,

    output logic             out_valid,
    output logic [7:0]       out_sensor,
    output logic [CTX_W-1:0] out_ctx,
    output logic             idle
);

    localparam logic [15:0] A_REF = 16'd12288;

    // SAMPLE PIPELINE
    logic [7:1]       valid;
    logic [7:0]       sensor [1:7];
    logic [CTX_W-1:0] ctx    [1:7];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[6:1], in_valid};
        end
    end

    always_ff @(posedge clk) begin
        sensor[1] <= in_sensor;
        ctx[1]    <= in_ctx;
        for (int stage = 2; stage <= 7; stage++) begin
            sensor[stage] <= sensor[stage - 1];
            ctx[stage]    <= ctx[stage - 1];
        end
    end

    assign out_valid  = valid[7];
    assign out_sensor = sensor[7];
    assign out_ctx    = ctx[7];

    // The registers that carry the shifts run on the shift gate's clock
    // (SHIFT GATE below).
    logic shift_clk;

    // OFFSET DITHER
    // Each slice adds r_o to its sample on the way into cycle 3 and shifts
    // the sum in cycle 4. The shift travels with the sample from the cycle
    // that masks r_o, so a new image never gives one sample two values.
    logic [15:0] offset_dither_1;
    logic [3:0]  offset_shift_1;
    logic [3:0]  offset_shift_2;

    always_ff @(posedge clk) begin
        offset_dither_1 <= in_dither & ~(16'hFFFF << cfg_offset_shift);
        offset_dither   <= offset_dither_1;
    end

    always_ff @(posedge shift_clk) begin
        offset_shift_1  <= cfg_offset_shift;
        offset_shift_2  <= offset_shift_1;
        offset_shift    <= offset_shift_2;
    end

    // GAIN TARGET
    // A copy of the input stage's dither generator trails it by five cycles.
    // It steps as a sample leaves cycle 5, so in cycle 6 its word is the
    // dither that the sample took in cycle 1, and the target is formed from it
    // there. Both copies leave the core reset at LFSR_SEED, and only samples
    // step them, so they stay in step without a delay line.
    localparam logic [15:0] LFSR_SEED = 16'hACE1;

    logic [15:0] trail_lfsr;
    logic        trail_dropped;
    logic [15:0] trail_dither;
    logic [3:0]  gain_shift_stage [1:5];  // cfg_gain_shift of cycles 1 to 5
    logic [15:0] dither_reversed;
    logic [15:0] gain_dither;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trail_lfsr    <= LFSR_SEED;
            trail_dropped <= 1'b0;
        end else if (valid[4]) begin
            trail_lfsr    <= {trail_lfsr[14:0], trail_lfsr[15] ^ trail_lfsr[14] ^ trail_lfsr[12] ^ trail_lfsr[3]};
            trail_dropped <= trail_lfsr[15];
        end
    end

    assign trail_dither = {trail_dropped, trail_lfsr[15:1]};

    // The mask and the gain step's shift both take the value of cycle 1,
    // because a configuration image can change it while samples are in
    // flight.
    always_ff @(posedge shift_clk) begin
        gain_shift_stage[1] <= cfg_gain_shift;
        for (int stage = 2; stage <= 5; stage++) begin
            gain_shift_stage[stage] <= gain_shift_stage[stage - 1];
        end
    end

    always_comb begin
        for (int position = 0; position < 16; position++) begin
            dither_reversed[position] = trail_dither[15 - position];
        end
    end

    assign gain_dither = dither_reversed & ~(16'hFFFF << gain_shift_stage[5]);

    always_ff @(posedge clk) begin
        gain_target <= A_REF + gain_dither;
    end

    always_ff @(posedge shift_clk) begin
        gain_shift  <= gain_shift_stage[5];
    end

    // SHIFT GATE
    // OFFSET_SHIFT and GAIN_SHIFT change only when an image arrives, so the
    // 36 registers that carry them with the samples take a clock only while
    // one of them differs from its input. While the gate is closed each one
    // already holds its input, so the gate changes no value. It is also open
    // in reset, so that simulation starts them from the reset values.
    logic shifts_moving;

    always_comb begin
        shifts_moving = !rst_n
            || offset_shift_1 != cfg_offset_shift || offset_shift_2 != offset_shift_1
            || offset_shift != offset_shift_2
            || gain_shift_stage[1] != cfg_gain_shift || gain_shift != gain_shift_stage[5];
        for (int stage = 2; stage <= 5; stage++) begin
            shifts_moving = shifts_moving || gain_shift_stage[stage] != gain_shift_stage[stage - 1];
        end
    end

    demod_clock_gate u_shift_gate (
        .clk_in      (clk),
        .enable      (shifts_moving),
        .test_enable (scan_en),
        .clk_out     (shift_clk)
    );

    // BYPASS SELECTS
    // The update register and its two copies in each slice hold the updates
    // of the samples 6, 7 and 8 cycles ahead of the one in cycle 3. Their
    // tags are compared a cycle early, so the bypass itself is one AND-OR
    // level.
    logic       held_valid;
    logic [7:0] held_sensor;
    logic       match_next;
    logic       match_update;
    logic       match_held;

    assign match_next   = valid[7] && (sensor[7] == sensor[1]);
    assign match_update = update_valid && (update_sensor == sensor[1]);
    assign match_held   = held_valid && (held_sensor == sensor[1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_memory <= 1'b0;
            select_update <= 1'b0;
            select_held_1 <= 1'b0;
            select_held_2 <= 1'b0;
        end else begin
            select_memory <= !(match_next || match_update || match_held);
            select_update <= match_next;
            select_held_1 <= match_update && !match_next;
            select_held_2 <= match_held && !match_update && !match_next;
        end
    end

    // UPDATE TAGS
    always_ff @(posedge clk) begin
        update_sensor <= sensor[7];
        held_sensor   <= update_sensor;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid <= 1'b0;
            held_valid   <= 1'b0;
        end else begin
            update_valid <= valid[7];
            held_valid   <= update_valid;
        end
    end

    assign idle = !(in_valid || (|valid) || update_valid || held_valid);

    // CHECKS
    // The checks start at the first reset, because until then every register
    // holds its power-up value. Synthesis leaves them out.
`ifndef SYNTHESIS
    logic checks_on = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            checks_on <= 1'b1;
        end
    end

    // The held entries reach back eight cycles, which covers a sensor seen
    // again after six cycles or more.
    always_ff @(posedge clk) begin
        if (checks_on && in_valid) begin
            for (int stage = 1; stage <= 5; stage++) begin
                assert (!(valid[stage] && (sensor[stage] == in_sensor)));
            end
        end
    end

    // A clear never meets a pending update.
    always_ff @(posedge clk) begin
        if (checks_on && clear_active) begin
            assert (!update_valid);
        end
    end
`endif

endmodule
