// Self-test command, select and compare stages beside one SRAM macro.
module demod_sram_bist #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  input  logic             bist_select,
  input  logic             bist_read,
  input  logic             bist_write,
  input  logic [7:0]       bist_addr,
  input  logic             bist_polarity,
  input  logic             bist_background,
  input  logic             bist_check,
  output logic             bist_fail,

  output logic             macro_bist_enable,
  output logic             macro_read_enable,
  output logic             macro_write_enable,
  output logic [7:0]       macro_addr,
  output logic [WIDTH-1:0] macro_write_data,
  input  logic [WIDTH-1:0] macro_read_data,
  output logic             functional_hold
);

  logic             bist_clk;

  logic             select_q;
  logic             read_q;
  logic             write_q;
  logic [7:0]       addr_q;
  logic             polarity_q;
  logic             background_q;
  logic             check_q;

  logic             settle_q;
  logic             enable_q;
  logic             release_q;

  logic             access_read_q;
  logic             access_polarity_q;
  logic             access_background_q;
  logic             access_parity_q;
  logic             compare_read_q;
  logic             compare_polarity_q;
  logic             compare_background_q;
  logic             compare_parity_q;
  logic [WIDTH-1:0] read_word;
  logic [WIDTH-1:0] read_word_q;
  logic [WIDTH-1:0] expected_word;

  logic             parity;
  logic             write_even;
  logic             write_odd;
  logic             expected_even;
  logic             expected_odd;

  // CLOCK GATE
  // The gate opens with the unit's select and stays open until the last
  // select register has cleared. It is also open in reset, so the select
  // registers without a reset clear while it lasts.
  demod_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (bist_select | select_q | settle_q | enable_q | release_q | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (bist_clk)
  );

  // COMMAND STAGE
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      addr_q <= 8'd0;
      polarity_q <= 1'b0;
      background_q <= 1'b0;
      check_q <= 1'b0;
    end else begin
      select_q <= bist_select;
      read_q <= bist_read;
      write_q <= bist_write;
      addr_q <= bist_addr;
      polarity_q <= bist_polarity;
      background_q <= bist_background;
      check_q <= bist_check;
    end
  end

  // SELECT CHAIN
  // BIST_EN has no timing arc, so it comes from a register that a reset
  // cannot reach. After a reset stops the operations, it falls two or three
  // edges later, and the last register still holds the functional enables
  // off for the edge after.
  always_ff @(posedge bist_clk) begin
    settle_q <= select_q;
    enable_q <= settle_q;
    release_q <= enable_q;
  end

  assign functional_hold = select_q | settle_q | enable_q | release_q;

  // MACRO PINS
  // Background 1 is 0x55..5 where address bits 0 and 2 agree and 0xAA..A
  // where they differ, so neighbouring words in a row and in a column of
  // the array hold opposite words.
  assign parity = addr_q[0] ^ addr_q[2];
  assign write_even = polarity_q ^ (background_q & ~parity);
  assign write_odd = polarity_q ^ (background_q & parity);

  assign macro_bist_enable = enable_q & ~test_mode;
  assign macro_read_enable = read_q & ~test_mode;
  assign macro_write_enable = write_q & ~test_mode;
  assign macro_addr = addr_q;
  assign macro_write_data = {(WIDTH / 2){write_odd, write_even}};

  // COMPARE STAGE
  // The read word is captured at the pin edge and compared in the next
  // cycle. It passes one AND with the read's own flag, so that the register's
  // inputs stay still while the function reads the macro, which would cost
  // 0.66 mW at the workload (run 033).
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_q <= 1'b0;
      compare_read_q <= 1'b0;
    end else begin
      access_read_q <= read_q;
      compare_read_q <= access_read_q;
    end
  end

  assign read_word = macro_read_data & {WIDTH{access_read_q}};

  always_ff @(posedge bist_clk) begin
    access_polarity_q <= polarity_q ^ check_q;
    access_background_q <= background_q;
    access_parity_q <= parity;
    compare_polarity_q <= access_polarity_q;
    compare_background_q <= access_background_q;
    compare_parity_q <= access_parity_q;
    read_word_q <= read_word;
  end

  assign expected_even = compare_polarity_q ^ (compare_background_q & ~compare_parity_q);
  assign expected_odd = compare_polarity_q ^ (compare_background_q & compare_parity_q);
  assign expected_word = {(WIDTH / 2){expected_odd, expected_even}};

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= compare_read_q & (|(read_word_q ^ expected_word));
    end
  end

endmodule
