// Normalizer slice with the offset and gain trackers of one coupler output.
module demod_norm_slice (
    input  logic             clk,

    input  logic             in_valid,
    input  logic [7:0]       in_sensor,
    input  logic [15:0]      in_x,

    input  logic             cfg_offset_en,
    input  logic             cfg_gain_en,

    input  logic             select_memory,
    input  logic             select_update,
    input  logic             select_held_1,
    input  logic             select_held_2,
    input  logic [15:0]      offset_dither,
    input  logic [3:0]       offset_shift,
    input  logic [15:0]      gain_target,
    input  logic [3:0]       gain_shift,
    input  logic             update_valid,
    input  logic [7:0]       update_sensor,

    input  logic             clear_active,
    input  logic [7:0]       clear_addr,
    input  logic [31:0]      clear_word,

    output logic             mem_rd_en,
    output logic [7:0]       mem_rd_addr,
    input  logic [31:0]      mem_rd_data,
    output logic             mem_wr_en,
    output logic [7:0]       mem_wr_addr,
    output logic [31:0]      mem_wr_data,

    output logic [15:0]      out_n,
    output logic             out_sat
);

    // CYCLE 1: READ
    // The dither terms come from the shared control, r_o for the add on the
    // way into cycle 3 and A_REF + r_g for cycle 7, each with the shift that
    // masked it.
    logic [15:0] x_1;
    logic [15:0] x_2;
    logic [15:0] x_3;
    logic [16:0] x_dithered_3;             // x + r_o

    assign mem_rd_en   = in_valid;
    assign mem_rd_addr = in_sensor;

    always_ff @(posedge clk) begin
        x_1          <= in_x;
        x_2          <= x_1;
        x_3          <= x_2;
        x_dithered_3 <= {1'b0, x_2} + {1'b0, offset_dither};
    end

    // CYCLE 2: CAPTURE
    // The macro's read data leaves about 1.3 ns at the slow corner, so it goes
    // into this register with no logic in front of it.
    logic [31:0] mem_data;

    always_ff @(posedge clk) begin
        mem_data <= mem_rd_data;
    end

    // HELD UPDATES
    // The update register and its two copies hold the updates of the samples
    // 6, 7 and 8 cycles ahead of the one in cycle 3, and the shared control
    // selects among them and the memory.
    logic [15:0] trk_update_offset;
    logic [15:0] trk_update_gain;
    logic [31:0] trk_held_1;
    logic [31:0] trk_held_2;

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
    // cycle 5, so its selects, which come from registers, are not at the
    // front of a loop cycle.
    logic signed [17:0] offset_diff;       // (x + r_o) - o

    assign offset_diff = $signed({1'b0, x_dithered_3}) - $signed({2'b00, trk_offset_3});

    logic signed [16:0] trk_diff_4;        // d = x - o
    logic [16:0]        trk_offset_step_4; // ((x + r_o) - o) >>> offset_shift, modulo 2^17
    logic [15:0]        trk_offset_4;
    logic [15:0]        trk_gain_4;

    always_ff @(posedge clk) begin
        trk_diff_4        <= {1'b0, x_3} - {1'b0, trk_offset_3};
        trk_offset_step_4 <= cfg_offset_en ? 17'(offset_diff >>> offset_shift) : 17'd0;
        trk_offset_4      <= trk_offset_3;
        trk_gain_4        <= trk_gain_3;
    end

    // CYCLE 5: OFFSET UPDATE, PARTIAL PRODUCTS
    // The offset sum stays within 0 to 65535, because (x + r_o) - o >= -o and
    // r_o < 2^offset_shift, so the clamp below is only a guard.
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
    assign target            = $signed({1'b0, gain_target});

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
        trk_gain_step_7 <= cfg_gain_en ? gain_error >>> gain_shift : 17'sd0;
        trk_offset_7    <= trk_offset_6;
        trk_gain_7      <= trk_gain_6;
    end

    // CYCLE 8: GAIN UPDATE
    logic signed [17:0] gain_sum;

    assign gain_sum = $signed({2'b00, trk_gain_7}) + trk_gain_step_7;

    always_ff @(posedge clk) begin
        trk_update_gain   <= gain_sum[17] ? 16'h0000 : (gain_sum[16] ? 16'hFFFF : gain_sum[15:0]);
        trk_update_offset <= trk_offset_7;
        trk_held_1        <= {trk_update_gain, trk_update_offset};
        trk_held_2        <= trk_held_1;
    end

    // CYCLE 9: WRITE BACK
    // A clear owns the write port. It starts only once idle is high, when no
    // update is pending and every held entry has gone.
    assign mem_wr_en   = clear_active || update_valid;
    assign mem_wr_addr = clear_active ? clear_addr : update_sensor;
    assign mem_wr_data = clear_active ? clear_word : {trk_update_gain, trk_update_offset};

endmodule
