// Eight-word output FIFO with an AXI4-Stream master port.
module demod_out_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_sensor,
  input  logic        in_flag,
  input  logic [31:0] in_y,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [47:0] m_axis_tdata,
  output logic        ev_output,
  output logic        ev_lost
);

  localparam int DEPTH = 8;

  // RESULT REGISTER
  logic        result_valid;
  logic [7:0]  result_sensor;
  logic        result_flag;
  logic [31:0] result_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_sensor <= in_sensor;
    result_flag <= in_flag;
    result_y <= in_y;
  end

  // OCCUPANCY
  // Entry 0 holds the word on the stream, and the words fill entries 0 up.
  // A word that leaves in the same cycle makes room for a new result.
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] occupied_above;
  logic [DEPTH-1:0] occupied_below;
  logic [DEPTH-1:0] load_on_pop;
  logic [DEPTH-1:0] load_on_hold;
  logic [DEPTH-1:0] entry_load;
  logic             pop;
  logic             lose;
  logic             push;
  logic             overflow_pending;
  logic [41:0]      result_word;

  assign occupied_above = {1'b0, occupied[DEPTH-1:1]};
  assign occupied_below = {occupied[DEPTH-2:0], 1'b1};

  // Both load patterns are formed ahead of m_axis_tready, which only selects
  // between them, because it arrives late in the cycle.
  assign load_on_pop = occupied_above | ({DEPTH{result_valid}} & occupied & ~occupied_above);
  assign load_on_hold = {DEPTH{result_valid}} & ~occupied & occupied_below;
  assign pop = occupied[0] && m_axis_tready;
  assign entry_load = pop ? load_on_pop : load_on_hold;

  assign lose = result_valid && occupied[DEPTH-1] && !pop;
  assign push = result_valid && !lose;
  assign result_word = {result_flag, overflow_pending, result_sensor, result_y};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      overflow_pending <= 1'b0;
      ev_output <= 1'b0;
      ev_lost <= 1'b0;
    end else begin
      occupied <= pop ? load_on_pop : (occupied | load_on_hold);
      if (lose) begin
        overflow_pending <= 1'b1;
      end else if (push) begin
        overflow_pending <= 1'b0;
      end
      ev_output <= push;
      ev_lost <= lose;
    end
  end

  // ENTRIES
  // Each word is {settling, overflow, sensor, y}. An entry takes the word
  // above it while that one is occupied, else the new result.
  logic [41:0] entry_word [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [41:0] entry_next;
    logic [41:0] entry_held;

    demod_clock_gate u_gate (
      .clk_in      (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    if (index == DEPTH - 1) begin : g_top
      assign entry_next = result_word;
    end else begin : g_below
      assign entry_next = occupied_above[index] ? entry_word[index + 1] : result_word;
    end

    if (index == 0) begin : g_head
      // The head drives the stream, so it is reset to a defined word.
      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_held <= '0;
        end else begin
          entry_held <= entry_next;
        end
      end
    end else begin : g_body
      always_ff @(posedge entry_clk) begin
        entry_held <= entry_next;
      end
    end

    assign entry_word[index] = entry_held;
  end

  // STREAM
  assign m_axis_tvalid = occupied[0];
  assign m_axis_tdata = {6'd0, entry_word[0]};

endmodule
