// Single-port 256x64 SRAM for the comb delays.
module demod_sram_1p (
  input  logic        clk,
  input  logic        rst_n,            // self-test stages
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_select,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic        bist_polarity,
  input  logic        bist_background,
  input  logic        bist_check,
  output logic        bist_fail
);

  logic        enable;
  logic        write_enable;
  logic        read_enable;
  logic        bist_enable;
  logic        bist_read_enable;
  logic        bist_write_enable;
  logic        bist_memory_enable;
  logic [7:0]  bist_macro_addr;
  logic [63:0] bist_write_data;
  logic        bist_hold;

  // SELF-TEST
  demod_sram_bist #(
    .WIDTH (64)
  ) u_bist (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .bist_select        (bist_select),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_polarity      (bist_polarity),
    .bist_background    (bist_background),
    .bist_check         (bist_check),
    .bist_fail          (bist_fail),
    .macro_bist_enable  (bist_enable),
    .macro_read_enable  (bist_read_enable),
    .macro_write_enable (bist_write_enable),
    .macro_addr         (bist_macro_addr),
    .macro_write_data   (bist_write_data),
    .macro_read_data    (rdata),
    .functional_hold    (bist_hold)
  );

  // SRAM stays idle in test mode and while the self-test selects it
  assign enable = en & ~test_mode & ~bist_hold;
  assign write_enable = enable & we;
  assign read_enable = enable & ~we;
  assign bist_memory_enable = bist_read_enable | bist_write_enable;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_macro_addr),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // BIST ENABLE CHECK
  // The macro allows no operation at the edges before and after a change of
  // BIST_EN. The check stays on through every reset after the first, because
  // a reset in the middle of a test is what drops the select at an
  // unplanned time. It is armed when a reset that was low at three edges
  // ends, which a synchronizer's power-up state alone cannot give, so the
  // select registers have been flushed by then.
  logic [1:0] reset_edges = 2'd0;
  logic       armed = 1'b0;
  logic       port_idle;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= 2'd0;
      if (reset_edges == 2'd3) begin
        armed <= 1'b1;
      end
    end else if (reset_edges != 2'd3) begin
      reset_edges <= reset_edges + 2'd1;
    end
  end

  assign port_idle = ~(enable | bist_memory_enable);

  assert property (@(posedge clk) armed && $changed(bist_enable) |-> $past(port_idle) && port_idle)
    else $error("%m: BIST_EN changed next to a memory operation");

endmodule
