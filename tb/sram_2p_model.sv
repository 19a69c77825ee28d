module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  timeunit 1ns;
  timeprecision 1ps;

  // FAULT HOOK
  // A planted fault names the instance path and the fault here. The kinds act
  // as the reference model's memory faults of the same names.
  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK = 1;        // bit FAULT_BIT of word FAULT_ADDRESS holds FAULT_VALUE
  localparam int FAULT_TRANSITION = 2;   // that bit cannot change to FAULT_VALUE
  localparam int FAULT_DECODER = 3;      // FAULT_ADDRESS selects the word of FAULT_OTHER
  localparam int FAULT_COUPLING = 4;     // a rise of that bit sets the same bit of word FAULT_OTHER to FAULT_VALUE

  localparam string FAULT_INSTANCE = "";
  localparam int FAULT_KIND = FAULT_NONE;
  localparam int FAULT_ADDRESS = 0;
  localparam int FAULT_OTHER = 0;
  localparam int FAULT_BIT = 0;
  localparam bit FAULT_VALUE = 1'b0;

  bit faulty = 1'b0;

  // Registers without a reset may drive the pins at random until the block's
  // first reset, which every testbench run applies within its first 64 clock
  // edges, so the select rule is checked only after them.
  localparam int ARM_EDGES = 64;

  initial begin
    faulty = FAULT_KIND != FAULT_NONE && $sformatf("%m") == FAULT_INSTANCE;
    if (faulty) $display("%m: fault %0d planted at word %0d bit %0d", FAULT_KIND, FAULT_ADDRESS, FAULT_BIT);
  end

  // ARRAY

  logic [31:0] words[256];

  function automatic logic [7:0] location_of(logic [7:0] address);
    if (faulty && FAULT_KIND == FAULT_DECODER && address == 8'(FAULT_ADDRESS)) return 8'(FAULT_OTHER);
    return address;
  endfunction

  function automatic logic [31:0] sensed(logic [7:0] location, logic [31:0] word);
    if (faulty && FAULT_KIND == FAULT_STUCK && location == 8'(FAULT_ADDRESS)) word[FAULT_BIT] = FAULT_VALUE;
    return word;
  endfunction

  // A transition fault blocks only a change from a known opposite value, so an
  // unwritten word takes its first write.
  function automatic logic [31:0] stored(logic [7:0] location, logic [31:0] old, logic [31:0] data);
    if (faulty && location == 8'(FAULT_ADDRESS)) begin
      if (FAULT_KIND == FAULT_STUCK) data[FAULT_BIT] = FAULT_VALUE;
      if (FAULT_KIND == FAULT_TRANSITION && old[FAULT_BIT] === !FAULT_VALUE && data[FAULT_BIT] === FAULT_VALUE) begin
        data[FAULT_BIT] = old[FAULT_BIT];
      end
    end
    return data;
  endfunction

  function automatic bit coupled(logic [7:0] location, logic [31:0] old, logic [31:0] data);
    return faulty && FAULT_KIND == FAULT_COUPLING && location == 8'(FAULT_ADDRESS) && old[FAULT_BIT] === 1'b0
           && data[FAULT_BIT] === 1'b1;
  endfunction

  // PORT A

  // BIST_EN selects both the inputs and the clock. The two clocks are one net
  // in the design, so the select never makes an edge of its own.
  logic        a_clock;
  logic        a_bist;
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        a_bist_last;
  logic        a_active_last;
  int          a_edges = 0;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_bist = A_BIST_EN;
  assign a_men = a_bist ? A_BIST_MEN : A_MEN;
  assign a_wen = a_bist ? A_BIST_WEN : A_WEN;
  assign a_ren = a_bist ? A_BIST_REN : A_REN;
  assign a_addr = a_bist ? A_BIST_ADDR : A_ADDR;
  assign a_din = a_bist ? A_BIST_DIN : A_DIN;
  assign a_bm = a_bist ? A_BIST_BM : A_BM;

  always @(posedge a_clock) begin : port_a
    logic [7:0] location;
    logic [31:0] old;
    logic [31:0] data;

    // no operation in the cycle before or after a change of BIST_EN
    if (a_edges < ARM_EDGES) a_edges <= a_edges + 1;
    else if (!$isunknown({a_bist, a_bist_last}) && a_bist !== a_bist_last
             && (a_active_last || A_MEN || A_BIST_MEN)) begin
      $error("%m: port A is enabled next to a change of A_BIST_EN");
    end
    a_bist_last <= a_bist;
    a_active_last <= A_MEN || A_BIST_MEN;

    if ($isunknown(a_bist) && (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0)) begin
      A_DOUT <= 'x;
    end
    else if (a_men === 1'b1 && (a_ren === 1'b1 || a_wen === 1'b1)) begin
      if (A_DLY !== 1'b1) $error("%m: A_DLY is not tied to 1");
      location = location_of(a_addr);
      old = words[location];
      data = old;
      if (a_wen === 1'b1) begin
        data = stored(location, old, (old & ~a_bm) | (a_din & a_bm));
        words[location] <= data;
        if (coupled(location, old, data)) words[8'(FAULT_OTHER)][FAULT_BIT] <= FAULT_VALUE;
      end
      if (a_ren === 1'b1) A_DOUT <= sensed(location, data);
    end
  end

  // PORT B

  logic        b_clock;
  logic        b_bist;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;
  logic        b_bist_last;
  logic        b_active_last;
  int          b_edges = 0;

  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_bist = B_BIST_EN;
  assign b_men = b_bist ? B_BIST_MEN : B_MEN;
  assign b_wen = b_bist ? B_BIST_WEN : B_WEN;
  assign b_ren = b_bist ? B_BIST_REN : B_REN;
  assign b_addr = b_bist ? B_BIST_ADDR : B_ADDR;
  assign b_din = b_bist ? B_BIST_DIN : B_DIN;
  assign b_bm = b_bist ? B_BIST_BM : B_BM;

  always @(posedge b_clock) begin : port_b
    logic [7:0] location;
    logic [31:0] old;
    logic [31:0] data;

    if (b_edges < ARM_EDGES) b_edges <= b_edges + 1;
    else if (!$isunknown({b_bist, b_bist_last}) && b_bist !== b_bist_last
             && (b_active_last || B_MEN || B_BIST_MEN)) begin
      $error("%m: port B is enabled next to a change of B_BIST_EN");
    end
    b_bist_last <= b_bist;
    b_active_last <= B_MEN || B_BIST_MEN;

    if ($isunknown(b_bist) && (B_MEN !== 1'b0 || B_BIST_MEN !== 1'b0)) begin
      B_DOUT <= 'x;
    end
    else if (b_men === 1'b1 && (b_ren === 1'b1 || b_wen === 1'b1)) begin
      if (B_DLY !== 1'b1) $error("%m: B_DLY is not tied to 1");
      location = location_of(b_addr);
      old = words[location];
      data = old;
      if (b_wen === 1'b1) begin
        data = stored(location, old, (old & ~b_bm) | (b_din & b_bm));
        words[location] <= data;
        if (coupled(location, old, data)) words[8'(FAULT_OTHER)][FAULT_BIT] <= FAULT_VALUE;
      end
      if (b_ren === 1'b1) B_DOUT <= sensed(location, data);
    end
  end

endmodule
