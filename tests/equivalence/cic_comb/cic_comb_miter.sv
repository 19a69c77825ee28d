// Equivalence of the CIC unit with the mainline unit of commit 3b335df.
module cic_comb_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        in_valid,
  input logic [7:0]  in_sensor,
  input logic        in_fire,
  input logic        in_flag,
  input logic [31:0] in_x,
  input logic        clear_active,
  input logic [7:0]  clear_addr,
  input logic [31:0] i1_rd_data,
  input logic [31:0] i2_rd_data,
  input logic [63:0] comb_rdata
);

  // The mainline unit keeps the comb delays {z2, z1} and this one the last
  // two i2' values {p2, p1}, with z1 = p1 and z2 = p1 - p2. The memories are
  // not modelled, and their read data are free inputs. That is sound because
  // both memories start from a clear, which writes zeros in both forms, and
  // the checks below make every later write go to the same address of both
  // with the mainline word equal to the mapped new word. By induction over
  // the writes each mainline word is then the mapped new word, and a free
  // read word covers every content. The integrator memories are written
  // alike, so both units read the same data there.
  function automatic logic [63:0] mainline_word(input logic [63:0] word);
    return {word[31:0] - word[63:32], word[31:0]};
  endfunction

  // UNITS
  logic        old_i1_rd_en,  new_i1_rd_en;
  logic [7:0]  old_i1_rd_addr, new_i1_rd_addr;
  logic        old_i1_wr_en,  new_i1_wr_en;
  logic [7:0]  old_i1_wr_addr, new_i1_wr_addr;
  logic [31:0] old_i1_wr_data, new_i1_wr_data;
  logic        old_i2_rd_en,  new_i2_rd_en;
  logic [7:0]  old_i2_rd_addr, new_i2_rd_addr;
  logic        old_i2_wr_en,  new_i2_wr_en;
  logic [7:0]  old_i2_wr_addr, new_i2_wr_addr;
  logic [31:0] old_i2_wr_data, new_i2_wr_data;
  logic        old_comb_en,   new_comb_en;
  logic        old_comb_we,   new_comb_we;
  logic [7:0]  old_comb_addr, new_comb_addr;
  logic [63:0] old_comb_wdata, new_comb_wdata;
  logic        old_out_valid, new_out_valid;
  logic [7:0]  old_out_sensor, new_out_sensor;
  logic        old_out_flag,  new_out_flag;
  logic [31:0] old_out_y,     new_out_y;
  logic        old_idle,      new_idle;

  demod_cic_old u_old (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_sensor    (in_sensor),
    .in_fire      (in_fire),
    .in_flag      (in_flag),
    .in_x         (in_x),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .i1_rd_en     (old_i1_rd_en),
    .i1_rd_addr   (old_i1_rd_addr),
    .i1_rd_data   (i1_rd_data),
    .i1_wr_en     (old_i1_wr_en),
    .i1_wr_addr   (old_i1_wr_addr),
    .i1_wr_data   (old_i1_wr_data),
    .i2_rd_en     (old_i2_rd_en),
    .i2_rd_addr   (old_i2_rd_addr),
    .i2_rd_data   (i2_rd_data),
    .i2_wr_en     (old_i2_wr_en),
    .i2_wr_addr   (old_i2_wr_addr),
    .i2_wr_data   (old_i2_wr_data),
    .comb_en      (old_comb_en),
    .comb_we      (old_comb_we),
    .comb_addr    (old_comb_addr),
    .comb_wdata   (old_comb_wdata),
    .comb_rdata   (mainline_word(comb_rdata)),
    .out_valid    (old_out_valid),
    .out_sensor   (old_out_sensor),
    .out_flag     (old_out_flag),
    .out_y        (old_out_y),
    .idle         (old_idle)
  );

  demod_cic u_new (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_sensor    (in_sensor),
    .in_fire      (in_fire),
    .in_flag      (in_flag),
    .in_x         (in_x),
    .clear_active (clear_active),
    .clear_addr   (clear_addr),
    .i1_rd_en     (new_i1_rd_en),
    .i1_rd_addr   (new_i1_rd_addr),
    .i1_rd_data   (i1_rd_data),
    .i1_wr_en     (new_i1_wr_en),
    .i1_wr_addr   (new_i1_wr_addr),
    .i1_wr_data   (new_i1_wr_data),
    .i2_rd_en     (new_i2_rd_en),
    .i2_rd_addr   (new_i2_rd_addr),
    .i2_rd_data   (i2_rd_data),
    .i2_wr_en     (new_i2_wr_en),
    .i2_wr_addr   (new_i2_wr_addr),
    .i2_wr_data   (new_i2_wr_data),
    .comb_en      (new_comb_en),
    .comb_we      (new_comb_we),
    .comb_addr    (new_comb_addr),
    .comb_wdata   (new_comb_wdata),
    .comb_rdata   (comb_rdata),
    .out_valid    (new_out_valid),
    .out_sensor   (new_out_sensor),
    .out_flag     (new_out_flag),
    .out_y        (new_out_y),
    .idle         (new_idle)
  );

  // REGISTER CORRESPONDENCE
  // Each group is a stage of both units. All but the comb delays are equal
  // copies; the delays are mapped. The latches are those of the clock gates.
  logic same_sample, same_read, same_capture, same_sum1, same_sum2;
  logic same_queue, same_slots, same_service, same_job, same_delay;
  logic same_result, same_gates, registers_match;

  assign same_sample = u_old.sample_valid == u_new.sample_valid
      && u_old.sample_sensor == u_new.sample_sensor && u_old.sample_fire == u_new.sample_fire
      && u_old.sample_flag == u_new.sample_flag && u_old.sample_x == u_new.sample_x;
  assign same_read = u_old.read_valid == u_new.read_valid
      && u_old.read_sensor == u_new.read_sensor && u_old.read_fire == u_new.read_fire
      && u_old.read_flag == u_new.read_flag && u_old.read_x == u_new.read_x;
  assign same_capture = u_old.capture_valid == u_new.capture_valid
      && u_old.capture_sensor == u_new.capture_sensor && u_old.capture_fire == u_new.capture_fire
      && u_old.capture_flag == u_new.capture_flag && u_old.capture_x == u_new.capture_x
      && u_old.capture_integ1 == u_new.capture_integ1;
  assign same_sum1 = u_old.sum1_valid == u_new.sum1_valid
      && u_old.sum1_sensor == u_new.sum1_sensor && u_old.sum1_fire == u_new.sum1_fire
      && u_old.sum1_flag == u_new.sum1_flag && u_old.sum1_integ1 == u_new.sum1_integ1
      && u_old.sum1_read_integ2 == u_new.sum1_read_integ2;
  assign same_sum2 = u_old.sum2_valid == u_new.sum2_valid
      && u_old.sum2_sensor == u_new.sum2_sensor && u_old.sum2_fire == u_new.sum2_fire
      && u_old.sum2_flag == u_new.sum2_flag && u_old.sum2_integ2 == u_new.sum2_integ2;
  assign same_queue = u_old.slot0_full == u_new.slot0_full && u_old.slot1_full == u_new.slot1_full
      && u_old.queue_head == u_new.queue_head && u_old.queue_tail == u_new.queue_tail;
  assign same_slots = u_old.slot0_job == u_new.slot0_job && u_old.slot1_job == u_new.slot1_job;
  assign same_service = u_old.service_read == u_new.service_read
      && u_old.service_capture == u_new.service_capture
      && u_old.service_write == u_new.service_write;
  assign same_job = u_old.job_sensor == u_new.job_sensor && u_old.job_integ2 == u_new.job_integ2
      && u_old.job_flag == u_new.job_flag;
  assign same_delay = u_old.delay_z1 == u_new.delay_p1
      && u_old.delay_z2 == u_new.delay_p1 - u_new.delay_p2;
  assign same_result = u_old.out_valid == u_new.out_valid && u_old.out_sensor == u_new.out_sensor
      && u_old.out_flag == u_new.out_flag && u_old.out_y == u_new.out_y;
  assign same_gates =
      u_old.u_gate_slot0.u_cell.enable_latched == u_new.u_gate_slot0.u_cell.enable_latched
      && u_old.u_gate_slot1.u_cell.enable_latched == u_new.u_gate_slot1.u_cell.enable_latched
      && u_old.u_gate_job.u_cell.enable_latched == u_new.u_gate_job.u_cell.enable_latched
      && u_old.u_gate_delay.u_cell.enable_latched == u_new.u_gate_delay.u_cell.enable_latched
      && u_old.u_gate_result.u_cell.enable_latched == u_new.u_gate_result.u_cell.enable_latched;
  assign registers_match = same_sample && same_read && same_capture && same_sum1 && same_sum2
      && same_queue && same_slots && same_service && same_job && same_delay && same_result
      && same_gates;

  // POWER-UP
  // Until the first clock edge both units hold their power-up values, taken
  // to correspond. Only an asynchronous reset can change them before that
  // edge, and it sets the same registers to the same values in both.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (registers_match);
    end
  end

  // CHECKS
  always_comb begin
    // Outputs.
    assert (old_out_valid == new_out_valid);
    assert (old_out_sensor == new_out_sensor);
    assert (old_out_flag == new_out_flag);
    assert (old_out_y == new_out_y);
    assert (old_idle == new_idle);
    // Integrator memory ports.
    assert (old_i1_rd_en == new_i1_rd_en);
    assert (old_i1_rd_addr == new_i1_rd_addr);
    assert (old_i1_wr_en == new_i1_wr_en);
    assert (old_i1_wr_addr == new_i1_wr_addr);
    assert (old_i1_wr_data == new_i1_wr_data);
    assert (old_i2_rd_en == new_i2_rd_en);
    assert (old_i2_rd_addr == new_i2_rd_addr);
    assert (old_i2_wr_en == new_i2_wr_en);
    assert (old_i2_wr_addr == new_i2_wr_addr);
    assert (old_i2_wr_data == new_i2_wr_data);
    // Comb memory port, the write word through the mapping.
    assert (old_comb_en == new_comb_en);
    assert (old_comb_we == new_comb_we);
    assert (old_comb_addr == new_comb_addr);
    assert (old_comb_wdata == mainline_word(new_comb_wdata));
    // Register correspondence, the lemmas that the induction rests on.
    assert (same_sample);
    assert (same_read);
    assert (same_capture);
    assert (same_sum1);
    assert (same_sum2);
    assert (same_queue);
    assert (same_slots);
    assert (same_service);
    assert (same_job);
    assert (same_delay);
    assert (same_result);
    assert (same_gates);
  end

  // REACH
  // The proof is not vacuous: after a reset, a comb result leaves both
  // units, and a write of the comb memory is seen.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_comb begin
    cover (reset_seen && rst_n && new_comb_we && !clear_active && new_comb_wdata[63:32] != 32'd0);
    cover (reset_seen && rst_n && new_out_valid && new_out_y != 32'd0);
  end

endmodule
