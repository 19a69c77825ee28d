// Per-sensor phase unwrapper with running phase and settling count.
module demod_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [7:0]  in_sensor,
  input  logic        in_fire,
  input  logic        in_force,
  input  logic [15:0] in_phase,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  output logic        prev_rd_en,
  output logic [7:0]  prev_rd_addr,
  input  logic [31:0] prev_rd_data,
  output logic        prev_wr_en,
  output logic [7:0]  prev_wr_addr,
  output logic [31:0] prev_wr_data,
  output logic        run_rd_en,
  output logic [7:0]  run_rd_addr,
  input  logic [31:0] run_rd_data,
  output logic        run_wr_en,
  output logic [7:0]  run_wr_addr,
  output logic [31:0] run_wr_data,
  output logic        out_valid,
  output logic [7:0]  out_sensor,
  output logic        out_fire,
  output logic        out_flag,
  output logic [31:0] out_x,
  output logic        idle
);

  localparam logic [1:0] COUNT_SETTLE = 2'd2;

  // SAMPLE REGISTER
  logic        sample_valid;
  logic [7:0]  sample_sensor;
  logic        sample_fire;
  logic        sample_force;
  logic [15:0] sample_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_sensor <= in_sensor;
    sample_fire <= in_fire;
    sample_force <= in_force;
    sample_phase <= in_phase;
  end

  assign prev_rd_en = sample_valid;
  assign prev_rd_addr = sample_sensor;

  // PREVIOUS PHASE READ
  logic        read_valid;
  logic [7:0]  read_sensor;
  logic        read_fire;
  logic        read_force;
  logic [15:0] read_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_sensor <= sample_sensor;
    read_fire <= sample_fire;
    read_force <= sample_force;
    read_phase <= sample_phase;
  end

  // The new previous phase is the sample itself, so it is written as soon
  // as its own read has been issued.
  assign prev_wr_en = read_valid || clear_active;
  assign prev_wr_addr = clear_active ? clear_addr : read_sensor;
  assign prev_wr_data = clear_active ? 32'd0 : {16'd0, read_phase};

  assign run_rd_en = read_valid;
  assign run_rd_addr = read_sensor;

  // PREVIOUS PHASE CAPTURE
  logic        capture_valid;
  logic [7:0]  capture_sensor;
  logic        capture_fire;
  logic        capture_force;
  logic [15:0] capture_phase;
  logic [15:0] capture_prev;
  logic [15:0] unused_prev_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_sensor <= read_sensor;
    capture_fire <= read_fire;
    capture_force <= read_force;
    capture_phase <= read_phase;
    capture_prev <= prev_rd_data[15:0];
  end

  assign unused_prev_bits = prev_rd_data[31:16];

  // DIFFERENCE AND RUNNING PHASE CAPTURE
  logic        delta_valid;
  logic [7:0]  delta_sensor;
  logic        delta_fire;
  logic        delta_force;
  logic [15:0] delta_phase;
  logic [25:0] delta_running;
  logic [1:0]  delta_count;
  logic [3:0]  unused_run_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    delta_sensor <= capture_sensor;
    delta_fire <= capture_fire;
    delta_force <= capture_force;
    delta_phase <= capture_phase - capture_prev;
    delta_running <= run_rd_data[25:0];
    delta_count <= run_rd_data[27:26];
  end

  assign unused_run_bits = run_rd_data[31:28];

  // RUNNING PHASE AND SETTLING COUNT
  logic [25:0] running_next;
  logic        overflow;
  logic [1:0]  count_start;
  logic        flag;
  logic [1:0]  count_next;

  assign running_next = delta_running + {{10{delta_phase[15]}}, delta_phase};
  assign overflow = (delta_running[25] == delta_phase[15]) && (running_next[25] != delta_running[25]);
  assign count_start = (delta_force || overflow) ? COUNT_SETTLE : delta_count;
  assign flag = delta_fire && (count_start != 2'd0);
  assign count_next = flag ? count_start - 2'd1 : count_start;

  // UPDATE REGISTER
  logic        update_valid;
  logic [7:0]  update_sensor;
  logic        update_fire;
  logic        update_flag;
  logic [25:0] update_running;
  logic [1:0]  update_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_sensor <= delta_sensor;
    update_fire <= delta_fire;
    update_flag <= flag;
    update_running <= running_next;
    update_count <= count_next;
  end

  assign run_wr_en = update_valid || clear_active;
  assign run_wr_addr = clear_active ? clear_addr : update_sensor;
  assign run_wr_data = clear_active ? {4'd0, COUNT_SETTLE, 26'd0} : {4'd0, update_count, update_running};

  assign out_valid = update_valid;
  assign out_sensor = update_sensor;
  assign out_fire = update_fire;
  assign out_flag = update_flag;
  assign out_x = {{6{update_running[25]}}, update_running};

  assign idle = !(sample_valid || read_valid || capture_valid || delta_valid || update_valid);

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

  // Both memories are written before a sample four or more cycles later
  // reads them, so no update is held for a bypass. The upstream guard keeps
  // one sensor six cycles apart, and this checks the three cycles that count.
  always_ff @(posedge clk) begin
    if (checks_on && sample_valid && read_valid) begin
      assert (read_sensor != sample_sensor);
    end
    if (checks_on && sample_valid && capture_valid) begin
      assert (capture_sensor != sample_sensor);
    end
    if (checks_on && sample_valid && delta_valid) begin
      assert (delta_sensor != sample_sensor);
    end
  end

  // The clear shares the write ports, so it may only run while the unit is empty.
  always_ff @(posedge clk) begin
    if (checks_on && clear_active) begin
      assert (idle);
    end
  end
`endif

endmodule
