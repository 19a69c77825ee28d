module shift_change_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_START_NS = 3.3;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real PI = 3.14159265358979;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_FRAME_LEN = 8'h04;
  localparam logic [7:0] ADDR_SHIFTS = 8'h08;
  localparam logic [7:0] ADDR_CMD = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;
  localparam logic [7:0] ADDR_COUNTERS = 8'h20;

  localparam logic [31:0] STATUS_CLEARING = 32'h02;
  localparam logic [31:0] STATUS_CFG_BUSY = 32'h04;
  localparam logic [31:0] STATUS_SNAP_BUSY = 32'h08;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h10;
  localparam logic [31:0] CMD_SNAPSHOT = 32'h2;

  localparam int RESET_PCLK_CYCLES = 8;
  localparam int CLEAR_WAIT_CYCLES = 400;    // past the clear after the core reset
  localparam int DRAIN_CYCLES = 120;         // pipeline and FIFO after the last sample
  localparam int POLL_LIMIT = 200;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int MAX_PRINTED = 20;

  // SETTINGS
  real         clk_period_ns = 7.5;
  logic [31:0] ctrl_before = 32'h0000_007F;
  logic [31:0] ctrl_after = 32'h0000_007F;
  int          frame_len = 24;
  logic [31:0] shifts_before = 32'h0000_040F;
  logic [31:0] shifts_after = 32'h0000_0400;
  int          change_samples = 1512;
  int          frames = 126;
  string       trace_name = "shift_change.trace";

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  bit   clk_ready = 1'b0;

  initial begin
    real half_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    half_ns = real'(longint'($ceil(clk_period_ns * 500.0 - 1.0e-6))) / 1000.0;
    clk_period_ns = 2.0 * half_ns;
    clk_ready = 1'b1;
    forever begin
      #(half_ns) clk = 1'b1;
      #(half_ns) clk = 1'b0;
    end
  end

  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Rising edges of clk are numbered from 1, and a value driven after edge k is taken at edge k + 1.
  longint edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // DEVICE UNDER TEST
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        fe_valid = 1'b0;
  logic        fe_frame_start = 1'b0;
  logic [7:0]  fe_sensor = 8'h00;
  logic [15:0] fe_sample0 = 16'h0000;
  logic [15:0] fe_sample1 = 16'h0000;
  logic [15:0] fe_sample2 = 16'h0000;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [47:0] m_axis_tdata;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [7:0]  apb_addr = 8'h00;
  logic [31:0] apb_wdata = 32'h0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic [8:0]  scan_out;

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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (9'h000),
    .scan_out       (scan_out)
  );

  // ERRORS AND TRACE
  int errors = 0;
  int trace = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED) $display("shift_change_tb: FAIL %s [%0.3f ns]", message, $realtime);
  endfunction

  task automatic finish_run();
    if (trace != 0) begin
      $fdisplay(trace, "end %0d", edge_count);
      $fclose(trace);
    end
    if (errors == 0) $display("shift_change_tb: PASS trace in %s", trace_name);
    else $display("shift_change_tb: FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    #(2.0e6);
    fail("watchdog: the run did not end by 2 ms");
    finish_run();
  end

  // APB MASTER
  logic [31:0] read_data;
  real         access_end_ns;
  longint      access_end_edge;

  task automatic bus_access(bit write, logic [7:0] address, logic [31:0] data);
    int waits;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'h0;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_ready === 1'b1) break;
      waits++;
      if (waits >= APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to 0x%02h hangs", address));
        finish_run();
      end
    end
    read_data = apb_rdata;
    if (apb_slverr !== 1'b0) fail($sformatf("apb_slverr in an access to 0x%02h", address));
    if (!write && $isunknown(apb_rdata)) fail($sformatf("apb_rdata is unknown in a read of 0x%02h", address));
    @(posedge pclk);
    access_end_ns = $realtime;
    access_end_edge = edge_count;
    #(DRIVE_DELAY_NS);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    bus_access(1'b1, address, data);
  endtask

  task automatic read_register(logic [7:0] address);
    bus_access(1'b0, address, 32'h0);
  endtask

  logic [31:0] counters[6];

  task automatic read_counters();
    for (int index = 0; index < 6; index++) begin
      read_register(ADDR_COUNTERS + 8'(4 * index));
      counters[index] = read_data;
    end
  endtask

  task automatic wait_status_clear(logic [31:0] mask, string what);
    int polls;
    polls = 0;
    do begin
      read_register(ADDR_STATUS);
      polls++;
      if (polls > POLL_LIMIT) begin
        fail($sformatf("%s: STATUS stays 0x%08h", what, read_data));
        finish_run();
      end
    end while ((read_data & mask) != 0);
  endtask

  // TAKE OF THE IMAGE
  // The interface places the core's take of an image only within the
  // handshake's crossing, a few cycles wide, so the core control's take strobe
  // is probed for the exact edge. The edge must still fall between the end of
  // the APB write and the STATUS read that finds CFG_BUSY low.
  longint take_edges[$];
  real    take_times_ns[$];

  always @(negedge clk) begin
    if (rst_n === 1'b1 && dut.u_ctrl.cfg_take === 1'b1) begin
      take_edges.push_back(edge_count + 1);
      take_times_ns.push_back($realtime + clk_period_ns / 2.0);
      if (trace != 0) $fdisplay(trace, "take %0d", edge_count + 1);
    end
  end

  // TAKE AND COPY OF A SNAPSHOT
  // The take is probed at the core control's take strobe, as for the image.
  // The copy is probed at the enable of the APB side's copy gate, which the
  // gate samples while pclk is low, and logged with the last clk edge before
  // the pclk edge that copies. No pclk edge meets a clk edge at 7.5 or
  // 6.667 ns, so edge_count is settled there.
  bit copy_next = 1'b0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && dut.u_ctrl.snap_take === 1'b1 && trace != 0) begin
      $fdisplay(trace, "snap_take %0d", edge_count + 1);
    end
  end

  always @(negedge pclk) copy_next = presetn === 1'b1 && dut.u_regs.snap_done === 1'b1;

  always @(posedge pclk) begin
    if (copy_next && trace != 0) $fdisplay(trace, "snap_copy %0d", edge_count);
  end

  // OUTPUT STREAM
  // Judged at the falling edge, and the word leaves at the rising edge after it.
  int words = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && clk_ready) begin
      if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid is unknown");
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if ($isunknown(m_axis_tdata)) fail("m_axis_tdata is unknown while m_axis_tvalid is high");
        words++;
        if (trace != 0) $fdisplay(trace, "word %0d %012h", edge_count + 1, m_axis_tdata);
      end
    end
  end

  // SAMPLES
  // Three coupler outputs 120 degrees apart, with an amplitude, a centre and a
  // phase rate of each sensor's own and a little noise, so the trackers move.
  logic [15:0] noise_lfsr = 16'h6B1D;
  longint      samples_sent = 0;

  function automatic logic [15:0] noise();
    noise_lfsr = {noise_lfsr[14:0], noise_lfsr[15] ^ noise_lfsr[14] ^ noise_lfsr[12] ^ noise_lfsr[3]};
    return {8'h00, noise_lfsr[7:0]};
  endfunction

  function automatic logic [15:0] coupler(int sensor, int frame, int port);
    real amplitude;
    real centre;
    real phase;
    amplitude = 9000.0 + 300.0 * real'(sensor);
    centre = 32768.0 + 150.0 * real'(sensor - 12);
    phase = 0.4 * real'(sensor) + (0.03 + 0.004 * real'(sensor)) * real'(frame)
            + 2.0 * $sin(0.011 * real'(frame) + real'(sensor));
    return 16'(int'(centre + amplitude * $cos(phase - 2.0 * PI * real'(port) / 3.0))) + noise() - 16'd128;
  endfunction

  task automatic send_frames(int first_frame, int frames);
    for (int frame = first_frame; frame < first_frame + frames; frame++) begin
      for (int sensor = 0; sensor < frame_len; sensor++) begin
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        fe_valid = 1'b1;
        fe_frame_start = (sensor == 0);
        fe_sensor = 8'(sensor);
        fe_sample0 = coupler(sensor, frame, 0);
        fe_sample1 = coupler(sensor, frame, 1);
        fe_sample2 = coupler(sensor, frame, 2);
        $fdisplay(trace, "sample %0d %0d %0d %04h %04h %04h", edge_count + 1, fe_frame_start, sensor, fe_sample0,
                  fe_sample1, fe_sample2);
        samples_sent++;
      end
    end
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    fe_valid = 1'b0;
    fe_frame_start = 1'b0;
  endtask

  // MAIN SEQUENCE
  // Exactly one register changes in a run, so the stream meets one image.
  real         write_end_ns;
  real         busy_clear_ns;
  logic [7:0]  change_address;
  logic [31:0] change_before;
  logic [31:0] change_after;
  string       change_name;
  longint      snapshot_write_edge;
  longint      snapshot_read_edge;

  initial begin
    void'($value$plusargs("ctrl_before=%h", ctrl_before));
    void'($value$plusargs("ctrl_after=%h", ctrl_after));
    void'($value$plusargs("shifts_before=%h", shifts_before));
    void'($value$plusargs("shifts_after=%h", shifts_after));
    void'($value$plusargs("frame_len=%d", frame_len));
    void'($value$plusargs("change_samples=%d", change_samples));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("trace=%s", trace_name));
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("shift_change_tb: FAIL cannot write %s", trace_name);
      $finish;
    end
    if (ctrl_after != ctrl_before && shifts_after != shifts_before) begin
      fail("CTRL and SHIFTS both change, which needs two images");
      finish_run();
    end
    if (ctrl_after != ctrl_before) begin
      change_address = ADDR_CTRL;
      change_name = "CTRL";
      change_before = ctrl_before;
      change_after = ctrl_after;
    end
    else begin
      change_address = ADDR_SHIFTS;
      change_name = "SHIFTS";
      change_before = shifts_before;
      change_after = shifts_after;
    end
    wait (clk_ready);
    $fdisplay(trace, "period %0.3f", clk_period_ns);
    $fdisplay(trace, "ctrl %08h %08h", ctrl_before, ctrl_after);
    $fdisplay(trace, "frame_len %0d", frame_len);
    $fdisplay(trace, "shifts %08h %08h", shifts_before, shifts_after);

    // both resets, then the configuration and the clear
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    write_register(ADDR_FRAME_LEN, frame_len);
    write_register(ADDR_SHIFTS, shifts_before);
    write_register(ADDR_CTRL, ctrl_before);
    repeat (CLEAR_WAIT_CYCLES) @(posedge clk);
    wait_status_clear(STATUS_CLEARING | STATUS_CFG_BUSY | STATUS_CORE_RESET, "clear after the resets");
    $fdisplay(trace, "stream %0d", edge_count);

    fork
      send_frames(0, frames);
      begin
        wait (samples_sent >= change_samples);
        write_register(change_address, change_after);
        write_end_ns = access_end_ns;
        read_register(ADDR_STATUS);
        if ((read_data & STATUS_CFG_BUSY) == 0) begin
          fail($sformatf("CFG_BUSY is low in the read after the %s write", change_name));
        end
        wait_status_clear(STATUS_CFG_BUSY, $sformatf("%s write", change_name));
        busy_clear_ns = access_end_ns;
        $fdisplay(trace, "write %0.3f %0.3f", write_end_ns, busy_clear_ns);

        // snapshot while the stream runs
        write_register(ADDR_CMD, CMD_SNAPSHOT);
        snapshot_write_edge = access_end_edge;
        wait_status_clear(STATUS_SNAP_BUSY, "snapshot while samples stream");
        snapshot_read_edge = access_end_edge;
        read_counters();
        $fdisplay(trace, "snapshot %0d %0d %0d %0d %0d %0d %0d %0d", snapshot_write_edge, snapshot_read_edge,
                  counters[0], counters[1], counters[2], counters[3], counters[4], counters[5]);
      end
    join

    // the take of the changed image
    begin
      int taken;
      taken = 0;
      foreach (take_times_ns[index]) begin
        if (take_times_ns[index] > write_end_ns) begin
          taken++;
          if (take_times_ns[index] >= busy_clear_ns) begin
            fail($sformatf("take at edge %0d (%0.3f ns) after the read that finds CFG_BUSY low at %0.3f ns",
                           take_edges[index], take_times_ns[index], busy_clear_ns));
          end
          else begin
            $display("shift_change_tb: %s 0x%08h -> 0x%08h taken at edge %0d (%0.3f ns), %0.1f ns after the write and %0.1f ns before CFG_BUSY read low",
                     change_name, change_before, change_after, take_edges[index], take_times_ns[index],
                     take_times_ns[index] - write_end_ns, busy_clear_ns - take_times_ns[index]);
          end
        end
      end
      if (taken != 1) fail($sformatf("%0d takes after the %s write, not one", taken, change_name));
    end

    // drain, then the counters
    repeat (DRAIN_CYCLES) @(posedge clk);
    write_register(ADDR_CMD, CMD_SNAPSHOT);
    wait_status_clear(STATUS_SNAP_BUSY, "snapshot");
    read_counters();
    $fdisplay(trace, "counters %0d %0d %0d %0d %0d %0d", counters[0], counters[1], counters[2], counters[3],
              counters[4], counters[5]);
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid still high after the drain");
    $display("shift_change_tb: %0d samples sent, %0d words received", samples_sent, words);
    finish_run();
  end

endmodule
