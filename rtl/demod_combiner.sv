// Quadrature combiner forming I and Q from the three normalized outputs.
module demod_combiner #(
    parameter int CTX_W = 10
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     in_valid,
    input  logic [CTX_W-1:0]         in_ctx,
    input  logic signed [15:0]       in_n0,
    input  logic signed [15:0]       in_n1,
    input  logic signed [15:0]       in_n2,

    output logic                     out_valid,
    output logic [CTX_W-1:0]         out_ctx,
    output logic signed [16:0]       out_i,
    output logic signed [16:0]       out_q,
    output logic                     idle
);

    // STAGE VALIDS AND CLOCKS
    logic [3:1] valid;
    logic [3:1] stage_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[2:1], in_valid};
        end
    end

    demod_clock_gate u_gate_1 (
        .clk_in      (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .clk_out     (stage_clock[1])
    );

    demod_clock_gate u_gate_2 (
        .clk_in      (clk),
        .enable      (valid[1]),
        .test_enable (scan_en),
        .clk_out     (stage_clock[2])
    );

    demod_clock_gate u_gate_3 (
        .clk_in      (clk),
        .enable      (valid[2]),
        .test_enable (scan_en),
        .clk_out     (stage_clock[3])
    );

    assign out_valid = valid[3];
    assign idle      = !(|valid);

    // STAGE 1: SUMS
    // 2*n0 - n1 - n2 and n1 - n2 stay within 18 and 17 bits.
    logic signed [17:0]  sum_i;
    logic signed [16:0]  sum_q;
    logic [CTX_W-1:0]    ctx_1;

    always_ff @(posedge stage_clock[1]) begin
        sum_i <= 18'(in_n0 <<< 1) - 18'(in_n1) - 18'(in_n2);
        sum_q <= 17'(in_n1) - 17'(in_n2);
        ctx_1 <= in_ctx;
    end

    // STAGE 2: FIRST FACTORS
    // 21845 = 85 * 257 and 37837 = 157 * 241, so each constant multiply is
    // split into two short ones on either side of this register.
    logic signed [24:0]  part_i;
    logic signed [24:0]  part_q;
    logic [CTX_W-1:0]    ctx_2;

    always_ff @(posedge stage_clock[2]) begin
        part_i <= sum_i * 25'sd85;
        part_q <= sum_q * 25'sd157;
        ctx_2  <= ctx_1;
    end

    // STAGE 3: SECOND FACTORS, ROUNDING
    logic signed [32:0]  product_i;
    logic signed [32:0]  product_q;

    assign product_i = part_i * 33'sd257 + 33'sd32768;
    assign product_q = part_q * 33'sd241 + 33'sd32768;

    always_ff @(posedge stage_clock[3]) begin
        out_i   <= 17'(product_i >>> 16);
        out_q   <= 17'(product_q >>> 16);
        out_ctx <= ctx_2;
    end

endmodule
