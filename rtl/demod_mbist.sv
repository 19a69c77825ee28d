// Memory self-test sequencer with the core end of its start and result handshake.
module demod_mbist (
  input  logic        clk,
  input  logic        rst_n,            // core end of the handshake
  input  logic        scan_en,

  input  logic        mbist_req,
  input  logic [11:0] mbist_hold,
  output logic        mbist_ack,
  output logic [23:0] mbist_result,

  input  logic        clearing,
  input  logic        sample_valid,
  input  logic [6:0]  unit_idle,
  output logic        busy_next,        // busy_q at the next edge, for the core's own copy
  output logic        tail_phase,       // last phase of a test, kept after the result

  output logic        bist_select,
  output logic        bist_read,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_polarity,
  output logic        bist_background,
  output logic [7:0]  bist_check,
  input  logic [7:0]  bist_fail
);

  localparam logic [1:0] PHASE_DRAIN = 2'd0;
  localparam logic [1:0] PHASE_LEAD  = 2'd1;
  localparam logic [1:0] PHASE_MARCH = 2'd2;
  localparam logic [1:0] PHASE_TAIL  = 2'd3;

  // Counts of the phases. The first operation enters the command register
  // four cycles after the select, the select falls six cycles after the last
  // operation, and the wrappers' third select register clears four cycles
  // after that.
  localparam logic [3:0] DRAIN_LAST  = 4'd1;
  localparam logic [3:0] LEAD_LAST   = 4'd2;
  localparam logic [3:0] SELECT_LAST = 4'd5;
  localparam logic [3:0] TAIL_LAST   = 4'd10;

  logic        req_sync;
  logic        pending;
  logic        take;
  logic        finish;
  logic        unit_clk;

  logic        busy_q;
  logic [1:0]  phase_q;
  logic [3:0]  count_q;
  logic        quiet;
  logic        marching;

  logic        check_enable_q;
  logic [2:0]  check_mem_q;
  logic [7:0]  check_addr_q;

  logic        background_q;
  logic [2:0]  element_q;
  logic [7:0]  addr_q;
  logic        write_half_q;
  logic        op_read;
  logic        op_write;
  logic        op_polarity;
  logic        addr_step;
  logic        addr_down;
  logic        next_down;
  logic        element_end;
  logic        march_end;

  logic [2:0]  cmd_element;
  logic [11:0] tag_q [5];

  logic [7:0]  fail_q;
  logic [7:0]  sticky_q;
  logic        first_valid_q;
  logic [2:0]  first_mem_q;
  logic [11:0] first_tag_q;
  logic [2:0]  lowest_fail;

  // START HANDSHAKE
  demod_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_req),
    .q     (req_sync)
  );

  assign pending = req_sync ^ mbist_ack;
  assign take = pending & ~busy_q;
  assign finish = busy_q & (phase_q == PHASE_TAIL) & (count_q == TAIL_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_ack <= 1'b0;
    end else if (finish) begin
      mbist_ack <= ~mbist_ack;
    end
  end

  // CLOCK GATE
  // Open while a request waits or a test runs, and in reset so that the
  // registers clear even when the reset net never falls in simulation.
  demod_clock_gate u_gate (
    .clk_in      (clk),
    .enable      (pending | busy_q | ~rst_n),
    .test_enable (scan_en),
    .clk_out     (unit_clk)
  );

  // CHECK FIELDS
  // The held word is copied only at the take, while the APB side cannot
  // load it again.
  always_ff @(posedge unit_clk) begin
    if (take) begin
      {check_addr_q, check_mem_q, check_enable_q} <= mbist_hold;
    end
  end

  // PHASES
  // Acceptance stops at the take. The select rises once no clear runs and
  // the pipeline has been idle for two cycles.
  assign quiet = ~clearing & ~sample_valid & (&unit_idle);
  assign marching = busy_q & (phase_q == PHASE_MARCH);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      phase_q <= PHASE_DRAIN;
      count_q <= 4'd0;
      bist_select <= 1'b0;
    end else if (take) begin
      busy_q <= 1'b1;
      phase_q <= PHASE_DRAIN;
      count_q <= 4'd0;
    end else if (finish) begin
      busy_q <= 1'b0;
    end else if (busy_q) begin
      case (phase_q)
        PHASE_DRAIN: begin
          if (quiet & (count_q == DRAIN_LAST)) begin
            phase_q <= PHASE_LEAD;
            count_q <= 4'd0;
            bist_select <= 1'b1;
          end else if (quiet) begin
            count_q <= count_q + 4'd1;
          end else begin
            count_q <= 4'd0;
          end
        end
        PHASE_LEAD: begin
          if (count_q == LEAD_LAST) begin
            phase_q <= PHASE_MARCH;
            count_q <= 4'd0;
          end else begin
            count_q <= count_q + 4'd1;
          end
        end
        PHASE_MARCH: begin
          if (march_end) begin
            phase_q <= PHASE_TAIL;
          end
        end
        default: begin
          if (count_q == SELECT_LAST) begin
            bist_select <= 1'b0;
          end
          count_q <= count_q + 4'd1;
        end
      endcase
    end
  end

  assign busy_next = take | (busy_q & ~finish);
  assign tail_phase = (phase_q == PHASE_TAIL);

  // MARCH SEQUENCE
  // Elements 1 to 4 read an address and write it in the next cycle. Elements
  // 3 and 4 run down, the others up. Background 0 runs first.
  assign op_read = (element_q != 3'd0) & ~write_half_q;
  assign op_write = (element_q != 3'd5) & ((element_q == 3'd0) | write_half_q);
  assign op_polarity = write_half_q ? ((element_q == 3'd1) | (element_q == 3'd3))
                                    : ((element_q == 3'd2) | (element_q == 3'd4));
  assign addr_step = (element_q == 3'd0) | (element_q == 3'd5) | write_half_q;
  assign addr_down = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_down = (element_q == 3'd2) | (element_q == 3'd3);
  assign element_end = addr_step & (addr_down ? (addr_q == 8'd0) : (addr_q == 8'd255));
  assign march_end = element_end & (element_q == 3'd5) & background_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      background_q <= 1'b0;
      element_q <= 3'd0;
      addr_q <= 8'd0;
      write_half_q <= 1'b0;
    end else if (take) begin
      background_q <= 1'b0;
      element_q <= 3'd0;
      addr_q <= 8'd0;
      write_half_q <= 1'b0;
    end else if (marching) begin
      write_half_q <= ~write_half_q & ~addr_step;
      if (element_end) begin
        addr_q <= next_down ? 8'd255 : 8'd0;
        if (element_q == 3'd5) begin
          background_q <= 1'b1;
          element_q <= 3'd0;
        end else begin
          element_q <= element_q + 3'd1;
        end
      end else if (addr_step) begin
        addr_q <= addr_down ? (addr_q - 8'd1) : (addr_q + 8'd1);
      end
    end
  end

  // COMMAND BUS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= 8'd0;
      bist_polarity <= 1'b0;
      bist_background <= 1'b0;
      bist_check <= 8'd0;
      cmd_element <= 3'd0;
    end else begin
      bist_read <= marching & op_read;
      bist_write <= marching & op_write;
      bist_addr <= addr_q;
      bist_polarity <= op_polarity;
      bist_background <= background_q;
      bist_check <= (marching & op_read & check_enable_q & (addr_q == check_addr_q)) ? (8'd1 << check_mem_q) : 8'd0;
      cmd_element <= element_q;
    end
  end

  // RESULT
  // A read's fail bit reaches the unit five cycles after the read leaves the
  // command register, so its tag follows it through five stages.
  always_ff @(posedge unit_clk) begin
    tag_q[0] <= {bist_background, cmd_element, bist_addr};
    for (int stage = 1; stage < 5; stage++) begin
      tag_q[stage] <= tag_q[stage - 1];
    end
  end

  always_comb begin
    lowest_fail = 3'd0;
    for (int mem = 7; mem >= 0; mem--) begin
      if (fail_q[mem]) begin
        lowest_fail = 3'(mem);
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 8'd0;
      sticky_q <= 8'd0;
      first_valid_q <= 1'b0;
      first_mem_q <= 3'd0;
      first_tag_q <= 12'd0;
    end else begin
      fail_q <= bist_fail;
      if (take) begin
        sticky_q <= 8'd0;
        first_valid_q <= 1'b0;
        first_mem_q <= 3'd0;
        first_tag_q <= 12'd0;
      end else begin
        sticky_q <= sticky_q | fail_q;
        if ((|fail_q) & ~first_valid_q) begin
          first_valid_q <= 1'b1;
          first_mem_q <= lowest_fail;
          first_tag_q <= tag_q[4];
        end
      end
    end
  end

  // The held result has no reset. It is loaded only as the acknowledge
  // toggles, and APB copies it only on the synchronized acknowledge.
  always_ff @(posedge unit_clk) begin
    if (finish) begin
      mbist_result <= {first_tag_q[7:0], first_tag_q[11:8], first_mem_q, first_valid_q, sticky_q};
    end
  end

endmodule
