module sram_models_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  // TWO-PORT MACRO

  logic        a_men = 1'b0;
  logic        a_wen = 1'b0;
  logic        a_ren = 1'b0;
  logic [7:0]  a_addr = 8'h00;
  logic [31:0] a_din = 32'h0;
  logic [31:0] a_bm = '1;
  logic [31:0] a_dout;
  logic        b_men = 1'b0;
  logic        b_wen = 1'b0;
  logic [7:0]  b_addr = 8'h00;
  logic [31:0] b_din = 32'h0;
  logic [31:0] b_bm = '1;
  logic        bist_en = 1'b0;
  logic        a_bist_men = 1'b0;
  logic        a_bist_ren = 1'b0;
  logic [7:0]  a_bist_addr = 8'h00;
  logic        b_bist_men = 1'b0;
  logic        b_bist_wen = 1'b0;
  logic [7:0]  b_bist_addr = 8'h00;
  logic [31:0] b_bist_din = 32'h0;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_two_port (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   ('1),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_wen),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ('1)
  );

  // SINGLE-PORT MACRO

  logic        s_men = 1'b0;
  logic        s_wen = 1'b0;
  logic        s_ren = 1'b0;
  logic [7:0]  s_addr = 8'h00;
  logic [63:0] s_din = 64'h0;
  logic [63:0] s_bm = '1;
  logic [63:0] s_dout;
  logic        s_bist_en = 1'b0;
  logic        s_bist_men = 1'b0;
  logic        s_bist_wen = 1'b0;
  logic        s_bist_ren = 1'b0;
  logic [7:0]  s_bist_addr = 8'h00;
  logic [63:0] s_bist_din = 64'h0;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_single_port (
    .A_CLK       (clk),
    .A_MEN       (s_men),
    .A_WEN       (s_wen),
    .A_REN       (s_ren),
    .A_ADDR      (s_addr),
    .A_DIN       (s_din),
    .A_DLY       (1'b1),
    .A_DOUT      (s_dout),
    .A_BM        (s_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (s_bist_en),
    .A_BIST_MEN  (s_bist_men),
    .A_BIST_WEN  (s_bist_wen),
    .A_BIST_REN  (s_bist_ren),
    .A_BIST_ADDR (s_bist_addr),
    .A_BIST_DIN  (s_bist_din),
    .A_BIST_BM   ('1)
  );

  // STEPS

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic expect_word(logic [63:0] got, logic [63:0] want, string what);
    checks++;
    if (got !== want) begin
      errors++;
      $display("sram_models_tb: FAIL %s: 0x%016h, expected 0x%016h", what, got, want);
    end
  endtask

  initial begin
    // past the edges after which the models check the select rule
    repeat (70) step();

    // write through port B, read through port A, with the data one edge later
    b_men = 1'b1;
    b_wen = 1'b1;
    b_addr = 8'h21;
    b_din = 32'hCAFE_0001;
    step();
    b_addr = 8'h22;
    b_din = 32'h1234_5678;
    step();
    b_men = 1'b0;
    b_wen = 1'b0;
    a_men = 1'b1;
    a_ren = 1'b1;
    a_addr = 8'h21;
    step();
    expect_word(a_dout, 32'hCAFE_0001, "read of 0x21 one edge after it");
    a_addr = 8'h22;
    step();
    expect_word(a_dout, 32'h1234_5678, "read of 0x22");

    // DOUT holds without a read, and a write alone leaves it
    a_ren = 1'b0;
    a_men = 1'b0;
    b_men = 1'b1;
    b_wen = 1'b1;
    b_addr = 8'h22;
    b_din = 32'h0;
    step();
    step();
    expect_word(a_dout, 32'h1234_5678, "DOUT after idle cycles and a write on the other port");

    // bit mask: only the masked-in bits change
    b_addr = 8'h21;
    b_din = 32'hFFFF_FFFF;
    b_bm = 32'h0000_FF00;
    step();
    b_men = 1'b0;
    b_wen = 1'b0;
    b_bm = '1;
    a_men = 1'b1;
    a_ren = 1'b1;
    a_addr = 8'h21;
    step();
    expect_word(a_dout, 32'hCAFE_FF01, "read after a masked write");

    // write-through on port A gives the written word at once
    a_wen = 1'b1;
    a_addr = 8'h30;
    a_din = 32'h5A5A_A5A5;
    step();
    expect_word(a_dout, 32'h5A5A_A5A5, "write-through");
    a_wen = 1'b0;
    a_men = 1'b0;
    a_ren = 1'b0;
    step();

    // BIST_EN takes the BIST inputs, and the functional ones do nothing
    bist_en = 1'b1;
    step();
    b_bist_men = 1'b1;
    b_bist_wen = 1'b1;
    b_bist_addr = 8'h30;
    b_bist_din = 32'h0F0F_0F0F;
    b_men = 1'b1;
    b_wen = 1'b1;
    b_addr = 8'h21;
    b_din = 32'h0;
    step();
    b_bist_wen = 1'b0;
    b_bist_men = 1'b0;
    b_men = 1'b0;
    b_wen = 1'b0;
    a_bist_men = 1'b1;
    a_bist_ren = 1'b1;
    a_bist_addr = 8'h21;
    step();
    expect_word(a_dout, 32'hCAFE_FF01, "BIST read of a word that a functional write tried to change");
    a_bist_addr = 8'h30;
    a_men = 1'b1;
    a_ren = 1'b1;
    a_addr = 8'h22;
    step();
    expect_word(a_dout, 32'h0F0F_0F0F, "BIST read with a functional read on the pins");
    a_bist_men = 1'b0;
    a_bist_ren = 1'b0;
    a_men = 1'b0;
    a_ren = 1'b0;
    step();
    bist_en = 1'b0;
    step();
    a_men = 1'b1;
    a_ren = 1'b1;
    a_addr = 8'h30;
    step();
    expect_word(a_dout, 32'h0F0F_0F0F, "functional read of the BIST write");
    a_men = 1'b0;
    a_ren = 1'b0;

    // single port: write, read, masked write and write-through, then BIST
    s_men = 1'b1;
    s_wen = 1'b1;
    s_addr = 8'hF0;
    s_din = 64'h0123_4567_89AB_CDEF;
    step();
    s_wen = 1'b0;
    s_ren = 1'b1;
    step();
    expect_word(s_dout, 64'h0123_4567_89AB_CDEF, "single-port read");
    s_ren = 1'b0;
    s_wen = 1'b1;
    s_din = 64'hFFFF_FFFF_0000_0000;
    s_bm = 64'hFF00_0000_0000_00FF;
    step();
    s_bm = '1;
    s_wen = 1'b0;
    s_ren = 1'b1;
    step();
    expect_word(s_dout, 64'hFF23_4567_89AB_CD00, "single-port read after a masked write");
    s_wen = 1'b1;
    s_addr = 8'h0F;
    s_din = 64'hAAAA_5555_AAAA_5555;
    step();
    expect_word(s_dout, 64'hAAAA_5555_AAAA_5555, "single-port write-through");
    s_men = 1'b0;
    s_wen = 1'b0;
    s_ren = 1'b0;
    step();
    s_bist_en = 1'b1;
    step();
    s_bist_men = 1'b1;
    s_bist_ren = 1'b1;
    s_bist_addr = 8'hF0;
    s_men = 1'b1;
    s_ren = 1'b1;
    s_addr = 8'h0F;
    step();
    expect_word(s_dout, 64'hFF23_4567_89AB_CD00, "single-port BIST read with a functional read on the pins");
    s_bist_men = 1'b0;
    s_bist_ren = 1'b0;
    s_men = 1'b0;
    s_ren = 1'b0;
    step();
    s_bist_en = 1'b0;
    step();

    if (errors == 0) $display("sram_models_tb: PASS, %0d checks", checks);
    else $display("sram_models_tb: FAIL, %0d of %0d checks", errors, checks);
    $finish;
  end

endmodule
