// Second-order CIC decimator with per-sensor integrators and a shared comb.
module demod_cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [7:0]  in_sensor,
  input  logic        in_fire,
  input  logic        in_flag,
  input  logic [31:0] in_x,
  input  logic        clear_active,
  input  logic [7:0]  clear_addr,
  output logic        i1_rd_en,
  output logic [7:0]  i1_rd_addr,
  input  logic [31:0] i1_rd_data,
  output logic        i1_wr_en,
  output logic [7:0]  i1_wr_addr,
  output logic [31:0] i1_wr_data,
  output logic        i2_rd_en,
  output logic [7:0]  i2_rd_addr,
  input  logic [31:0] i2_rd_data,
  output logic        i2_wr_en,
  output logic [7:0]  i2_wr_addr,
  output logic [31:0] i2_wr_data,
  output logic        comb_en,
  output logic        comb_we,
  output logic [7:0]  comb_addr,
  output logic [63:0] comb_wdata,
  input  logic [63:0] comb_rdata,
  output logic        out_valid,
  output logic [7:0]  out_sensor,
  output logic        out_flag,
  output logic [31:0] out_y,
  output logic        idle
);

  // SAMPLE REGISTER
  logic        sample_valid;
  logic [7:0]  sample_sensor;
  logic        sample_fire;
  logic        sample_flag;
  logic [31:0] sample_x;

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
    sample_flag <= in_flag;
    sample_x <= in_x;
  end

  assign i1_rd_en = sample_valid;
  assign i1_rd_addr = sample_sensor;

  // INTEGRATOR READS
  logic        read_valid;
  logic [7:0]  read_sensor;
  logic        read_fire;
  logic        read_flag;
  logic [31:0] read_x;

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
    read_flag <= sample_flag;
    read_x <= sample_x;
  end

  assign i2_rd_en = read_valid;
  assign i2_rd_addr = read_sensor;

  // FIRST INTEGRATOR CAPTURE
  logic        capture_valid;
  logic [7:0]  capture_sensor;
  logic        capture_fire;
  logic        capture_flag;
  logic [31:0] capture_x;
  logic [31:0] capture_integ1;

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
    capture_flag <= read_flag;
    capture_x <= read_x;
    capture_integ1 <= i1_rd_data;
  end

  // FIRST INTEGRATOR SUM
  logic        sum1_valid;
  logic [7:0]  sum1_sensor;
  logic        sum1_fire;
  logic        sum1_flag;
  logic [31:0] sum1_integ1;
  logic [31:0] sum1_read_integ2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum1_valid <= 1'b0;
    end else begin
      sum1_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum1_sensor <= capture_sensor;
    sum1_fire <= capture_fire;
    sum1_flag <= capture_flag;
    sum1_integ1 <= capture_integ1 + capture_x;
    sum1_read_integ2 <= i2_rd_data;
  end

  assign i1_wr_en = sum1_valid || clear_active;
  assign i1_wr_addr = clear_active ? clear_addr : sum1_sensor;
  assign i1_wr_data = clear_active ? 32'd0 : sum1_integ1;

  // SECOND INTEGRATOR SUM
  logic        sum2_valid;
  logic [7:0]  sum2_sensor;
  logic        sum2_fire;
  logic        sum2_flag;
  logic [31:0] sum2_integ2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum2_valid <= 1'b0;
    end else begin
      sum2_valid <= sum1_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum2_sensor <= sum1_sensor;
    sum2_fire <= sum1_fire;
    sum2_flag <= sum1_flag;
    sum2_integ2 <= sum1_read_integ2 + sum1_integ1;
  end

  assign i2_wr_en = sum2_valid || clear_active;
  assign i2_wr_addr = clear_active ? clear_addr : sum2_sensor;
  assign i2_wr_data = clear_active ? 32'd0 : sum2_integ2;

  // COMB JOB QUEUE
  // Two slots used in turn, each word is {flag, sensor, i2'}.
  logic        queue_push;
  logic        queue_pop;
  logic        queue_head;
  logic        queue_tail;
  logic [40:0] queue_job;
  logic        slot0_full;
  logic        slot1_full;
  logic        slot0_load;
  logic        slot1_load;
  logic        slot0_clk;
  logic        slot1_clk;
  logic [40:0] slot0_job;
  logic [40:0] slot1_job;
  logic        head_full;

  assign queue_push = sum2_valid && sum2_fire;
  assign queue_job = {sum2_flag, sum2_sensor, sum2_integ2};
  assign slot0_load = queue_push && !queue_tail;
  assign slot1_load = queue_push && queue_tail;
  assign head_full = queue_head ? slot1_full : slot0_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_full <= 1'b0;
      slot1_full <= 1'b0;
      queue_head <= 1'b0;
      queue_tail <= 1'b0;
    end else begin
      if (slot0_load) begin
        slot0_full <= 1'b1;
      end else if (queue_pop && !queue_head) begin
        slot0_full <= 1'b0;
      end
      if (slot1_load) begin
        slot1_full <= 1'b1;
      end else if (queue_pop && queue_head) begin
        slot1_full <= 1'b0;
      end
      if (queue_push) begin
        queue_tail <= !queue_tail;
      end
      if (queue_pop) begin
        queue_head <= !queue_head;
      end
    end
  end

  demod_clock_gate u_gate_slot0 (
    .clk_in      (clk),
    .enable      (slot0_load),
    .test_enable (scan_en),
    .clk_out     (slot0_clk)
  );

  demod_clock_gate u_gate_slot1 (
    .clk_in      (clk),
    .enable      (slot1_load),
    .test_enable (scan_en),
    .clk_out     (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_job <= queue_job;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_job <= queue_job;
  end

  // COMB SERVICE
  // A job holds the single port for three cycles: read, capture, then
  // compute and write.
  logic        service_read;
  logic        service_capture;
  logic        service_write;
  logic        job_start;
  logic        job_clk;
  logic [7:0]  job_sensor;
  logic [31:0] job_integ2;
  logic        job_flag;

  assign job_start = head_full && !service_read && !service_capture;
  assign queue_pop = job_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      service_read <= 1'b0;
      service_capture <= 1'b0;
      service_write <= 1'b0;
    end else begin
      service_read <= job_start;
      service_capture <= service_read;
      service_write <= service_capture;
    end
  end

  demod_clock_gate u_gate_job (
    .clk_in      (clk),
    .enable      (job_start),
    .test_enable (scan_en),
    .clk_out     (job_clk)
  );

  always_ff @(posedge job_clk) begin
    {job_flag, job_sensor, job_integ2} <= queue_head ? slot1_job : slot0_job;
  end

  // COMB MEMORY CAPTURE
  logic        delay_clk;
  logic [31:0] delay_p1;                // i2' of the previous output
  logic [31:0] delay_p2;                // i2' of the one before

  demod_clock_gate u_gate_delay (
    .clk_in      (clk),
    .enable      (service_capture),
    .test_enable (scan_en),
    .clk_out     (delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay_p1 <= comb_rdata[31:0];
    delay_p2 <= comb_rdata[63:32];
  end

  // COMB ARITHMETIC
  // The memory keeps the last two i2' values rather than the comb delays
  // z1 = p1 and z2 = p1 - p2, so the write word comes straight from
  // registers and leaves the SRAM's hold delay room in the cycle. Then
  // y = i2' - 2 p1 + p2, reduced to two terms in carry-save form for one
  // carry chain. The +1 of the two's complement of 2 p1 is the carry in.
  logic [31:0] comb_twice;
  logic [31:0] comb_sum;
  logic [30:0] comb_carry;
  logic [31:0] comb_y;

  assign comb_twice = {delay_p1[30:0], 1'b0};
  assign comb_sum = job_integ2 ^ ~comb_twice ^ delay_p2;
  assign comb_carry = (job_integ2[30:0] & ~comb_twice[30:0])
                    | (job_integ2[30:0] & delay_p2[30:0])
                    | (~comb_twice[30:0] & delay_p2[30:0]);
  assign comb_y = comb_sum + {comb_carry, 1'b0} + 32'd1;

  assign comb_en = service_read || service_write || clear_active;
  assign comb_we = service_write || clear_active;
  assign comb_addr = clear_active ? clear_addr : job_sensor;
  assign comb_wdata = clear_active ? 64'd0 : {delay_p1, job_integ2};

  // OUTPUT REGISTER
  logic result_clk;

  demod_clock_gate u_gate_result (
    .clk_in      (clk),
    .enable      (service_write),
    .test_enable (scan_en),
    .clk_out     (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= service_write;
    end
  end

  always_ff @(posedge result_clk) begin
    out_sensor <= job_sensor;
    out_flag <= job_flag;
    out_y <= comb_y;
  end

  assign idle = !(sample_valid || read_valid || capture_valid || sum1_valid || sum2_valid
                  || slot0_full || slot1_full || service_read || service_capture || service_write);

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

  // Both integrators are written before a sample four or more cycles later
  // reads them, so no update is held for a bypass. The upstream guard keeps
  // one sensor six cycles apart, and this checks the three cycles that count.
  always_ff @(posedge clk) begin
    if (checks_on && sample_valid && read_valid) begin
      assert (read_sensor != sample_sensor);
    end
    if (checks_on && sample_valid && capture_valid) begin
      assert (capture_sensor != sample_sensor);
    end
    if (checks_on && sample_valid && sum1_valid) begin
      assert (sum1_sensor != sample_sensor);
    end
  end

  // A job that finds both slots taken would be lost.
  always_ff @(posedge clk) begin
    if (checks_on && queue_push) begin
      assert (!(slot0_full && slot1_full) || queue_pop);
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
