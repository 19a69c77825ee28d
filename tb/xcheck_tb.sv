module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // CLOCKS

  localparam real CLK_PERIOD_NS = 7.5;
  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_START_NS = 3.3;
  localparam real DRIVE_DELAY_NS = 1.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // DEVICE UNDER TEST

  // Every input that the interface lets float starts unknown. The bench
  // gives each control input a value only from the end of the reset on.
  // By default both resets are low from time zero and so give no falling
  // edge. With +start=unknown they are unknown until the reset begins.
  logic        rst_n = $test$plusargs("start=unknown") ? 1'bx : 1'b0;
  logic        presetn = $test$plusargs("start=unknown") ? 1'bx : 1'b0;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in;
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
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // REGISTER MAP

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_FRAME_LEN = 8'h04;
  localparam logic [7:0] ADDR_SHIFTS = 8'h08;
  localparam logic [7:0] ADDR_INIT = 8'h0C;
  localparam logic [7:0] ADDR_CMD = 8'h10;
  localparam logic [7:0] ADDR_STATUS = 8'h14;
  localparam logic [7:0] ADDR_UNMAPPED = 8'h18;
  localparam logic [7:0] ADDR_COUNTERS = 8'h20;
  localparam int COUNTERS = 6;

  localparam logic [31:0] CTRL_RUN_TRACKING = 32'h0000_007F;
  localparam logic [31:0] CMD_SNAPSHOT = 32'h2;
  localparam logic [31:0] STATUS_BUSY = 32'h0000_000E;

  // LIMITS

  localparam real RESET_NS = 80.0;
  localparam real UNKNOWN_START_NS = 100.0;
  localparam int SENSORS = 6;
  localparam int FRAMES = 24;
  localparam int APB_WAIT_LIMIT = 16;
  localparam int STATUS_POLL_LIMIT = 200;
  localparam int DRAIN_CYCLES = 200;
  localparam real WATCHDOG_NS = 100000.0;
  localparam int MAX_PRINTED = 10;

  // CHECKS

  int  errors = 0;
  int  words = 0;
  int  reads = 0;
  bit  released = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED) begin
      $display("xcheck: FAIL %s at %0.1f ns", message, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (released) begin
      if ($isunknown(m_axis_tvalid)) begin
        fail("m_axis_tvalid is unknown");
      end else if (m_axis_tvalid && $isunknown(m_axis_tdata)) begin
        fail($sformatf("m_axis_tdata is %h while m_axis_tvalid is 1", m_axis_tdata));
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        words++;
      end
    end
  end

  always @(negedge pclk) begin
    if (released) begin
      if ($isunknown(apb_ready)) begin
        fail("apb_ready is unknown");
      end
      if ($isunknown(apb_slverr)) begin
        fail("apb_slverr is unknown");
      end
    end
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "xcheck: FAIL bench still running at %0.0f ns", WATCHDOG_NS);
  end

  // APB
  // Address, write and write data stay unknown outside a transfer, and the
  // write data during a read, as APB allows.

  task automatic apb_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 'x;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_enable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_ready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        $fatal(1, "xcheck: FAIL apb_ready stays low at address %h", address);
      end
    end
    read_data = apb_rdata;
    error = apb_slverr;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 'x;
    apb_addr = 'x;
    apb_wdata = 'x;
  endtask

  task automatic apb_read(input logic [7:0] address, output logic [31:0] read_data);
    logic error;
    apb_access(1'b0, address, 'x, read_data, error);
    reads++;
    if ($isunknown(read_data)) begin
      fail($sformatf("apb_rdata is %h when address %h is read", read_data, address));
    end
  endtask

  task automatic apb_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to address %h ends with apb_slverr %b", data, address, error));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLL_LIMIT; poll++) begin
      apb_read(ADDR_STATUS, status);
      if ((status & STATUS_BUSY) == 0) begin
        return;
      end
    end
    $fatal(1, "xcheck: FAIL STATUS still busy after %0d reads", STATUS_POLL_LIMIT);
  endtask

  task automatic read_every_register();
    logic [31:0] value;
    apb_read(ADDR_CTRL, value);
    apb_read(ADDR_FRAME_LEN, value);
    apb_read(ADDR_SHIFTS, value);
    apb_read(ADDR_INIT, value);
    apb_read(ADDR_CMD, value);
    apb_read(ADDR_STATUS, value);
    apb_read(ADDR_UNMAPPED, value);
    for (int counter = 0; counter < COUNTERS; counter++) begin
      apb_read(ADDR_COUNTERS + 8'(4 * counter), value);
    end
  endtask

  // SAMPLES
  // Outside a valid cycle the sample fields stay unknown.

  task automatic idle_input();
    fe_valid = 1'b0;
    fe_frame_start = 'x;
    fe_sensor = 'x;
    fe_sample0 = 'x;
    fe_sample1 = 'x;
    fe_sample2 = 'x;
  endtask

  task automatic send_frames();
    for (int frame = 0; frame < FRAMES; frame++) begin
      for (int sensor = 0; sensor < SENSORS; sensor++) begin
        @(posedge clk);
        #(DRIVE_DELAY_NS);
        fe_valid = 1'b1;
        fe_frame_start = (sensor == 0);
        fe_sensor = 8'(sensor);
        fe_sample0 = 16'($urandom);
        fe_sample1 = 16'($urandom);
        fe_sample2 = 16'($urandom);
        m_axis_tready = 1'($urandom);
        if ($urandom_range(3, 0) == 0) begin
          @(posedge clk);
          #(DRIVE_DELAY_NS);
          idle_input();
        end
      end
    end
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    idle_input();
    m_axis_tready = 1'b1;
    repeat (DRAIN_CYCLES) @(posedge clk);
  endtask

  // MAIN

  initial begin
    string start;

    if (!$value$plusargs("start=%s", start)) begin
      start = "low";
    end

    if (start == "unknown") begin
      #(DRIVE_DELAY_NS);
      if (!$isunknown(m_axis_tvalid) || !$isunknown(apb_ready)) begin
        $fatal(1, "xcheck: FAIL outputs are known before the first clock edge, so the start is not unknown");
      end
      #(UNKNOWN_START_NS - DRIVE_DELAY_NS);
      rst_n = 1'b0;
      presetn = 1'b0;
    end else if (start != "low") begin
      $fatal(1, "xcheck: FAIL no start named '%s'", start);
    end
    #(RESET_NS - DRIVE_DELAY_NS);

    // Control inputs take their idle values just before the release.
    idle_input();
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    m_axis_tready = 1'b1;
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;

    read_every_register();
    wait_idle();
    apb_write_word(ADDR_FRAME_LEN, SENSORS);
    apb_write_word(ADDR_CTRL, CTRL_RUN_TRACKING);
    wait_idle();
    send_frames();
    apb_write_word(ADDR_CMD, CMD_SNAPSHOT);
    wait_idle();
    read_every_register();

    $display("xcheck: %s start, %0d words taken from the stream, %0d register reads", start, words, reads);
    if (words == 0) begin
      fail("no word left the stream, so m_axis_tdata was never checked");
    end
    if (errors == 0) begin
      $display("xcheck: PASS");
    end else begin
      $error("xcheck: %0d unknown outputs", errors);
    end
    $finish;
  end

endmodule
