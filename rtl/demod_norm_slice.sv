// Normalizer slice with the offset and gain trackers of one coupler output.
module demod_norm_slice #(
    parameter int CTX_W = 1
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             in_valid,
    input  logic [7:0]       in_sensor,
    input  logic [15:0]      in_x,
    input  logic [15:0]      in_dither,
    input  logic [CTX_W-1:0] in_ctx,

    input  logic [3:0]       cfg_offset_shift,
    input  logic [3:0]       cfg_gain_shift,
    input  logic             cfg_offset_en,
    input  logic             cfg_gain_en,

    input  logic             clear_active,
    input  logic [7:0]       clear_addr,
    input  logic [31:0]      clear_word,

    output logic             mem_rd_en,
    output logic [7:0]       mem_rd_addr,
    input  logic [31:0]      mem_rd_data,
    output logic             mem_wr_en,
    output logic [7:0]       mem_wr_addr,
    output logic [31:0]      mem_wr_data,

    output logic             out_valid,
    output logic [15:0]      out_n,
    output logic             out_sat,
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

    assign out_valid = valid[7];
    assign out_ctx   = ctx[7];

    // DITHER TERMS
    logic [15:0] dither_reversed;
    logic [15:0] offset_dither;
    logic [15:0] gain_dither;

    always_comb begin
        for (int position = 0; position < 16; position++) begin
            dither_reversed[position] = in_dither[15 - position];
        end
    end

    assign offset_dither = in_dither & ~(16'hFFFF << cfg_offset_shift);
    assign gain_dither   = dither_reversed & ~(16'hFFFF << cfg_gain_shift);

    // CYCLE 1: READ, DITHER ADDS
    logic [15:0] x_1;
    logic [15:0] x_2;
    logic [15:0] x_3;
    logic [16:0] x_dithered_1;             // x + r_o
    logic [16:0] x_dithered_2;
    logic [16:0] x_dithered_3;
    logic [15:0] gain_target [1:6];        // A_REF + r_g

    assign mem_rd_en   = in_valid;
    assign mem_rd_addr = in_sensor;

    always_ff @(posedge clk) begin
        x_1            <= in_x;
        x_dithered_1   <= {1'b0, in_x} + {1'b0, offset_dither};
        gain_target[1] <= A_REF + gain_dither;
        x_2            <= x_1;
        x_dithered_2   <= x_dithered_1;
        x_3            <= x_2;
        x_dithered_3   <= x_dithered_2;
        for (int stage = 2; stage <= 6; stage++) begin
            gain_target[stage] <= gain_target[stage - 1];
        end
    end

    // CYCLE 2: CAPTURE, BYPASS COMPARE
    // The macro's read data leaves about 1.3 ns at the slow corner, so it goes
    // into this register with no logic in front of it.
    logic [31:0] mem_data;

    always_ff @(posedge clk) begin
        mem_data <= mem_rd_data;
    end

    // HELD UPDATES
    // The update register and its two copies hold the updates of the samples
    // 6, 7 and 8 cycles ahead of the one in cycle 3. Their tags are compared a
    // cycle early, so the bypass itself is one AND-OR level.
    logic        update_valid;
    logic [7:0]  update_sensor;
    logic [15:0] trk_update_offset;
    logic [15:0] trk_update_gain;
    logic        held_valid;
    logic [7:0]  held_sensor;
    logic [31:0] trk_held_1;
    logic [31:0] trk_held_2;

    logic match_next;
    logic match_update;
    logic match_held;
    logic select_memory;
    logic select_update;
    logic select_held_1;
    logic select_held_2;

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

    // CYCLE 3: BYPASS, OPERAND REGISTER
    logic [15:0] trk_offset_3;
    logic [15:0] trk_gain_3;

    always_ff @(posedge clk) begin
        {trk_gain_3, trk_offset_3} <= ({32{select_memory}} & mem_data)
                                    | ({32{select_update}} & {trk_update_gain, trk_update_offset})
                                    | ({32{select_held_1}} & trk_held_1)
                                    | ({32{select_held_2}} & trk_held_2);
    end

    // CYCLE 4: SUBTRACT OFFSET, OFFSET STEP
    // The shift follows the subtract here rather than leading the add in
    // cycle 5, so its selects, which come from the configuration registers,
    // are not at the front of a loop cycle.
    logic signed [17:0] offset_diff;       // (x + r_o) - o

    assign offset_diff = $signed({1'b0, x_dithered_3}) - $signed({2'b00, trk_offset_3});

    logic signed [16:0] trk_diff_4;        // d = x - o
    logic [16:0]        trk_offset_step_4; // ((x + r_o) - o) >>> offset_shift, modulo 2^17
    logic [15:0]        trk_offset_4;
    logic [15:0]        trk_gain_4;

    always_ff @(posedge clk) begin
        trk_diff_4        <= {1'b0, x_3} - {1'b0, trk_offset_3};
        trk_offset_step_4 <= cfg_offset_en ? 17'(offset_diff >>> cfg_offset_shift) : 17'd0;
        trk_offset_4      <= trk_offset_3;
        trk_gain_4        <= trk_gain_3;
    end

    // CYCLE 5: OFFSET UPDATE, PARTIAL PRODUCTS
    // The offset sum can't go negative because (x + r_o) - o >= -o. It passes
    // 65535 only when OFFSET_SHIFT changes while the sample is between cycles
    // 1 and 4.
    logic [16:0]        offset_sum;
    logic signed [24:0] product_low;
    logic signed [24:0] product_high;

    assign offset_sum   = {1'b0, trk_offset_4} + trk_offset_step_4;
    assign product_low  = trk_diff_4 * $signed({1'b0, trk_gain_4[7:0]}) + 25'sd2048;
    assign product_high = trk_diff_4 * $signed({1'b0, trk_gain_4[15:8]});

    logic [15:0]        trk_offset_5;
    logic signed [24:0] trk_product_low_5;
    logic signed [24:0] trk_product_high_5;
    logic [15:0]        trk_gain_5;

    always_ff @(posedge clk) begin
        trk_offset_5       <= offset_sum[16] ? 16'hFFFF : offset_sum[15:0];
        trk_product_low_5  <= product_low;
        trk_product_high_5 <= product_high;
        trk_gain_5         <= trk_gain_4;
    end

    // CYCLE 6: PRODUCT
    // |d * g| < 2^32, so the product and its rounded value fit 33 and 21 bits.
    logic signed [32:0] product;

    assign product = $signed({trk_product_high_5, 8'd0}) + 33'(trk_product_low_5);

    logic signed [20:0] trk_scaled_6;      // (d * g + 2048) >>> 12
    logic [15:0]        trk_offset_6;
    logic [15:0]        trk_gain_6;

    always_ff @(posedge clk) begin
        trk_scaled_6 <= 21'(product >>> 12);
        trk_offset_6 <= trk_offset_5;
        trk_gain_6   <= trk_gain_5;
    end

    // CYCLE 7: SATURATE, GAIN ERROR, GAIN STEP
    logic               positive_overflow;
    logic               negative_overflow;
    logic [15:0]        normalized;
    logic signed [16:0] target;
    logic signed [16:0] gain_error;        // A_REF + r_g - |n|

    assign positive_overflow = !trk_scaled_6[20] && (trk_scaled_6[19:15] != 5'b00000);
    assign negative_overflow = trk_scaled_6[20] && (trk_scaled_6[19:15] != 5'b11111);
    assign target            = $signed({1'b0, gain_target[6]});

    always_comb begin
        if (positive_overflow) begin
            normalized = 16'h7FFF;
            gain_error = target - 17'sd32767;
        end else if (negative_overflow) begin
            normalized = 16'h8000;
            gain_error = target - 17'sd32768;
        end else if (trk_scaled_6[20]) begin
            normalized = trk_scaled_6[15:0];
            gain_error = target + $signed(trk_scaled_6[15:0]);
        end else begin
            normalized = trk_scaled_6[15:0];
            gain_error = target - $signed(trk_scaled_6[15:0]);
        end
    end

    logic signed [16:0] trk_gain_step_7;   // gain_error >>> gain_shift
    logic [15:0]        trk_offset_7;
    logic [15:0]        trk_gain_7;

    always_ff @(posedge clk) begin
        out_n           <= normalized;
        out_sat         <= positive_overflow || negative_overflow;
        trk_gain_step_7 <= cfg_gain_en ? gain_error >>> cfg_gain_shift : 17'sd0;
        trk_offset_7    <= trk_offset_6;
        trk_gain_7      <= trk_gain_6;
    end

    // CYCLE 8: GAIN UPDATE
    logic signed [17:0] gain_sum;

    assign gain_sum = $signed({2'b00, trk_gain_7}) + trk_gain_step_7;

    always_ff @(posedge clk) begin
        trk_update_gain   <= gain_sum[17] ? 16'h0000 : (gain_sum[16] ? 16'hFFFF : gain_sum[15:0]);
        trk_update_offset <= trk_offset_7;
        update_sensor     <= sensor[7];
        trk_held_1        <= {trk_update_gain, trk_update_offset};
        held_sensor       <= update_sensor;
        trk_held_2        <= trk_held_1;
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

    // CYCLE 9: WRITE BACK
    // A clear owns the write port. It starts only once idle is high, when no
    // update is pending and every held entry has gone.
    assign mem_wr_en   = clear_active || update_valid;
    assign mem_wr_addr = clear_active ? clear_addr : update_sensor;
    assign mem_wr_data = clear_active ? clear_word : {trk_update_gain, trk_update_offset};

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
