module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam real PCLK_OFFSET_NS = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(SHIFT_PERIOD_NS / 2.0) clk = ~clk;

  // pclk rises 10 ns after clk, so a chain that passes from a clk flop to a
  // pclk flop loses a cycle and shows up as too short
  initial begin
    #(PCLK_OFFSET_NS);
    forever #(SHIFT_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // DEVICE UNDER TEST

  localparam int CHAINS = 9;
  localparam int PCLK_CHAIN = 8;

  // functional inputs stay unknown, since shift must not depend on them
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        fe_valid;
  logic        fe_frame_start;
  logic [7:0]  fe_sensor;
  logic [15:0] fe_sample0;
  logic [15:0] fe_sample1;
  logic [15:0] fe_sample2;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [47:0] m_axis_tdata;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [7:0]  apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  demod dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fe_valid       (fe_valid),
    .fe_frame_start (fe_frame_start),
    .fe_sensor      (fe_sensor),
    .fe_sample0     (fe_sample0),
    .fe_sample1     (fe_sample1),
    .fe_sample2     (fe_sample2),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CHAIN REPORT

  localparam int MAX_LENGTH = 2048;
  localparam int EXTRA_BITS = 64;
  localparam int MAX_PRINTED = 4;

  int    chain_out[CHAINS];        // scan_out bit of the chain that starts at scan_in[i]
  int    chain_length[CHAINS];
  string chain_clock[CHAINS];
  bit    chain_listed[CHAINS];
  bit    out_listed[CHAINS];
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("scan_shift: FAIL %s", message);
  endtask

  // The stitching stage writes one line a chain:
  // chain IN OUT CLOCK LENGTH FIRST_FLOP LAST_FLOP
  task automatic read_report(input string path);
    int    handle;
    string line;
    int    in_index;
    int    out_index;
    int    length;
    string clock;
    string first_flop;
    string last_flop;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan_shift: cannot open chain report %s", path);
    end
    while ($fgets(line, handle)) begin
      if (line == "\n" || line == "") begin
        continue;
      end
      if ($sscanf(line, "chain %d %d %s %d %s %s", in_index, out_index, clock, length, first_flop, last_flop) != 6) begin
        $fatal(1, "scan_shift: unparsed line in %s: %s", path, line);
      end
      if (in_index < 0 || in_index >= CHAINS || out_index < 0 || out_index >= CHAINS) begin
        $fatal(1, "scan_shift: chain port out of range: %s", line);
      end
      if (chain_listed[in_index] || out_listed[out_index]) begin
        $fatal(1, "scan_shift: scan port listed twice: %s", line);
      end
      if (length < 1 || length > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain length %0d outside 1 to %0d", length, MAX_LENGTH);
      end
      chain_listed[in_index] = 1'b1;
      out_listed[out_index] = 1'b1;
      chain_out[in_index] = out_index;
      chain_length[in_index] = length;
      chain_clock[in_index] = clock;
    end
    $fclose(handle);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_listed[chain]) begin
        fail($sformatf("no chain starts at scan_in[%0d]", chain));
      end else if (chain_clock[chain] != (chain == PCLK_CHAIN ? "pclk" : "clk")) begin
        fail($sformatf("chain at scan_in[%0d] is on %s", chain, chain_clock[chain]));
      end else if ((chain == PCLK_CHAIN) != (chain_out[chain] == PCLK_CHAIN)) begin
        fail($sformatf("chain at scan_in[%0d] ends at scan_out[%0d]", chain, chain_out[chain]));
      end
      if (!out_listed[chain]) begin
        fail($sformatf("no chain ends at scan_out[%0d]", chain));
      end
    end
  endtask

  // SHIFT

  logic [2*MAX_LENGTH+EXTRA_BITS-1:0] pattern[CHAINS];
  int first_known[CHAINS];
  int mismatches[CHAINS];
  int checked[CHAINS];
  int shifts;

  function automatic bit on_clock(input int chain, input string clock);
    return chain_listed[chain] && chain_clock[chain] == clock;
  endfunction

  task automatic drive(input string clock, input int bit_index);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_clock(chain, clock)) begin
        scan_in[chain] = pattern[chain][bit_index];
      end
    end
  endtask

  // After shift edge n the last flop of a chain of length L holds bit n - L.
  task automatic observe(input string clock, input int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic seen;
      int   expected;
      if (!on_clock(chain, clock)) begin
        continue;
      end
      seen = scan_out[chain_out[chain]];
      expected = edge_count - chain_length[chain];
      if (first_known[chain] < 0 && !$isunknown(seen)) begin
        first_known[chain] = edge_count;
      end
      if (expected < 0) begin
        continue;
      end
      checked[chain]++;
      if (seen !== pattern[chain][expected]) begin
        mismatches[chain]++;
        if (mismatches[chain] <= MAX_PRINTED) begin
          $display("scan_shift: scan_out[%0d] after shift %0d is %b, bit %0d of scan_in[%0d] was %b",
                   chain_out[chain], edge_count, seen, expected, chain, pattern[chain][expected]);
        end
      end
    end
  endtask

  task automatic shift_domain(input string clock);
    drive(clock, 0);
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      if (clock == "pclk") begin
        @(negedge pclk);
      end else begin
        @(negedge clk);
      end
      observe(clock, edge_count);
      if (edge_count < shifts) begin
        drive(clock, edge_count);
      end
    end
  endtask

  // MAIN

  initial begin
    string report;
    int    longest;

    if (!$value$plusargs("chains=%s", report)) begin
      $fatal(1, "scan_shift: no +chains=FILE given");
    end
    read_report(report);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_listed[chain] && chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    shifts = 2 * longest + EXTRA_BITS;

    for (int chain = 0; chain < CHAINS; chain++) begin
      first_known[chain] = -1;
      for (int index = 0; index < shifts; index++) begin
        pattern[chain][index] = $urandom_range(1, 0);
      end
    end

    fork
      shift_domain("clk");
      shift_domain("pclk");
    join

    // A chain starts full of unknowns, so its first known output comes
    // exactly its length after the first shift.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_listed[chain]) begin
        continue;
      end
      $display("scan_shift: chain scan_in[%0d] to scan_out[%0d] on %s, length %0d, first known bit after %0d shifts, %0d bits checked, %0d wrong",
               chain, chain_out[chain], chain_clock[chain], chain_length[chain], first_known[chain],
               checked[chain], mismatches[chain]);
      if (first_known[chain] < 0) begin
        fail($sformatf("scan_out[%0d] never becomes known", chain_out[chain]));
      end else if (first_known[chain] != chain_length[chain]) begin
        fail($sformatf("scan_out[%0d] becomes known after %0d shifts, the layout gives %0d",
                       chain_out[chain], first_known[chain], chain_length[chain]));
      end
      if (mismatches[chain] != 0) begin
        fail($sformatf("scan_out[%0d] has %0d lost, flipped or unknown bits",
                       chain_out[chain], mismatches[chain]));
      end
      if (checked[chain] <= chain_length[chain]) begin
        fail($sformatf("only %0d bits checked through scan_out[%0d]", checked[chain], chain_out[chain]));
      end
    end

    if (errors == 0) begin
      $display("scan_shift: PASS %0d chains, %0d shifts", CHAINS, shifts);
    end else begin
      $error("scan_shift: %0d failures", errors);
    end
    $finish;
  end

endmodule
