module demod_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // verilator lint_off ZERODLY

  // CLOCKS

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_START_NS = 3.3;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real TRAFFIC_DELAY_NS = 1.5;

  real clk_period_ns = 7.5;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint clk_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // pclk starts 3.3 ns late, so no pclk edge ever meets a clk edge or a drive time
  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  // DEVICE UNDER TEST

  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = 9'h000;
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
  localparam logic [7:0] ADDR_COUNTERS = 8'h20;

  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0000;
  localparam logic [31:0] FRAME_LEN_DEFAULT = 32'h0000_0100;
  localparam logic [31:0] SHIFTS_DEFAULT = 32'h0000_0A08;
  localparam logic [31:0] INIT_DEFAULT = 32'h1000_8000;

  localparam logic [31:0] CTRL_MASK = 32'h0000_007F;
  localparam logic [31:0] FRAME_LEN_MASK = 32'h0000_01FF;
  localparam logic [31:0] SHIFTS_MASK = 32'h0000_0F0F;

  localparam logic [31:0] CMD_CLEAR = 32'h1;
  localparam logic [31:0] CMD_SNAPSHOT = 32'h2;

  localparam logic [31:0] STATUS_RUNNING = 32'h01;
  localparam logic [31:0] STATUS_CLEARING = 32'h02;
  localparam logic [31:0] STATUS_CFG_BUSY = 32'h04;
  localparam logic [31:0] STATUS_SNAP_BUSY = 32'h08;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h10;
  localparam logic [31:0] STATUS_IN_CORE_RESET = STATUS_CORE_RESET | STATUS_CFG_BUSY;

  localparam int ACCEPTED = 0;
  localparam int DROPPED = 1;
  localparam int FRAME_ERRORS = 2;
  localparam int OUTPUTS = 3;
  localparam int LOST = 4;
  localparam int SATURATIONS = 5;

  string counter_names[6] = '{"ACCEPTED", "DROPPED", "FRAME_ERRORS", "OUTPUTS", "LOST", "SATURATIONS"};

  // STIMULUS FORMAT

  localparam logic [3:0] OP_SAMPLE = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_IDLE = 4'd2;
  localparam logic [3:0] OP_CORE_RESET = 4'd3;
  localparam logic [3:0] OP_APB_RESET = 4'd4;
  localparam logic [3:0] OP_READY = 4'd5;
  localparam logic [3:0] OP_END = 4'd15;

  // LIMITS

  localparam int RESET_PCLK_CYCLES = 4;
  localparam int END_IDLE_CYCLES = 400;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int STATUS_POLL_LIMIT = 2000;
  localparam int MAX_PRINTED_ERRORS = 40;
  localparam int MAX_PRINTED_MISMATCHES = 8;
  localparam int SWEEP_STEP_LIMIT = 48;

  // clear after a core reset
  localparam logic [31:0] INIT_PROGRAMMED = 32'h0C00_7400;   // init_reset
  localparam logic [31:0] FIRST_FRAME_SAMPLES = 32'd256;
  localparam int CLEAR_DRAIN_CYCLES = 2;
  localparam int CLEAR_SWEEP_CYCLES = 256;
  localparam int WAIT_MIN_CYCLES = 8;   // release to the core's take of the first image
  localparam int WAIT_MAX_CYCLES = 11;
  localparam int FIRST_ACCEPT_MIN_CYCLES = 266;
  localparam int FIRST_ACCEPT_MAX_CYCLES = 269;
  localparam int IMAGE_SEND_EDGE = 3;   // first pclk edge after the two-flop handshake reset releases
  localparam int PROBE_FIRST = 200;
  localparam int PROBE_LAST = 400;
  localparam int BOUNDARY_STEPS = 4;
  localparam int SWITCH_TOLERANCE_CYCLES = 2;
  localparam int RELEASE_PHASES = 16;
  localparam real RELEASE_PHASE_FIRST_NS = 2.0;
  localparam real RELEASE_PHASE_STEP_NS = 3.75;
  localparam real EVENT_PHASE_NS = 1.0;
  localparam real END_TOLERANCE_NS = 80.0;
  localparam real REQUEST_LATE_NS = 2400.0;
  localparam int WATCH_QUIET_READS = 6;
  localparam int WATCH_READ_LIMIT = 2000;
  localparam int CLEAR_SAMPLES_FROM = 6;
  localparam int CLEAR_SAMPLES = 40;
  localparam int BURST_SAMPLES = 12;
  localparam int BURST_AFTER_RESET_CYCLES = 6;
  localparam int BURST_AFTER_REQUEST_CYCLES = 60;
  localparam int BURST_MARGIN_CYCLES = 40;

  // CODES

  // apb requests
  localparam int REQUEST_READ = 0;
  localparam int REQUEST_WRITE = 1;
  localparam int REQUEST_POLL = 2;
  localparam int REQUEST_SNAPSHOT = 3;
  localparam int REQUEST_COUNTERS = 4;

  // write outcomes
  localparam int WRITE_OK = 0;
  localparam int WRITE_ERROR = 1;
  localparam int WRITE_UNDEFINED = 2;

  // stream checking
  localparam int STREAM_FREE = 0;
  localparam int STREAM_EXACT = 1;
  localparam int STREAM_LOSSY = 2;
  localparam int STREAM_ORDER = 3;
  localparam int STREAM_RECORD = 4;

  // tready patterns
  localparam int READY_FOLLOW = 0;
  localparam int READY_JITTER = 1;
  localparam int READY_SQUEEZE = 2;
  localparam int SQUEEZE_PHASES = 6;

  // reset kinds
  localparam int KIND_CORE = 0;
  localparam int KIND_APB = 1;
  localparam int KIND_BOTH = 2;

  // tests
  localparam int TEST_NONE = 0;
  localparam int TEST_CASE = 1;
  localparam int TEST_PRESSURE = 2;
  localparam int TEST_REGISTERS = 3;
  localparam int TEST_ERRORS = 4;
  localparam int TEST_RESET_TRAFFIC = 5;
  localparam int TEST_RESET_SWEEP = 6;
  localparam int TEST_FRAME_LENGTHS = 7;
  localparam int TEST_RESET_INIT = 8;
  localparam int TEST_CLEAR_EVENTS = 9;
  localparam int TEST_CLEAR_END = 10;
  localparam int TEST_CLEAR_WAIT = 11;

  // events during the clear after a core reset
  localparam int EVENT_NONE = 0;
  localparam int EVENT_REQUEST = 1;
  localparam int EVENT_CORE_RESET = 2;
  localparam int EVENT_APB_RESET = 3;
  localparam int EVENT_INIT_WRITE = 4;

  // memory states after a clear
  localparam int OUTCOME_PROGRAMMED = 0;
  localparam int OUTCOME_DEFAULTS = 1;
  localparam int OUTCOME_NEITHER = 2;

  // BENCH STATE

  // errors
  int errors = 0;
  int printed_errors = 0;
  string current_step = "start";

  // watchdog
  real watchdog_deadline_ns = 1.0e6;
  string watchdog_what = "start";

  // quiet samples
  logic [15:0] quiet_lfsr = 16'h5A5A;

  // reset activity
  bit monitor_on = 1'b0;
  int rst_n_rises = 0;
  int pclk_since_apb_release = 0;

  // apb master
  logic [31:0] apb_last_rdata = 32'h0;
  logic        apb_last_slverr = 1'b0;
  int          apb_last_waits = 0;
  real         apb_done_ns = 0.0;
  bit          apb_request = 1'b0;
  int          apb_request_kind = REQUEST_READ;
  bit          apb_request_now = 1'b0;
  logic [7:0]  apb_request_address = 8'h00;
  logic [31:0] apb_request_data = 32'h0;
  string       apb_request_what = "";

  // register model
  logic [31:0] shadow_ctrl = CTRL_DEFAULT;
  logic [31:0] shadow_frame_len = FRAME_LEN_DEFAULT;
  logic [31:0] shadow_shifts = SHIFTS_DEFAULT;
  logic [31:0] shadow_init = INIT_DEFAULT;
  int          config_writes = 0;
  bit          recheck_pending = 1'b0;
  logic [31:0] recheck_data = 32'h0;
  logic [31:0] recheck_previous = 32'h0;
  logic        recheck_slverr = 1'b0;

  // status
  logic [31:0] last_status = 32'h0;
  int          clearing_rises = 0;
  bit          clearing_seen = 1'b0;

  // counters
  logic [31:0] counters[6];

  // output stream
  int          stream_mode = STREAM_FREE;
  logic [47:0] stream_expected[$];
  int          stream_index = 0;
  int          words_received = 0;
  int          words_skipped = 0;
  int          overflow_words = 0;
  int          mismatches = 0;
  bit          record_times = 1'b0;
  longint      receive_cycles[$];
  bit          hold_armed = 1'b0;
  logic [47:0] held_data = 48'h0;

  // stream ready patterns
  int          squeeze_low[SQUEEZE_PHASES] = '{300, 90, 40, 160, 70, 24};
  int          squeeze_high[SQUEEZE_PHASES] = '{200, 6, 1, 12, 500, 2};
  int          ready_mode = READY_FOLLOW;
  bit          ready_case = 1'b1;
  bit          jitter_allowed = 1'b1;
  logic [15:0] ready_lfsr = 16'hB5A3;
  int          ready_low_run = 0;
  int          ready_high_hold = 0;
  int          squeeze_phase = 0;
  int          squeeze_left = 0;
  bit          squeeze_low_now = 1'b1;

  // background traffic
  bit     traffic_active = 1'b0;
  bit     traffic_stop_now = 1'b0;
  bit     traffic_stop_at_frame_end = 1'b0;
  int     traffic_frame_len = 6;
  int     traffic_index = 0;
  longint traffic_sent = 0;

  // case files
  string       cases_dir = "tests/cases";
  logic [63:0] stim[$];
  logic [47:0] expected_words[$];
  logic [31:0] expected_counters[6];
  string       case_name = "";
  bit          case_has_ready = 1'b0;

  // case runner
  longint first_valid_cycle = -1;
  longint last_valid_cycle = -1;
  bit ops_request = 1'b0;
  int ops_first = 0;
  int ops_last = 0;

  // frame checker and counter test
  logic [31:0] want[6];

  // frame length changes
  int          frame_number = 0;
  int          active_length = 256;
  bit          frame_complete = 1'b0;
  bit          frame_gap = 1'b0;
  int          frame_position = 0;
  logic [1:0]  settle_count[256];

  // resets in traffic
  string segment_case = "six";
  int    segment_setup = 0;

  // resets across the handshakes
  logic [31:0] sweep_counts[6];

  // clear after a core reset
  logic [47:0] default_words[$];
  logic [31:0] default_counters[6];
  logic [47:0] recorded_words[$];
  bit          release_armed = 1'b0;
  real         release_at_ns = 0.0;
  real         release_edge_ns = 0.0;
  real         release_ns = 0.0;
  real         last_release_ns = 0.0;
  real         boundary_ns = 0.0;
  longint      release_cycle = 0;
  bit          event_armed = 1'b0;
  int          event_kind = EVENT_NONE;
  real         event_at_ns = 0.0;
  int          clear_event = EVENT_REQUEST;
  bit          burst_armed = 1'b0;
  bit          burst_wanted = 1'b0;
  real         burst_at_ns = 0.0;
  int          burst_sent = 0;
  int          probes = 0;
  int          points = 0;
  int          judged_words = 0;
  int          dropped_judged = 0;
  int          boundary_cycles = 0;

  // main sequence
  int    test_running = TEST_NONE;
  string test_case = "";

  // ERRORS

  function automatic void fail(string message);
    errors++;
    if (printed_errors < MAX_PRINTED_ERRORS) begin
      printed_errors++;
      $display("BENCH FAIL: %s [%s, %0.1f ns]", message, current_step, $realtime);
    end
    else if (printed_errors == MAX_PRINTED_ERRORS) begin
      printed_errors++;
      $display("demod_tb: further failures are counted but not printed");
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // A step that cannot go on (a hung access or poll) ends the run at once.
  task automatic abort_run(string message);
    fail(message);
    $display("demod_tb: run stopped after a hang");
    finish_run();
  endtask

  // WATCHDOG

  function automatic void arm_watchdog(real span_ns, string what);
    watchdog_deadline_ns = $realtime + span_ns;
    watchdog_what = what;
  endfunction

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_deadline_ns) begin
        $display("BENCH FAIL: watchdog, %s did not finish by %0.0f ns", watchdog_what, watchdog_deadline_ns);
        $fatal(1, "demod_tb watchdog");
      end
    end
  end

  // CLOCK STEPS

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
  endtask

  task automatic drive_idle(longint cycles);
    for (longint i = 0; i < cycles; i++) begin
      clk_step();
      fe_valid = 1'b0;
      fe_frame_start = 1'b0;
    end
  endtask

  task automatic drive_sample(logic frame_start, logic [7:0] sensor, logic [15:0] sample0, logic [15:0] sample1,
                              logic [15:0] sample2);
    clk_step();
    fe_valid = 1'b1;
    fe_frame_start = frame_start;
    fe_sensor = sensor;
    fe_sample0 = sample0;
    fe_sample1 = sample1;
    fe_sample2 = sample2;
  endtask

  // Quiet samples stay close to the default offset, so no slice saturates at any gain below 4.
  function automatic logic [15:0] quiet_sample();
    quiet_lfsr = {quiet_lfsr[14:0], quiet_lfsr[15] ^ quiet_lfsr[14] ^ quiet_lfsr[12] ^ quiet_lfsr[3]};
    return 16'h7E00 + {6'h00, quiet_lfsr[9:0]};
  endfunction

  task automatic send(logic frame_start, logic [7:0] sensor);
    drive_sample(frame_start, sensor, quiet_sample(), quiet_sample(), quiet_sample());
  endtask

  task automatic send_frames(int frame_len, int frames);
    for (int f = 0; f < frames; f++) begin
      for (int s = 0; s < frame_len; s++) begin
        send(s == 0, 8'(s));
      end
    end
  endtask

  // RESET ACTIVITY

  always @(posedge rst_n) rst_n_rises++;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      pclk_since_apb_release <= 0;
    end
    else if (pclk_since_apb_release < 1000) begin
      pclk_since_apb_release <= pclk_since_apb_release + 1;
    end
  end

  // APB MASTER

  // Every access is made by one process, so the bus code and its checks are compiled once and not at
  // each call.
  task automatic apb_call(int kind, logic [7:0] address, logic [31:0] data, bit now, string what);
    apb_request_kind = kind;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_now = now;
    apb_request_what = what;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic reg_read(logic [7:0] address, bit now = 1'b0);
    apb_call(REQUEST_READ, address, 32'h0, now, "");
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] data, bit now = 1'b0);
    apb_call(REQUEST_WRITE, address, data, now, "");
  endtask

  task automatic wait_status_clear(logic [31:0] mask, string what);
    apb_call(REQUEST_POLL, ADDR_STATUS, mask, 1'b0, what);
  endtask

  task automatic read_counters();
    apb_call(REQUEST_COUNTERS, ADDR_COUNTERS, 32'h0, 1'b0, "");
  endtask

  task automatic take_snapshot();
    apb_call(REQUEST_SNAPSHOT, ADDR_CMD, CMD_SNAPSHOT, 1'b0, "snapshot");
  endtask

  initial begin
    int step;
    int polls;
    bit done;
    bit write;
    bit recheck;
    logic [7:0] address;
    logic [31:0] data;
    logic [31:0] previous_length;
    forever begin
      wait (apb_request);
      step = 0;
      polls = 0;
      done = 1'b0;
      while (!done) begin

        // next access of the request
        write = 1'b0;
        data = 32'h0;
        recheck = recheck_pending;
        address = apb_request_address;
        if (recheck) begin
          address = ADDR_FRAME_LEN;
        end
        else begin
          case (apb_request_kind)
            REQUEST_WRITE: begin
              write = 1'b1;
              data = apb_request_data;
            end
            REQUEST_POLL: address = ADDR_STATUS;
            REQUEST_COUNTERS: address = ADDR_COUNTERS + 8'(4 * step);
            REQUEST_SNAPSHOT: begin
              write = (step == 0);
              data = CMD_SNAPSHOT;
              address = step == 0 ? ADDR_CMD : step == 1 ? ADDR_STATUS : ADDR_COUNTERS + 8'(4 * (step - 2));
            end
            default: ;
          endcase
        end
        previous_length = shadow_frame_len;
        bus_access(write, address, data, step == 0 && apb_request_now && !recheck);

        // checks, then the step after
        if (recheck) recheck_frame_len();
        else if (write) write_checks(address, data, previous_length);
        else read_checks(address);
        case (apb_request_kind)
          REQUEST_POLL: begin
            step = 1;
            if ((apb_last_rdata & apb_request_data) == 0) done = 1'b1;
            else polls++;
          end
          REQUEST_COUNTERS: begin
            counters[step] = apb_last_rdata;
            step++;
            done = (step == 6);
          end
          REQUEST_SNAPSHOT: begin
            if (step == 1 && (apb_last_rdata & STATUS_SNAP_BUSY) != 0) begin
              polls++;
            end
            else begin
              if (step >= 2) counters[step - 2] = apb_last_rdata;
              step++;
            end
            done = (step == 8);
          end
          default: done = !recheck_pending;
        endcase
        if (polls >= STATUS_POLL_LIMIT) begin
          abort_run($sformatf("%s: STATUS stays 0x%08h after %0d reads", apb_request_what, apb_last_rdata, polls));
        end
      end
      apb_request = 1'b0;
    end
  end

  // Bus sampling is done at the falling edge, where every output of a zero-delay design has settled.
  bit snapshot_requested = 1'b0;

  task automatic bus_access(bit write, logic [7:0] address, logic [31:0] data, bit now);
    int core_rises;
    bit core_low;
    core_rises = rst_n_rises;
    core_low = (rst_n === 1'b0);
    if (!now) begin
      pclk_step();
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'h0;
    pclk_step();
    apb_enable = 1'b1;
    apb_last_waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_ready === 1'b1) begin
        break;
      end
      if (apb_ready !== 1'b0) begin
        fail($sformatf("apb_ready is unknown during an access to 0x%02h", address));
      end
      apb_last_waits++;
      if (apb_last_waits >= APB_WAIT_LIMIT) begin
        abort_run($sformatf("APB access (write %0d) to 0x%02h hangs: apb_ready low for %0d cycles", write, address,
                            apb_last_waits));
      end
    end
    apb_last_rdata = apb_rdata;
    apb_last_slverr = apb_slverr;
    if (apb_slverr !== 1'b0 && apb_slverr !== 1'b1) begin
      fail($sformatf("apb_slverr is unknown at the end of an access to 0x%02h", address));
    end
    if (!write && $isunknown(apb_rdata)) begin
      fail($sformatf("apb_rdata is unknown in a read of 0x%02h", address));
    end
    pclk_step();
    apb_done_ns = $realtime - DRIVE_DELAY_NS;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;

    // Snapshot requests in flight
    if (write && {address[7:2], 2'b00} == ADDR_CMD && data[1] && !apb_last_slverr) begin
      snapshot_requested = 1'b1;
    end

    // STATUS during a core reset
    // A snapshot request survives a core reset, so SNAP_BUSY may stay set while one that
    // this bench asked for has not yet been seen to end.
    if (!write && {address[7:2], 2'b00} == ADDR_STATUS && core_low && rst_n === 1'b0 && rst_n_rises == core_rises
        && apb_last_rdata !== STATUS_IN_CORE_RESET
        && !(snapshot_requested && apb_last_rdata === (STATUS_IN_CORE_RESET | STATUS_SNAP_BUSY))) begin
      fail($sformatf("STATUS reads 0x%08h while rst_n is low, expected 0x%08h%s", apb_last_rdata,
                     STATUS_IN_CORE_RESET, snapshot_requested ? " or 0x0000001c" : ""));
    end
    if (!write && {address[7:2], 2'b00} == ADDR_STATUS && apb_last_rdata[3] === 1'b0) begin
      snapshot_requested = 1'b0;
    end
  endtask

  // apb_ready stays low while presetn is low and for the first two pclk edges after it rises, and
  // wait states end by the fourth.
  always @(negedge pclk) begin
    if (monitor_on) begin
      if (presetn === 1'b0) begin
        if (apb_ready !== 1'b0) begin
          fail("apb_ready is not low while presetn is low");
        end
      end
      else if (pclk_since_apb_release <= 2 && apb_ready !== 1'b0) begin
        fail($sformatf("apb_ready is high %0d pclk edges after presetn rises, before the reset synchronizer can release",
                       pclk_since_apb_release));
      end
      else if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready !== 1'b1 && pclk_since_apb_release >= 4) begin
        fail($sformatf("wait state on an access to 0x%02h outside the APB reset window", apb_addr));
      end
    end
  end

  // REGISTER MODEL

  function automatic void shadow_defaults();
    shadow_ctrl = CTRL_DEFAULT;
    shadow_frame_len = FRAME_LEN_DEFAULT;
    shadow_shifts = SHIFTS_DEFAULT;
    shadow_init = INIT_DEFAULT;
    config_writes = 0;
  endfunction

  function automatic logic [7:0] word_address(logic [7:0] address);
    return {address[7:2], 2'b00};
  endfunction

  function automatic bit is_counter(logic [7:0] address);
    return word_address(address) >= ADDR_COUNTERS && word_address(address) <= ADDR_COUNTERS + 8'h14;
  endfunction

  // A FRAME_LEN write with reserved bits set is not defined, so its outcome is read back instead.
  function automatic int write_outcome(logic [7:0] address, logic [31:0] data);
    case (word_address(address))
      ADDR_CTRL, ADDR_SHIFTS, ADDR_INIT, ADDR_CMD: return WRITE_OK;
      ADDR_FRAME_LEN: begin
        if (data[31:9] != 0) return WRITE_UNDEFINED;
        if (data < 6 || data > 256) return WRITE_ERROR;
        return WRITE_OK;
      end
      default: return WRITE_ERROR;
    endcase
  endfunction

  // STATUS and the counters return 0 here, because the bench cannot predict them.
  function automatic bit expected_read(logic [7:0] address, output logic [31:0] value, output bit slverr);
    slverr = 1'b0;
    value = 32'h0;
    case (word_address(address))
      ADDR_CTRL: value = shadow_ctrl;
      ADDR_FRAME_LEN: value = shadow_frame_len;
      ADDR_SHIFTS: value = shadow_shifts;
      ADDR_INIT: value = shadow_init;
      ADDR_CMD: value = 32'h0;
      ADDR_STATUS: return 1'b0;
      default: begin
        if (is_counter(address)) return 1'b0;
        slverr = 1'b1;
      end
    endcase
    return 1'b1;
  endfunction

  task automatic read_checks(logic [7:0] address);
    logic [31:0] value;
    bit slverr;
    if (expected_read(address, value, slverr)) begin
      if (apb_last_slverr !== slverr) begin
        fail($sformatf("read of 0x%02h gives apb_slverr %b, expected %b", address, apb_last_slverr, slverr));
      end
      if (apb_last_rdata !== value) begin
        fail($sformatf("read of 0x%02h gives 0x%08h, expected 0x%08h", address, apb_last_rdata, value));
      end
    end
    else if (apb_last_slverr !== 1'b0) begin
      fail($sformatf("read of 0x%02h gives apb_slverr", address));
    end
    if (word_address(address) == ADDR_STATUS) begin
      note_status(apb_last_rdata);
    end
  endtask

  task automatic write_checks(logic [7:0] address, logic [31:0] data, logic [31:0] previous_length);
    int outcome;
    outcome = write_outcome(address, data);
    if (outcome == WRITE_OK && apb_last_slverr !== 1'b0) begin
      fail($sformatf("write of 0x%08h to 0x%02h gives apb_slverr", data, address));
    end
    if (outcome == WRITE_ERROR && apb_last_slverr !== 1'b1) begin
      fail($sformatf("write of 0x%08h to 0x%02h gives no apb_slverr", data, address));
    end
    if (outcome == WRITE_OK) begin
      case (word_address(address))
        ADDR_CTRL: shadow_ctrl = data & CTRL_MASK;
        ADDR_FRAME_LEN: shadow_frame_len = data & FRAME_LEN_MASK;
        ADDR_SHIFTS: shadow_shifts = data & SHIFTS_MASK;
        ADDR_INIT: shadow_init = data;
        default: ;
      endcase
      if (word_address(address) != ADDR_CMD || data[0]) begin
        config_writes++;
      end
    end
    if (outcome == WRITE_UNDEFINED) begin
      recheck_pending = 1'b1;
      recheck_data = data;
      recheck_previous = previous_length;
      recheck_slverr = apb_last_slverr;
    end
  endtask

  // FRAME_LEN is read back after a write whose outcome the register map leaves open.
  function automatic void recheck_frame_len();
    recheck_pending = 1'b0;
    if (recheck_slverr === 1'b1 && apb_last_rdata !== recheck_previous) begin
      fail($sformatf("FRAME_LEN write of 0x%08h gave apb_slverr but changed the register to 0x%08h", recheck_data,
                     apb_last_rdata));
    end
    if (recheck_slverr === 1'b0) begin
      if (apb_last_rdata < 6 || apb_last_rdata > 256) begin
        fail($sformatf("FRAME_LEN reads 0x%08h after a write of 0x%08h", apb_last_rdata, recheck_data));
      end
      shadow_frame_len = apb_last_rdata;
      config_writes++;
    end
  endfunction

  task automatic check_registers(string when);
    string saved;
    saved = current_step;
    current_step = {saved, ", ", when};
    reg_read(ADDR_CTRL);
    reg_read(ADDR_FRAME_LEN);
    reg_read(ADDR_SHIFTS);
    reg_read(ADDR_INIT);
    reg_read(ADDR_CMD);
    current_step = saved;
  endtask

  // STATUS

  function automatic void note_status(logic [31:0] status);
    if (status[31:5] != 0) begin
      fail($sformatf("STATUS reads 0x%08h with reserved bits set", status));
    end
    if ((status & STATUS_CLEARING) != 0 && (last_status & STATUS_CLEARING) == 0) begin
      clearing_rises++;
    end
    if ((status & STATUS_CLEARING) != 0) begin
      clearing_seen = 1'b1;
    end
    last_status = status;
  endfunction

  // CFG_BUSY can fall before CLEARING is seen to rise, so a requested clear is first waited for in STATUS.
  task automatic wait_clear_done(string what);
    clearing_seen = 1'b0;
    for (int i = 0; i < 40 && !clearing_seen; i++) reg_read(ADDR_STATUS);
    if (!clearing_seen) fail($sformatf("%s: STATUS.CLEARING never seen after a clear request", what));
    wait_status_clear(STATUS_CLEARING | STATUS_CFG_BUSY, what);
  endtask

  task automatic check_status(logic [31:0] mask, logic [31:0] value, string what);
    reg_read(ADDR_STATUS);
    if ((apb_last_rdata & mask) !== value) begin
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h under mask 0x%08h", what, apb_last_rdata, value,
                     mask));
    end
  endtask

  // COUNTERS

  function automatic void expect_counter(int index, logic [31:0] value, string what);
    if (counters[index] !== value) begin
      fail($sformatf("%s: %s is %0d, expected %0d", what, counter_names[index], counters[index], value));
    end
  endfunction

  function automatic string counter_text();
    return $sformatf("%0d %0d %0d %0d %0d %0d", counters[0], counters[1], counters[2], counters[3], counters[4],
                     counters[5]);
  endfunction

  // RESETS

  task automatic reset_block(bit core, bit apb, int cycles);
    pclk_step();
    if (core) rst_n = 1'b0;
    if (apb) begin
      presetn = 1'b0;
      shadow_defaults();
    end
    monitor_on = 1'b1;
    repeat (cycles) pclk_step();
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic wait_after_reset();
    repeat (16) pclk_step();
    wait_status_clear(STATUS_CLEARING | STATUS_CFG_BUSY, "memory clear after reset");
  endtask

  task automatic restart();
    wait (!traffic_active);
    drive_idle(1);
    ready_mode = READY_FOLLOW;
    ready_case = 1'b1;
    stream_mode = STREAM_FREE;
    reset_block(1'b1, 1'b1, RESET_PCLK_CYCLES);
    wait_after_reset();
    check_status(32'hFFFF_FFFF, 32'h0, "after reset");
    stream_reset();
  endtask

  // OUTPUT STREAM

  function automatic void stream_reset();
    stream_index = 0;
    words_received = 0;
    words_skipped = 0;
    overflow_words = 0;
    mismatches = 0;
    receive_cycles.delete();
  endfunction

  function automatic string describe(logic [47:0] word);
    return $sformatf("0x%012h (phase 0x%08h sensor %0d overflow %0d settling %0d top 0x%02h)", word, word[31:0],
                     word[39:32], word[40], word[41], word[47:42]);
  endfunction

  function automatic void report_mismatch(string what, int index, logic [47:0] expected, logic [47:0] received);
    mismatches++;
    if (mismatches <= MAX_PRINTED_MISMATCHES) begin
      fail($sformatf("%s word %0d: expected %s, received %s", what, index, describe(expected), describe(received)));
    end
    else begin
      errors++;
    end
  endfunction

  function automatic void take_word(logic [47:0] word);
    logic [47:0] bare;
    int j;
    words_received++;
    if (record_times) begin
      receive_cycles.push_back(clk_cycle);
    end
    case (stream_mode)
      STREAM_EXACT: begin
        if (stream_index >= stream_expected.size()) begin
          report_mismatch("extra", stream_index, 48'h0, word);
        end
        else if (word !== stream_expected[stream_index]) begin
          report_mismatch("mismatch at", stream_index, stream_expected[stream_index], word);
        end
        stream_index++;
      end
      STREAM_LOSSY: begin
        bare = word & ~(48'h1 << 40);
        if (!word[40]) begin
          if (stream_index >= stream_expected.size() || bare !== stream_expected[stream_index]) begin
            report_mismatch("no overflow flag, so nothing may be missing before", stream_index,
                            stream_index < stream_expected.size() ? stream_expected[stream_index] : 48'h0, word);
          end
          stream_index++;
        end
        else begin
          overflow_words++;
          j = stream_index + 1;
          while (j < stream_expected.size() && stream_expected[j] !== bare) j++;
          if (j >= stream_expected.size()) begin
            report_mismatch("overflow flag, but no later model word matches at", stream_index,
                            stream_index < stream_expected.size() ? stream_expected[stream_index] : 48'h0, word);
            stream_index++;
          end
          else begin
            words_skipped += j - stream_index;
            stream_index = j + 1;
          end
        end
      end
      STREAM_RECORD: recorded_words.push_back(word);
      STREAM_ORDER: begin
        if (stream_index >= stream_expected.size()) begin
          report_mismatch("extra", stream_index, 48'h0, word);
        end
        else if (word[41:32] !== stream_expected[stream_index][41:32]) begin
          report_mismatch("sensor or flags differ at", stream_index, stream_expected[stream_index], word);
        end
        stream_index++;
      end
      default: ;
    endcase
  endfunction

  // The word on the bus is judged at the falling edge, for the rising edge that follows.
  always @(negedge clk) begin
    if (monitor_on) begin
      if (rst_n === 1'b0) begin
        if (m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid is not low during a core reset");
        end
        hold_armed = 1'b0;
      end
      else begin
        if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid is unknown");
        end
        if (hold_armed && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== held_data)) begin
          fail($sformatf("stream word %s changed or withdrawn before it was taken, now %s", describe(held_data),
                         m_axis_tvalid === 1'b1 ? describe(m_axis_tdata) : "tvalid low"));
        end
        hold_armed = 1'b0;
        if (m_axis_tvalid === 1'b1) begin
          if ($isunknown(m_axis_tdata)) begin
            fail("m_axis_tdata is unknown while m_axis_tvalid is high");
          end
          else if (m_axis_tdata[47:42] != 0) begin
            fail($sformatf("stream word %s has bits 47:42 set", describe(m_axis_tdata)));
          end
          if (m_axis_tready === 1'b1) begin
            take_word(m_axis_tdata);
          end
          else begin
            hold_armed = 1'b1;
            held_data = m_axis_tdata;
          end
        end
      end
    end
  end

  // STREAM READY PATTERNS

  // Jitter holds tready low for at most two cycles at a time, and high for 200 cycles after the case raises it.
  always @(posedge clk) begin
    #(DRIVE_DELAY_NS);
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[14] ^ ready_lfsr[12] ^ ready_lfsr[3]};
    case (ready_mode)
      READY_JITTER: begin
        if (!ready_case) begin
          m_axis_tready = 1'b0;
          ready_high_hold = 200;
        end
        else if (ready_high_hold > 0) begin
          ready_high_hold--;
          m_axis_tready = 1'b1;
        end
        else if (ready_lfsr[1:0] == 2'b00 && ready_low_run < 2) begin
          ready_low_run++;
          m_axis_tready = 1'b0;
        end
        else begin
          ready_low_run = 0;
          m_axis_tready = 1'b1;
        end
      end
      READY_SQUEEZE: begin
        if (squeeze_left == 0) begin
          squeeze_low_now = !squeeze_low_now;
          if (squeeze_low_now) begin
            squeeze_phase = (squeeze_phase + 1) % SQUEEZE_PHASES;
          end
          squeeze_left = squeeze_low_now ? squeeze_low[squeeze_phase] : squeeze_high[squeeze_phase];
        end
        squeeze_left--;
        m_axis_tready = !squeeze_low_now;
      end
      default: m_axis_tready = ready_case;
    endcase
  end

  // BACKGROUND TRAFFIC

  // Traffic drives half a nanosecond after the main sequence, so the two never race.
  always @(posedge clk) begin
    #(TRAFFIC_DELAY_NS);
    if (traffic_active) begin
      if (traffic_stop_now || (traffic_stop_at_frame_end && traffic_index == 0)) begin
        fe_valid = 1'b0;
        fe_frame_start = 1'b0;
        traffic_active = 1'b0;
        traffic_stop_now = 1'b0;
        traffic_stop_at_frame_end = 1'b0;
      end
      else begin
        fe_valid = 1'b1;
        fe_frame_start = (traffic_index == 0);
        fe_sensor = 8'(traffic_index);
        fe_sample0 = quiet_sample();
        fe_sample1 = quiet_sample();
        fe_sample2 = quiet_sample();
        traffic_sent++;
        traffic_index = (traffic_index + 1) % traffic_frame_len;
      end
    end
  end

  task automatic start_traffic(int frame_len);
    traffic_frame_len = frame_len;
    traffic_index = 0;
    traffic_sent = 0;
    traffic_stop_now = 1'b0;
    traffic_stop_at_frame_end = 1'b0;
    traffic_active = 1'b1;
  endtask

  task automatic wait_samples(longint count);
    longint target;
    target = traffic_sent + count;
    while (traffic_active && traffic_sent < target) clk_step();
  endtask

  // CASE FILES

  function automatic bit hex_digit(byte c, output logic [3:0] value);
    if (c >= "0" && c <= "9") value = 4'(int'(c) - 48);
    else if (c >= "a" && c <= "f") value = 4'(int'(c) - 87);
    else if (c >= "A" && c <= "F") value = 4'(int'(c) - 55);
    else return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit read_hex_file(string path, ref logic [63:0] words[$]);
    int fd;
    int line_number;
    int first;
    int last;
    int digits;
    string line;
    logic [63:0] value;
    logic [3:0] digit;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      line_number++;
      first = 0;
      last = line.len() - 1;
      while (first <= last && (line.getc(first) == " " || line.getc(first) == "\t")) first++;
      while (last >= first && (line.getc(last) == " " || line.getc(last) == "\t" || line.getc(last) == "\n"
                               || line.getc(last) == "\r")) last--;
      if (first > last) continue;
      if (last > first && line.getc(first) == "/" && line.getc(first + 1) == "/") continue;
      value = 64'h0;
      digits = 0;
      for (int i = first; i <= last; i++) begin
        if (line.getc(i) == "_") continue;
        if (!hex_digit(line.getc(i), digit) || digits == 16) begin
          fail($sformatf("%s line %0d cannot be read: '%s'", path, line_number, line.substr(first, last)));
          $fclose(fd);
          return 1'b0;
        end
        value = {value[59:0], digit};
        digits++;
      end
      words.push_back(value);
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic bit load_case(string name);
    logic [63:0] raw[$];
    longint count;
    case_name = name;
    stim.delete();
    expected_words.delete();
    if (!read_hex_file({cases_dir, "/", name, ".stim"}, stim)) return 1'b0;
    if (!read_hex_file({cases_dir, "/", name, ".exp"}, raw)) return 1'b0;
    if (raw.size() < 7) begin
      fail($sformatf("%s.exp holds %0d lines, fewer than the count and six counters", name, raw.size()));
      return 1'b0;
    end
    count = longint'(raw[0]);
    if (raw[0] > 64'd16777216 || longint'(raw.size()) != 7 + count) begin
      fail($sformatf("%s.exp declares %0d words but holds %0d", name, raw[0], raw.size() - 7));
      return 1'b0;
    end
    for (int i = 0; i < 6; i++) begin
      if (raw[1 + i][63:32] != 0) begin
        fail($sformatf("%s.exp counter %s does not fit 32 bits", name, counter_names[i]));
        return 1'b0;
      end
      expected_counters[i] = raw[1 + i][31:0];
    end
    for (int i = 7; i < raw.size(); i++) begin
      if (raw[i][63:48] != 0) begin
        fail($sformatf("%s.exp word %0d does not fit 48 bits", name, i - 7));
        return 1'b0;
      end
      expected_words.push_back(raw[i][47:0]);
    end
    case_has_ready = 1'b0;
    if (stim.size() == 0 || stim[stim.size() - 1][63:60] != OP_END) begin
      fail($sformatf("%s.stim does not close with END", name));
      return 1'b0;
    end
    foreach (stim[i]) begin
      if (stim[i][63:60] == OP_READY) case_has_ready = 1'b1;
      if (!(stim[i][63:60] inside {OP_SAMPLE, OP_WRITE, OP_IDLE, OP_CORE_RESET, OP_APB_RESET, OP_READY, OP_END})) begin
        fail($sformatf("%s.stim line %0d has the unknown operation %0d", name, i, stim[i][63:60]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Simulated time that a case needs at most, with a wide margin for polling.
  function automatic real case_budget_ns();
    real total;
    total = 200000.0;
    foreach (stim[i]) begin
      case (stim[i][63:60])
        OP_SAMPLE: total += 4.0 * clk_period_ns;
        OP_IDLE: total += 4.0 * clk_period_ns * real'(stim[i][31:0]);
        OP_CORE_RESET, OP_APB_RESET: total += 100000.0 + 4.0 * PCLK_PERIOD_NS * real'(stim[i][31:0]);
        default: total += 50000.0;
      endcase
    end
    return total;
  endfunction

  // Everything before the first SAMPLE operation is set-up.
  function automatic int setup_length();
    foreach (stim[i]) begin
      if (stim[i][63:60] == OP_SAMPLE) return i;
    end
    return stim.size();
  endfunction

  // CASE RUNNER

  task automatic run_ops(int first, int last);
    ops_first = first;
    ops_last = last;
    ops_request = 1'b1;
    wait (!ops_request);
  endtask

  initial forever begin
    wait (ops_request);
    execute_ops(ops_first, ops_last);
    ops_request = 1'b0;
  end

  task automatic execute_ops(int first, int last);
    logic [63:0] word;
    for (int i = first; i < last; i++) begin
      word = stim[i];
      case (word[63:60])
        OP_SAMPLE: begin
          clk_step();
          fe_valid = word[57];
          fe_frame_start = word[56];
          fe_sensor = word[55:48];
          fe_sample2 = word[47:32];
          fe_sample1 = word[31:16];
          fe_sample0 = word[15:0];
          if (word[57]) begin
            if (first_valid_cycle < 0) first_valid_cycle = clk_cycle;
            last_valid_cycle = clk_cycle;
          end
        end
        OP_WRITE: begin
          drive_idle(1);
          reg_write(word[39:32], word[31:0]);
          wait_status_clear(STATUS_CFG_BUSY | STATUS_SNAP_BUSY, $sformatf("%s line %0d, write", case_name, i));
        end
        OP_IDLE: drive_idle(longint'(word[31:0]));
        OP_CORE_RESET, OP_APB_RESET: begin
          drive_idle(1);
          reset_block(word[63:60] == OP_CORE_RESET, word[63:60] == OP_APB_RESET, int'(word[31:0]));
          wait_after_reset();
        end
        OP_READY: ready_case = word[0];
        OP_END: end_case();
        default: ;
      endcase
    end
  endtask

  task automatic end_case();
    if (ready_mode == READY_SQUEEZE) begin
      ready_mode = READY_FOLLOW;
      ready_case = 1'b1;
    end
    drive_idle(longint'(END_IDLE_CYCLES));
    take_snapshot();
    if (stream_mode == STREAM_EXACT) begin
      for (int i = 0; i < 6; i++) begin
        expect_counter(i, expected_counters[i], case_name);
      end
      if (words_received != expected_words.size()) begin
        fail($sformatf("%s: %0d words received, the model gives %0d", case_name, words_received,
                       expected_words.size()));
      end
    end
    else if (stream_mode == STREAM_LOSSY) begin
      expect_counter(ACCEPTED, expected_counters[ACCEPTED], case_name);
      expect_counter(DROPPED, expected_counters[DROPPED], case_name);
      expect_counter(FRAME_ERRORS, expected_counters[FRAME_ERRORS], case_name);
      expect_counter(SATURATIONS, expected_counters[SATURATIONS], case_name);
      expect_counter(OUTPUTS, 32'(words_received), case_name);
      if (counters[LOST] + words_received != expected_words.size()) begin
        fail($sformatf("%s: LOST %0d plus %0d words received is not the model's %0d words", case_name, counters[LOST],
                       words_received, expected_words.size()));
      end
      if (counters[LOST] != words_skipped + (expected_words.size() - stream_index)) begin
        fail($sformatf("%s: LOST is %0d but %0d model words are missing from the stream", case_name, counters[LOST],
                       words_skipped + (expected_words.size() - stream_index)));
      end
      if (counters[LOST] == 0 || overflow_words == 0) begin
        fail($sformatf("%s: back-pressure lost no output, so the overflow path was not exercised", case_name));
      end
      $display("demod_tb: %s under back-pressure: %0d words received, %0d lost, %0d flagged", case_name,
               words_received, counters[LOST], overflow_words);
    end
    $display("demod_tb: %s ends with counters %s and %0d words", case_name, counter_text(), words_received);
    stream_mode = STREAM_FREE;
  endtask

  task automatic run_case(string name, int mode);
    if (!load_case(name)) return;
    current_step = $sformatf("case %s", name);
    arm_watchdog(case_budget_ns(), current_step);
    restart();
    if (mode == STREAM_LOSSY) begin
      if (case_has_ready) begin
        fail($sformatf("%s steers tready itself, so it cannot run under back-pressure", name));
        return;
      end
      foreach (expected_words[i]) begin
        if (expected_words[i][40]) begin
          fail($sformatf("%s expects overflow flags, so it cannot run under back-pressure", name));
          return;
        end
      end
      squeeze_phase = 0;
      squeeze_left = 0;
      squeeze_low_now = 1'b0;
      ready_mode = READY_SQUEEZE;
    end
    else if (jitter_allowed && !case_has_ready && name != "workload") begin
      ready_mode = READY_JITTER;
    end
    stream_expected = expected_words;
    stream_mode = mode;
    first_valid_cycle = -1;
    last_valid_cycle = -1;
    record_times = (name == "workload");
    run_ops(0, stim.size());
    if (name == "workload") throughput_figures();
    record_times = 1'b0;
    ready_mode = READY_FOLLOW;
  endtask

  // THROUGHPUT

  task automatic throughput_figures();
    real samples_per_kcycle;
    real outputs_per_kcycle;
    longint span;
    longint period;
    longint periods;
    longint counted;
    samples_per_kcycle = 0.0;
    outputs_per_kcycle = 0.0;
    if (first_valid_cycle >= 0) begin
      samples_per_kcycle = 1000.0 * real'(counters[ACCEPTED]) / real'(last_valid_cycle - first_valid_cycle + 1);
    end
    if (counters[ACCEPTED] != expected_counters[ACCEPTED]) begin
      fail("workload: throughput taken from a run whose ACCEPTED count is wrong");
    end

    // outputs over whole decimation periods of eight frames, from the first word received
    period = 8 * longint'(shadow_frame_len);
    periods = 0;
    counted = 0;
    if (receive_cycles.size() > 1) begin
      span = receive_cycles[receive_cycles.size() - 1] - receive_cycles[0] + 1;
      periods = span / period;
      foreach (receive_cycles[i]) begin
        if (receive_cycles[i] < receive_cycles[0] + periods * period) counted++;
      end
    end
    if (periods == 0) begin
      fail("workload: the output stream is shorter than one decimation period");
    end
    else begin
      outputs_per_kcycle = 1000.0 * real'(counted) / real'(periods * period);
    end
    $display("demod_tb: workload %0d samples accepted in %0d cycles, %0d words in %0d periods of %0d cycles",
             counters[ACCEPTED], last_valid_cycle - first_valid_cycle + 1, counted, periods, period);
    $display("FIGURE samples_per_kcycle %0.1f", samples_per_kcycle);
    $display("FIGURE outputs_per_kcycle %0.1f", outputs_per_kcycle);
    if (samples_per_kcycle < 1000.0) begin
      fail($sformatf("workload: %0.1f samples per 1000 cycles, below 1000", samples_per_kcycle));
    end
    if (outputs_per_kcycle < 125.0) begin
      fail($sformatf("workload: %0.1f outputs per 1000 cycles, below 125", outputs_per_kcycle));
    end
  endtask

  // REGISTER MAP TEST

  task automatic test_registers();
    logic [7:0] unmapped[8] = '{8'h18, 8'h1C, 8'h38, 8'h3C, 8'h40, 8'h7C, 8'h80, 8'hFC};
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0000_0000};
    logic [31:0] good_lengths[5] = '{32'd6, 32'd7, 32'd128, 32'd255, 32'd256};
    logic [31:0] bad_lengths[6] = '{32'd0, 32'd1, 32'd5, 32'd257, 32'd300, 32'd511};
    logic [7:0] foreign[5] = '{ADDR_CTRL, ADDR_FRAME_LEN, ADDR_SHIFTS, ADDR_INIT, ADDR_CMD};
    int first_length;
    int last_length;
    logic [31:0] base[6];
    logic [31:0] old_copy;
    logic [31:0] new_copy;
    bit new_seen;
    bit busy;
    current_step = "registers";
    arm_watchdog(2.0e6, current_step);
    restart();

    // reset values
    check_registers("reset values");
    read_counters();
    for (int i = 0; i < 6; i++) expect_counter(i, 32'h0, "counter copies after reset");
    foreach (unmapped[i]) reg_read(unmapped[i]);

    // PENABLE is shared on an APB bus, so a transfer to another slave must leave every register alone
    clearing_seen = 1'b0;
    foreach (foreign[i]) begin
      pclk_step();
      apb_sel = 1'b0;
      apb_write = 1'b1;
      apb_addr = foreign[i];
      apb_wdata = foreign[i] == ADDR_FRAME_LEN ? 32'd9 : foreign[i] == ADDR_CMD ? 32'h3 : 32'hFFFF_FFFF;
      pclk_step();
      apb_enable = 1'b1;
      pclk_step();
      apb_enable = 1'b0;
      apb_write = 1'b0;
    end
    check_registers("after transfers to another slave");
    check_status(32'hFFFF_FFFF, 32'h0, "after transfers to another slave");
    drive_idle(400);
    check_status(32'hFFFF_FFFF, 32'h0, "after transfers to another slave");
    if (clearing_seen) fail("a transfer to another slave started a memory clear");

    // read back and reserved bits
    foreach (patterns[i]) begin
      reg_write(ADDR_CTRL, patterns[i] & ~32'h1);
      reg_write(ADDR_SHIFTS, patterns[i]);
      reg_write(ADDR_INIT, patterns[i]);
      wait_status_clear(STATUS_CFG_BUSY, "pattern writes");
      check_registers($sformatf("pattern 0x%08h", patterns[i]));
    end

    // frame length range
    foreach (good_lengths[i]) begin
      reg_write(ADDR_FRAME_LEN, good_lengths[i]);
      reg_read(ADDR_FRAME_LEN);
    end
    foreach (bad_lengths[i]) begin
      reg_write(ADDR_FRAME_LEN, bad_lengths[i]);
      reg_read(ADDR_FRAME_LEN);
    end
    wait_status_clear(STATUS_CFG_BUSY, "frame length writes");

    // read-only and unmapped addresses
    reg_write(ADDR_SHIFTS, 32'h0000_0304);
    reg_write(ADDR_INIT, 32'h1234_5678);
    wait_status_clear(STATUS_CFG_BUSY, "set-up writes");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int i = 0; i < 6; i++) reg_write(ADDR_COUNTERS + 8'(4 * i), 32'hFFFF_FFFF);
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_read(unmapped[i]);
    end
    check_registers("after refused writes");
    check_status(32'hFFFF_FFFF, 32'h0, "after refused writes");
    read_counters();
    for (int i = 0; i < 6; i++) expect_counter(i, 32'h0, "counter copies after refused writes");

    // address bits 1:0 are ignored
    reg_write(ADDR_SHIFTS | 8'h3, 32'h0000_0A05);
    reg_read(ADDR_SHIFTS | 8'h1);
    reg_read(ADDR_INIT | 8'h2);
    reg_read(ADDR_CMD | 8'h3);
    reg_write(ADDR_CMD, 32'h0);
    reg_read(ADDR_CMD);
    wait_status_clear(STATUS_CFG_BUSY, "address alias writes");
    check_registers("after address aliases");

    // back-to-back images end with the last value written
    reg_write(ADDR_INIT, INIT_DEFAULT);
    reg_write(ADDR_FRAME_LEN, 32'd7);
    reg_write(ADDR_FRAME_LEN, 32'd9);
    reg_write(ADDR_CTRL, 32'h0000_0001);
    wait_status_clear(STATUS_CFG_BUSY, "back-to-back writes");
    send_frames(9, 2);
    drive_idle(100);
    take_snapshot();
    expect_counter(ACCEPTED, 32'd18, "frames of 9 after back-to-back writes");
    expect_counter(DROPPED, 32'd0, "frames of 9 after back-to-back writes");
    expect_counter(FRAME_ERRORS, 32'd0, "frames of 9 after back-to-back writes");
    expect_counter(OUTPUTS, 32'(words_received), "frames of 9 after back-to-back writes");
    check_status(STATUS_RUNNING, STATUS_RUNNING, "while frames are accepted");

    // a second write in each pclk cycle of the first one's transfer
    for (int gap = 0; gap < 10; gap++) begin
      first_length = 7 + gap % 3;
      last_length = 10 + gap % 4;
      reg_write(ADDR_FRAME_LEN, 32'(first_length));
      repeat (gap) pclk_step();
      reg_write(ADDR_FRAME_LEN, 32'(last_length), 1'b1);
      if (gap % 2 == 1) reg_write(ADDR_SHIFTS, shadow_shifts ^ 32'h0000_0101, 1'b1);
      wait_status_clear(STATUS_CFG_BUSY, "second write during a transfer");
      take_snapshot();
      base = counters;
      send_frames(last_length, 2);
      drive_idle(100);
      take_snapshot();
      expect_counter(ACCEPTED, base[ACCEPTED] + 32'(2 * last_length), $sformatf("second write %0d cycles later", gap));
      expect_counter(DROPPED, base[DROPPED], $sformatf("second write %0d cycles later", gap));
      expect_counter(FRAME_ERRORS, base[FRAME_ERRORS], $sformatf("second write %0d cycles later", gap));
    end
    check_registers("after writes during transfers");
    reg_write(ADDR_FRAME_LEN, 32'd9);
    wait_status_clear(STATUS_CFG_BUSY, "frame length 9");

    // a counter read while its snapshot is in flight
    old_copy = counters[ACCEPTED];
    send_frames(9, 1);
    drive_idle(100);
    new_copy = old_copy + 9;
    reg_write(ADDR_CMD, CMD_SNAPSHOT);
    new_seen = 1'b0;
    busy = 1'b1;
    for (int i = 0; i < 40 && busy; i++) begin
      reg_read(ADDR_COUNTERS, 1'b1);
      if (apb_last_rdata === new_copy) begin
        new_seen = 1'b1;
      end
      else if (apb_last_rdata !== old_copy || new_seen) begin
        fail($sformatf("ACCEPTED reads %0d during a snapshot, expected %0d or then %0d", apb_last_rdata, old_copy,
                       new_copy));
      end
      reg_read(ADDR_STATUS, 1'b1);
      busy = (apb_last_rdata & STATUS_SNAP_BUSY) != 0;
    end
    wait_status_clear(STATUS_SNAP_BUSY, "snapshot in flight");
    reg_read(ADDR_COUNTERS);
    if (apb_last_rdata !== new_copy) begin
      fail($sformatf("ACCEPTED reads %0d after SNAP_BUSY fell, expected %0d", apb_last_rdata, new_copy));
    end

    // clear and snapshot together during traffic
    start_traffic(9);
    wait_samples(40);
    reg_write(ADDR_CMD, CMD_CLEAR | CMD_SNAPSHOT);
    wait_status_clear(STATUS_SNAP_BUSY, "clear with snapshot");
    read_counters();
    old_copy = counters[ACCEPTED];
    wait_samples(20);
    traffic_stop_now = 1'b1;
    wait (!traffic_active);
    wait_status_clear(STATUS_CLEARING | STATUS_CFG_BUSY, "clear with snapshot");
    drive_idle(100);
    take_snapshot();
    expect_counter(ACCEPTED, old_copy, "accepted samples after a clear with snapshot");
    expect_counter(FRAME_ERRORS, 32'd0, "clear with snapshot");

    // clear requests merge
    clearing_rises = 0;
    last_status = 32'h0;
    reg_write(ADDR_CMD, CMD_CLEAR);
    reg_write(ADDR_CMD, CMD_CLEAR, 1'b1);
    wait_clear_done("two clear requests");
    repeat (150) reg_read(ADDR_STATUS);
    if (clearing_rises != 1) begin
      fail($sformatf("two clear requests in a row give %0d clears, expected one", clearing_rises));
    end
  endtask

  // FRAME CHECKER AND COUNTER TEST

  task automatic check_counts(string what);
    drive_idle(100);
    take_snapshot();
    want[OUTPUTS] = 32'(words_received);
    for (int i = 0; i < 6; i++) expect_counter(i, want[i], what);
  endtask

  task automatic test_errors();
    current_step = "errors";
    arm_watchdog(2.0e6, current_step);
    restart();
    want = '{default: 32'h0};
    reg_write(ADDR_FRAME_LEN, 32'd6);
    reg_write(ADDR_CTRL, 32'h0000_0001);
    wait_status_clear(STATUS_CFG_BUSY, "set-up");

    // a legal frame
    send_frames(6, 1);
    want[ACCEPTED] += 6;
    check_counts("legal frame");
    check_status(STATUS_RUNNING, STATUS_RUNNING, "after a legal frame");

    // frame start with index 3
    send(1'b1, 8'd3);
    send(1'b0, 8'd1);
    send(1'b0, 8'd2);
    want[FRAME_ERRORS] += 1;
    want[DROPPED] += 3;
    check_counts("frame start with a nonzero index");

    // wrong index
    send_frames(6, 1);
    send(1'b1, 8'd0);
    send(1'b0, 8'd1);
    send(1'b0, 8'd3);
    send(1'b0, 8'd4);
    send(1'b0, 8'd5);
    want[ACCEPTED] += 8;
    want[FRAME_ERRORS] += 1;
    want[DROPPED] += 3;
    check_counts("wrong index");

    // samples past the last index
    send_frames(6, 1);
    send(1'b0, 8'd6);
    drive_idle(8);
    send_frames(6, 1);
    send(1'b0, 8'd0);
    want[ACCEPTED] += 12;
    want[FRAME_ERRORS] += 2;
    want[DROPPED] += 2;
    check_counts("samples past the last index");

    // guard, frame start one cycle after index 0
    send(1'b1, 8'd0);
    send(1'b1, 8'd0);
    for (int s = 1; s < 6; s++) send(1'b0, 8'(s));
    want[ACCEPTED] += 1;
    want[FRAME_ERRORS] += 1;
    want[DROPPED] += 6;
    check_counts("frame start one cycle after index 0");

    // guard, frame start five cycles after index 0
    for (int s = 0; s < 5; s++) send(s == 0, 8'(s));
    send(1'b1, 8'd0);
    for (int s = 1; s < 6; s++) send(1'b0, 8'(s));
    want[ACCEPTED] += 5;
    want[FRAME_ERRORS] += 1;
    want[DROPPED] += 6;
    check_counts("frame start five cycles after index 0");

    // early frame start six cycles after index 0
    for (int s = 0; s < 5; s++) send(s == 0, 8'(s));
    drive_idle(1);
    send_frames(6, 1);
    want[ACCEPTED] += 11;
    want[FRAME_ERRORS] += 1;
    check_counts("early frame start");

    // stop and restart
    reg_write(ADDR_CTRL, 32'h0);
    wait_status_clear(STATUS_CFG_BUSY, "stop");
    send_frames(6, 1);
    want[DROPPED] += 6;
    check_counts("frame while stopped");
    check_status(STATUS_RUNNING, 32'h0, "after a frame start while stopped");
    reg_write(ADDR_CTRL, 32'h0000_0001);
    wait_status_clear(STATUS_CFG_BUSY, "restart");
    send(1'b0, 8'd1);
    send(1'b0, 8'd2);
    send_frames(6, 1);
    want[DROPPED] += 2;
    want[ACCEPTED] += 6;
    check_counts("restart at a frame start");

    // frame length change inside a frame
    send(1'b1, 8'd0);
    send(1'b0, 8'd1);
    send(1'b0, 8'd2);
    drive_idle(1);
    reg_write(ADDR_FRAME_LEN, 32'd8);
    wait_status_clear(STATUS_CFG_BUSY, "frame length 8");
    send(1'b0, 8'd3);
    send(1'b0, 8'd4);
    send(1'b0, 8'd5);
    send_frames(8, 1);
    send(1'b0, 8'd8);
    want[ACCEPTED] += 14;
    want[FRAME_ERRORS] += 1;
    want[DROPPED] += 1;
    check_counts("frame length change inside a frame");
    reg_write(ADDR_FRAME_LEN, 32'd6);
    wait_status_clear(STATUS_CFG_BUSY, "frame length 6");
    send_frames(6, 1);
    want[ACCEPTED] += 6;
    check_counts("frame length back to 6");

    // samples during a clear
    clearing_seen = 1'b0;
    reg_write(ADDR_CMD, CMD_CLEAR);
    for (int i = 0; i < 20 && !clearing_seen; i++) reg_read(ADDR_STATUS, 1'b1);
    if (!clearing_seen) begin
      fail("STATUS.CLEARING not seen after a clear request");
    end
    for (int i = 0; i < 100; i++) send(i % 6 == 0, 8'(i % 6));
    want[DROPPED] += 100;
    drive_idle(1);
    check_status(STATUS_CLEARING, STATUS_CLEARING, "right after the samples sent during a clear");
    wait_status_clear(STATUS_CLEARING | STATUS_CFG_BUSY, "clear");
    send(1'b0, 8'd1);
    send(1'b0, 8'd2);
    send_frames(6, 1);
    want[DROPPED] += 2;
    want[ACCEPTED] += 6;
    check_counts("samples during a clear");

    // saturation at the clamp limits, gain 2.0 and tracking off
    reg_write(ADDR_INIT, 32'h2000_8000);
    reg_write(ADDR_CMD, CMD_CLEAR);
    wait_clear_done("clear with gain 2.0");
    for (int f = 0; f < 2; f++) begin
      drive_sample(1'b1, 8'd0, 16'h8000 + 16'd16383, 16'h8000, 16'h8000);
      drive_sample(1'b0, 8'd1, 16'h8000 + 16'd16384, 16'h8000, 16'h8000);
      drive_sample(1'b0, 8'd2, 16'h8000, 16'h8000 - 16'd16384, 16'h8000);
      drive_sample(1'b0, 8'd3, 16'h8000, 16'h8000, 16'h8000 - 16'd16385);
      drive_sample(1'b0, 8'd4, 16'hFFFF, 16'h0000, 16'hFFFF);
      drive_sample(1'b0, 8'd5, 16'h8000, 16'h8000, 16'h8000);
    end
    want[ACCEPTED] += 12;
    want[SATURATIONS] += 6;
    check_counts("saturation limits");

    // upper counter bits
    for (int i = 0; i < 4500; i++) send(1'b1, 8'd1);
    want[FRAME_ERRORS] += 4500;
    want[DROPPED] += 4500;
    check_counts("4500 frame starts with index 1");
    reg_write(ADDR_CTRL, 32'h0);
    wait_status_clear(STATUS_CFG_BUSY, "stop");
    for (int i = 0; i < 4200; i++) send(i % 6 == 0, 8'(i % 6));
    want[DROPPED] += 4200;
    check_counts("4200 samples while stopped");
    check_registers("end of the frame checker test");
  endtask

  // FRAME LENGTH CHANGES

  // Expected sensor and settling flag of each word, from the fire rule, the frame gap bit and the settling
  // count. The quiet samples keep every running phase far from a 26-bit overflow.
  function automatic void expect_sample(bit frame_start, int sensor, int frame_len);
    logic [1:0] count;
    bit flag;
    if (frame_start) begin
      frame_gap = !frame_complete || frame_len != active_length;
      active_length = frame_len;
      frame_number = (frame_number + 1) % 256;
      frame_position = 0;
      frame_complete = 1'b0;
    end
    frame_position++;
    if (frame_position == active_length) frame_complete = 1'b1;
    count = frame_gap ? 2'd2 : settle_count[sensor];
    flag = 1'b0;
    if ((frame_number + sensor) % 8 == 7) begin
      flag = (count != 0);
      stream_expected.push_back({6'h00, flag, 1'b0, 8'(sensor), 32'h0});
      if (flag) count = count - 1;
    end
    settle_count[sensor] = count;
  endfunction

  task automatic send_counted_frame(int frame_len, int gap_after, int next_len);
    for (int s = 0; s < frame_len; s++) begin
      send(s == 0, 8'(s));
      expect_sample(s == 0, s, frame_len);
      if (s == gap_after && next_len != 0) begin
        drive_idle(1);
        reg_write(ADDR_FRAME_LEN, 32'(next_len));
        wait_status_clear(STATUS_CFG_BUSY, "frame length change");
      end
    end
  endtask

  task automatic test_frame_lengths();
    int longer;
    int frames;
    int sent;
    current_step = "frame length changes";
    arm_watchdog(5.0e6, current_step);
    restart();
    frame_number = 0;
    active_length = 256;
    frame_complete = 1'b0;
    for (int i = 0; i < 256; i++) settle_count[i] = 2'd2;
    stream_expected.delete();
    stream_mode = STREAM_ORDER;
    reg_write(ADDR_FRAME_LEN, 32'd6);
    reg_write(ADDR_CTRL, 32'h0000_0001);
    wait_status_clear(STATUS_CFG_BUSY, "set-up");
    sent = 0;

    // Frames of 7 to 20 sensors alternate with frames of 6, back to back at each change. The frame counts
    // between changes vary, so the lengths meet different decimation phases.
    for (int i = 0; i < 96; i++) begin
      longer = 7 + (i * 5) % 14;
      frames = 1 + i % 3;
      for (int f = 0; f < frames; f++) begin
        send_counted_frame(6, 1, f == frames - 1 ? longer : 0);
        sent += 6;
      end
      frames = 1 + (i / 3) % 2;
      for (int f = 0; f < frames; f++) begin
        send_counted_frame(longer, 1, f == frames - 1 ? 6 : 0);
        sent += longer;
      end
    end
    drive_idle(200);
    take_snapshot();
    expect_counter(ACCEPTED, 32'(sent), "frame length changes");
    expect_counter(DROPPED, 32'h0, "frame length changes");
    expect_counter(FRAME_ERRORS, 32'h0, "frame length changes");
    expect_counter(OUTPUTS, 32'(stream_expected.size()), "frame length changes");
    expect_counter(LOST, 32'h0, "frame length changes");
    if (words_received != stream_expected.size()) begin
      fail($sformatf("frame length changes: %0d words received, %0d expected", words_received,
                     stream_expected.size()));
    end
    $display("demod_tb: frame length changes, %0d samples and %0d words", sent, words_received);
    stream_mode = STREAM_FREE;
  endtask

  // RESETS IN TRAFFIC

  function automatic string parity_name(bit parity);
    if (parity) return "odd";
    return "even";
  endfunction

  function automatic string first_reset_name(bit parity);
    if (parity) return "presetn";
    return "rst_n";
  endfunction

  task automatic apply_setup(bit parity);
    restart();
    run_ops(0, segment_setup);
    wait_status_clear(STATUS_CFG_BUSY, "set-up");
    if (config_writes % 2 != int'(parity)) begin
      reg_write(ADDR_CTRL, shadow_ctrl);
      wait_status_clear(STATUS_CFG_BUSY, "parity write");
    end
    if (shadow_ctrl[0] !== 1'b1) begin
      fail($sformatf("case %s does not set CTRL.RUN before its first sample", segment_case));
    end
  endtask

  task automatic run_segment(int first, string what);
    current_step = $sformatf("%s, then case %s", what, segment_case);
    stream_reset();
    stream_expected = expected_words;
    stream_mode = STREAM_EXACT;
    first_valid_cycle = -1;
    run_ops(first, stim.size());
  endtask

  task automatic core_reset_in_traffic(bit parity);
    logic [31:0] saved[6];
    int frame_len;
    int received;
    current_step = $sformatf("rst_n alone after %s writes", parity_name(parity));
    apply_setup(parity);
    frame_len = int'(shadow_frame_len);
    start_traffic(frame_len);
    wait_samples(longint'(3 * frame_len));
    take_snapshot();
    saved = counters;
    if (saved[ACCEPTED] == 0) fail("no sample accepted before the core reset");
    wait_samples(longint'(frame_len) / 2 + 1);

    // core reset with traffic running, stopped just before release
    pclk_step();
    rst_n = 1'b0;
    reg_read(ADDR_STATUS);
    if (apb_last_waits != 0) fail("STATUS read during a core reset has wait states");
    traffic_stop_now = 1'b1;
    wait (!traffic_active);
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    reg_read(ADDR_CTRL, 1'b1);
    if (apb_last_waits != 0) fail("access in the first cycle after rst_n rises has wait states");
    received = words_received;

    clearing_seen = 1'b0;
    wait_after_reset();
    if (!clearing_seen) fail("no memory clear seen in STATUS after a core reset");
    check_registers("after rst_n alone");
    read_counters();
    for (int i = 0; i < 6; i++) expect_counter(i, saved[i], "snapshot copy through a core reset");
    take_snapshot();
    for (int i = 0; i < 6; i++) expect_counter(i, 32'h0, "counters after a core reset with no sample since");
    if (words_received != received) fail("stream words after a core reset with no sample since");
    run_segment(segment_setup, current_step);
  endtask

  task automatic apb_reset_in_traffic(bit parity);
    longint frame_len;
    longint sent_at_release;
    longint sent_at_image;
    longint low;
    longint high;
    current_step = $sformatf("presetn alone after %s writes", parity_name(parity));
    apply_setup(parity);
    frame_len = longint'(shadow_frame_len);
    start_traffic(int'(frame_len));
    wait_samples(2 * frame_len);
    take_snapshot();
    wait_samples(frame_len + frame_len / 2);

    // APB reset with traffic running
    pclk_step();
    presetn = 1'b0;
    shadow_defaults();
    repeat (RESET_PCLK_CYCLES) pclk_step();
    presetn = 1'b1;
    sent_at_release = traffic_sent;
    reg_read(ADDR_CTRL, 1'b1);
    read_counters();
    for (int i = 0; i < 6; i++) expect_counter(i, 32'h0, "snapshot copy after presetn");
    clearing_rises = 0;
    last_status = 32'h0;
    wait_status_clear(STATUS_CFG_BUSY, "default image after presetn");
    sent_at_image = traffic_sent;
    wait_samples(frame_len);
    traffic_stop_at_frame_end = 1'b1;
    wait (!traffic_active);
    drive_idle(100);
    check_status(32'hFFFF_FFFF, 32'h0, "after presetn alone and a frame start");
    check_registers("after presetn alone");
    take_snapshot();
    if (clearing_rises != 0) fail("a memory clear ran after presetn alone");

    // the stop falls on the first frame start after the default image
    low = ((sent_at_release + frame_len - 1) / frame_len) * frame_len;
    high = ((sent_at_image + frame_len - 1) / frame_len) * frame_len;
    expect_counter(FRAME_ERRORS, 32'h0, "traffic through presetn");
    expect_counter(LOST, 32'h0, "traffic through presetn");
    expect_counter(OUTPUTS, 32'(words_received), "traffic through presetn");
    if (longint'(counters[ACCEPTED]) + longint'(counters[DROPPED]) != traffic_sent) begin
      fail($sformatf("ACCEPTED %0d plus DROPPED %0d is not the %0d samples sent", counters[ACCEPTED],
                     counters[DROPPED], traffic_sent));
    end
    if (longint'(counters[ACCEPTED]) % frame_len != 0 || longint'(counters[ACCEPTED]) < low
        || longint'(counters[ACCEPTED]) > high) begin
      fail($sformatf("%0d samples accepted, expected whole frames from %0d to %0d (release after %0d, image by %0d)",
                     counters[ACCEPTED], low, high, sent_at_release, sent_at_image));
    end
  endtask

  task automatic both_resets_in_traffic(bit parity);
    int frame_len;
    current_step = $sformatf("both resets after %s writes, %s first", parity_name(parity),
                             first_reset_name(parity));
    apply_setup(parity);
    frame_len = int'(shadow_frame_len);
    start_traffic(frame_len);
    wait_samples(longint'(frame_len) * 5 / 2);
    take_snapshot();

    // overlapping resets, each four cycles long
    pclk_step();
    if (parity) presetn = 1'b0;
    else rst_n = 1'b0;
    pclk_step();
    if (parity) rst_n = 1'b0;
    else presetn = 1'b0;
    shadow_defaults();
    repeat (RESET_PCLK_CYCLES - 2) pclk_step();
    traffic_stop_now = 1'b1;
    wait (!traffic_active);
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    if (parity) presetn = 1'b1;
    else rst_n = 1'b1;
    pclk_step();
    if (parity) rst_n = 1'b1;
    else presetn = 1'b1;
    reg_read(ADDR_CTRL, 1'b1);

    clearing_rises = 0;
    last_status = 32'h0;
    wait_after_reset();
    if (clearing_rises != 1) fail($sformatf("%0d memory clears seen after both resets, expected one", clearing_rises));
    check_registers("after both resets");
    read_counters();
    for (int i = 0; i < 6; i++) expect_counter(i, 32'h0, "snapshot copy after both resets");
    take_snapshot();
    for (int i = 0; i < 6; i++) expect_counter(i, 32'h0, "counters after both resets");
    run_segment(0, current_step);
  endtask

  // Writes made while the core is in reset must reach it once both resets have ended.
  task automatic writes_in_core_reset(bit with_apb_reset);
    current_step = "writes while rst_n is low";
    if (with_apb_reset) current_step = "writes after presetn, while rst_n is still low";
    restart();
    pclk_step();
    rst_n = 1'b0;
    if (with_apb_reset) begin
      presetn = 1'b0;
      shadow_defaults();
      repeat (RESET_PCLK_CYCLES) pclk_step();
      presetn = 1'b1;
    end
    reg_write(ADDR_FRAME_LEN, 32'd8, 1'b1);
    reg_write(ADDR_SHIFTS, 32'h0000_0406, 1'b1);
    reg_write(ADDR_CTRL, 32'h0000_0001, 1'b1);
    check_registers("during the core reset");
    reg_read(ADDR_STATUS);
    pclk_step();
    rst_n = 1'b1;
    wait_after_reset();
    check_registers("after the core reset");
    send_frames(8, 2);
    drive_idle(100);
    take_snapshot();
    expect_counter(ACCEPTED, 32'd16, current_step);
    expect_counter(DROPPED, 32'd0, current_step);
    expect_counter(FRAME_ERRORS, 32'd0, current_step);
  endtask

  task automatic test_reset_traffic();
    void'($value$plusargs("segment=%s", segment_case));
    current_step = "resets in traffic";
    if (!load_case(segment_case)) return;
    arm_watchdog(10.0 * case_budget_ns() + 2.0e6, current_step);
    segment_setup = setup_length();
    for (int i = 0; i < segment_setup; i++) begin
      if (!(stim[i][63:60] inside {OP_WRITE, OP_IDLE})) begin
        fail($sformatf("case %s has more than writes before its first sample", segment_case));
        return;
      end
    end
    for (int parity = 0; parity < 2; parity++) begin
      core_reset_in_traffic(parity == 1);
      apb_reset_in_traffic(parity == 1);
      both_resets_in_traffic(parity == 1);
    end
    writes_in_core_reset(1'b0);
    writes_in_core_reset(1'b1);
  endtask

  // RESETS ACROSS THE HANDSHAKES

  function automatic string kind_name(int kind);
    if (kind == KIND_CORE) return "core";
    if (kind == KIND_APB) return "APB";
    return "both";
  endfunction

  function automatic string handshake_name(int handshake);
    if (handshake == 0) return "configuration";
    return "snapshot";
  endfunction

  task automatic sweep_setup(bit odd);
    restart();
    reg_write(ADDR_FRAME_LEN, 32'd7);
    reg_write(ADDR_SHIFTS, 32'h0000_0306);
    reg_write(ADDR_INIT, 32'h0F00_7F00);
    reg_write(ADDR_CTRL, 32'h0000_0077);
    if (odd) reg_write(ADDR_CTRL, 32'h0000_0077);
    wait_status_clear(STATUS_CFG_BUSY, "sweep set-up");
    send_frames(7, 3);
    drive_idle(80);
    take_snapshot();
    expect_counter(ACCEPTED, 32'd21, "sweep set-up");
    send_frames(7, 1);
    drive_idle(80);
    sweep_counts = '{32'd28, 32'd0, 32'd0, 32'(words_received), 32'd0, 32'd0};
  endtask

  task automatic handshake_event(int handshake);
    if (handshake == 0) reg_write(ADDR_FRAME_LEN, 32'd9);
    else reg_write(ADDR_CMD, CMD_SNAPSHOT);
  endtask

  task automatic measure_handshake(int handshake, output real span_ns);
    real start_ns;
    sweep_setup(1'b0);
    handshake_event(handshake);
    start_ns = apb_done_ns;
    forever begin
      reg_read(ADDR_STATUS, 1'b1);
      if ((apb_last_rdata & (handshake == 0 ? STATUS_CFG_BUSY : STATUS_SNAP_BUSY)) == 0) break;
      if (apb_done_ns - start_ns > 20000.0) abort_run("handshake does not end");
    end
    span_ns = apb_done_ns - start_ns;
  endtask

  task automatic sweep_point(int handshake, int kind, int step, bit odd);
    real assert_ns;
    int frame_len;
    logic [31:0] base[6];
    bit all_old;
    bit all_zero;
    current_step = $sformatf("%s reset %0d clk cycles into the %s handshake, %s writes", kind_name(kind), step,
                             handshake_name(handshake), parity_name(odd));
    sweep_setup(odd);
    stream_reset();
    handshake_event(handshake);
    #(real'(step) * clk_period_ns + 0.25);
    assert_ns = $realtime;
    if (kind != KIND_APB) rst_n = 1'b0;
    if (kind != KIND_CORE) begin
      presetn = 1'b0;
      shadow_defaults();
    end
    if (kind == KIND_CORE) reg_read(ADDR_STATUS);
    #(assert_ns + 4.0 * PCLK_PERIOD_NS - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;

    // every handshake ends and the registers hold what the reset table says
    repeat (16) pclk_step();
    wait_status_clear(STATUS_CFG_BUSY | STATUS_SNAP_BUSY | STATUS_CLEARING, "after the reset");
    check_registers("after the reset");
    if (handshake == 1) begin
      read_counters();
      all_old = 1'b1;
      all_zero = 1'b1;
      for (int i = 0; i < 6; i++) begin
        if (counters[i] !== sweep_counts[i]) all_old = 1'b0;
        if (counters[i] !== 32'h0) all_zero = 1'b0;
      end
      if (!(all_zero || (all_old && kind != KIND_BOTH))) begin
        fail($sformatf("snapshot copies read %s after the reset", counter_text()));
      end
    end

    // the core runs on the configuration that APB reads back
    frame_len = int'(shadow_frame_len);
    if (kind == KIND_CORE) begin
      send_frames(frame_len, 2);
      drive_idle(100);
      take_snapshot();
      expect_counter(ACCEPTED, 32'(2 * frame_len), "after the reset");
      expect_counter(DROPPED, 32'h0, "after the reset");
      expect_counter(FRAME_ERRORS, 32'h0, "after the reset");
      expect_counter(OUTPUTS, 32'(words_received), "after the reset");
      if (words_received == 0) fail("no output after the core reset");
      check_status(32'hFFFF_FFFF, STATUS_RUNNING, "after the reset");
    end
    else begin
      take_snapshot();
      base = counters;
      send_frames(7, 2);
      drive_idle(100);
      take_snapshot();
      expect_counter(ACCEPTED, kind == KIND_BOTH ? 32'h0 : base[ACCEPTED], "stopped after the reset");
      expect_counter(DROPPED, (kind == KIND_BOTH ? 32'h0 : base[DROPPED]) + 32'd14, "stopped after the reset");
      expect_counter(FRAME_ERRORS, kind == KIND_BOTH ? 32'h0 : base[FRAME_ERRORS], "stopped after the reset");
      check_status(32'hFFFF_FFFF, 32'h0, "after the reset");
    end
  endtask

  task automatic test_reset_sweep();
    real span_ns;
    int steps;
    current_step = "reset sweep";
    for (int handshake = 0; handshake < 2; handshake++) begin
      arm_watchdog(1.0e6, "handshake measurement");
      measure_handshake(handshake, span_ns);
      steps = int'((span_ns + 2.0 * PCLK_PERIOD_NS) / clk_period_ns) + 1;
      if (steps > SWEEP_STEP_LIMIT) begin
        fail($sformatf("the %s handshake takes %0.1f ns, longer than the sweep covers",
                       handshake_name(handshake), span_ns));
        steps = SWEEP_STEP_LIMIT;
      end
      $display("demod_tb: %s handshake ends within %0.1f ns, sweeping %0d clk cycles",
               handshake_name(handshake), span_ns, steps);
      for (int kind = 0; kind < 3; kind++) begin
        for (int step = 0; step < steps; step++) begin
          arm_watchdog(1.0e6, "sweep point");
          sweep_point(handshake, kind, step, 1'b0);
          sweep_point(handshake, kind, step, 1'b1);
        end
      end
    end
  endtask

  // CLEAR AFTER A CORE RESET

  // Both init cases carry the same samples, so a segment can be judged against either memory state.
  function automatic bit load_init_cases();
    logic [63:0] default_stim[$];
    int default_setup;
    if (!load_case("init_default")) return 1'b0;
    default_words = expected_words;
    default_counters = expected_counters;
    default_stim = stim;
    default_setup = setup_length();
    if (!load_case("init_reset")) return 1'b0;
    segment_case = "init_reset";
    segment_setup = setup_length();
    if (default_stim.size() - default_setup != stim.size() - segment_setup) begin
      fail("init_reset and init_default differ in length");
      return 1'b0;
    end
    for (int i = segment_setup; i < stim.size(); i++) begin
      if (stim[i] !== default_stim[i - segment_setup + default_setup]) begin
        fail($sformatf("init_reset and init_default differ at stimulus line %0d", i));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The set-up writes of init_reset without its clear, and with or without its INIT write.
  task automatic write_setup(bit with_init);
    logic [63:0] word;
    for (int i = 0; i < segment_setup; i++) begin
      word = stim[i];
      if (word[63:60] != OP_WRITE || word_address(word[39:32]) == ADDR_CMD) continue;
      if (word_address(word[39:32]) == ADDR_INIT && !with_init) continue;
      reg_write(word[39:32], word[31:0]);
    end
    wait_status_clear(STATUS_CFG_BUSY, "set-up writes");
  endtask

  // rst_n falls just after a pclk edge that lies 3.3 ns into the 60 ns period shared by both clocks, and a
  // separate process releases it phase_ns after the fourth pclk edge. The caller may use APB meanwhile.
  task automatic core_reset_at(real phase_ns);
    drive_idle(1);
    @(posedge pclk);
    while (longint'(($realtime - PCLK_START_NS) / PCLK_PERIOD_NS) % 3 != 0) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b0;
    monitor_on = 1'b1;
    release_edge_ns = $realtime - DRIVE_DELAY_NS + real'(RESET_PCLK_CYCLES) * PCLK_PERIOD_NS;
    release_at_ns = release_edge_ns + phase_ns;
    last_release_ns = release_at_ns;
    stream_reset();
    release_armed = 1'b1;
  endtask

  initial forever begin
    wait (release_armed);
    #(release_at_ns - $realtime);
    rst_n = 1'b1;
    release_ns = $realtime;
    release_cycle = clk_cycle;
    release_armed = 1'b0;
  end

  // Returns 1 ns after the given clk edge, counted from the release of rst_n.
  task automatic wait_edge(longint edge_number);
    while (clk_cycle < release_cycle + edge_number) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
  endtask

  // A frame start taken by the pins at the given clk edge after the release, alone in its frame.
  task automatic probe_first_sample(real phase_ns, int edge_number, output bit accepted);
    core_reset_at(phase_ns);
    wait (!release_armed);
    wait_edge(longint'(edge_number - 1));
    fe_valid = 1'b1;
    fe_frame_start = 1'b1;
    fe_sensor = 8'h00;
    fe_sample0 = quiet_sample();
    fe_sample1 = quiet_sample();
    fe_sample2 = quiet_sample();
    drive_idle(1);
    wait_status_clear(STATUS_CLEARING | STATUS_CFG_BUSY, "clear after a core reset");
    drive_idle(20);
    take_snapshot();
    accepted = (counters[ACCEPTED] == 32'd1);
    if (counters[ACCEPTED] + counters[DROPPED] != 32'd1 || counters[FRAME_ERRORS] != 0 || counters[OUTPUTS] != 0
        || counters[SATURATIONS] != 0) begin
      fail($sformatf("one frame start at clk edge %0d after rst_n rises gives counters %s", edge_number, counter_text()));
    end
    if (words_received != 0) fail($sformatf("%0d stream words for a lone frame start", words_received));
    probes++;
  endtask

  // Finds the first clk edge after the release at which a frame start is accepted, then steps across it.
  task automatic find_boundary(real phase_ns, output int boundary);
    int low;
    int high;
    int middle;
    bit accepted;
    boundary = -1;
    low = PROBE_FIRST;
    high = PROBE_LAST;
    probe_first_sample(phase_ns, low, accepted);
    if (accepted) begin
      fail($sformatf("a frame start %0d clk edges after rst_n rises is accepted", low));
      return;
    end
    probe_first_sample(phase_ns, high, accepted);
    if (!accepted) begin
      fail($sformatf("a frame start %0d clk edges after rst_n rises is still dropped", high));
      return;
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      probe_first_sample(phase_ns, middle, accepted);
      if (accepted) high = middle;
      else low = middle;
    end
    for (int edge_number = high - BOUNDARY_STEPS; edge_number <= high + BOUNDARY_STEPS; edge_number++) begin
      probe_first_sample(phase_ns, edge_number, accepted);
      if (accepted != (edge_number >= high)) begin
        fail($sformatf("frame start %0d clk edges after rst_n rises is %s, but the first accepted one is at %0d",
                       edge_number, accepted ? "accepted" : "dropped", high));
      end
    end
    boundary = high;
    boundary_ns = edge_time_ns(boundary);
  endtask

  // Time of the given clk edge after the release of rst_n.
  function automatic real edge_time_ns(int edge_number);
    real first;
    first = clk_period_ns / 2.0 + clk_period_ns * $ceil((release_ns - clk_period_ns / 2.0) / clk_period_ns);
    return first + real'(edge_number - 1) * clk_period_ns;
  endfunction

  // The init_reset samples with their first frame start at the given clk edge after the release.
  task automatic segment_at(real phase_ns, int edge_number, bit in_time);
    string what;
    what = $sformatf("init_reset from clk edge %0d after rst_n rises", edge_number);
    core_reset_at(phase_ns);
    wait (!release_armed);
    wait_edge(longint'(edge_number - 2));
    if (in_time) begin
      run_segment(segment_setup, what);
      judged_words += words_received;
      return;
    end

    // one cycle early, the first frame is dropped whole and the rest runs on
    stream_mode = STREAM_FREE;
    run_ops(segment_setup, stim.size() - 1);
    drive_idle(longint'(END_IDLE_CYCLES));
    take_snapshot();
    expect_counter(ACCEPTED, expected_counters[ACCEPTED] - FIRST_FRAME_SAMPLES, what);
    expect_counter(DROPPED, FIRST_FRAME_SAMPLES, what);
    expect_counter(FRAME_ERRORS, 32'd0, what);
    expect_counter(OUTPUTS, 32'(words_received), what);
    expect_counter(LOST, 32'd0, what);
    if (words_received == 0) fail($sformatf("%s: no stream word", what));
  endtask

  // With figure set, the first accepted frame start and the wait that it implies are held to the interface's
  // figures. Otherwise each boundary is checked against the image's send time and the samples of init_reset
  // run from either side of it.
  task automatic test_clear_end(bit figure);
    real phase_ns;
    real image_sent_ns;
    int boundary;
    int wait_cycles;
    int shortest;
    int longest;
    current_step = "first sample after the clear";
    if (!load_init_cases()) return;
    arm_watchdog(2.0e7, current_step);
    apply_setup(1'b0);
    shortest = 1 << 30;
    longest = -1;
    probes = 0;
    judged_words = 0;
    for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
      phase_ns = RELEASE_PHASE_FIRST_NS + RELEASE_PHASE_STEP_NS * real'(phase);
      current_step = $sformatf("first sample after the clear, release %0.2f ns after pclk", phase_ns);
      find_boundary(phase_ns, boundary);
      if (boundary < 0) continue;
      wait_cycles = boundary - CLEAR_SWEEP_CYCLES - CLEAR_DRAIN_CYCLES;
      $display("demod_tb: rst_n released %0.2f ns after a pclk edge, first frame start accepted at clk edge %0d, %0.1f ns after the release, a wait of %0d cycles",
               phase_ns, boundary, boundary_ns - release_ns, wait_cycles);
      if (boundary < shortest) shortest = boundary;
      if (boundary > longest) longest = boundary;
      if (figure) begin
        if (boundary < FIRST_ACCEPT_MIN_CYCLES || boundary > FIRST_ACCEPT_MAX_CYCLES
            || wait_cycles < WAIT_MIN_CYCLES || wait_cycles > WAIT_MAX_CYCLES) begin
          fail($sformatf("first frame start accepted at clk edge %0d after rst_n rises, not %0d to %0d, so the core took the image after %0d cycles, not %0d to %0d",
                         boundary, FIRST_ACCEPT_MIN_CYCLES, FIRST_ACCEPT_MAX_CYCLES, wait_cycles, WAIT_MIN_CYCLES,
                         WAIT_MAX_CYCLES));
        end
        continue;
      end

      // the sweep and the drain start no earlier than the first image is sent
      image_sent_ns = release_edge_ns + PCLK_PERIOD_NS * real'($ceil(phase_ns / PCLK_PERIOD_NS) + IMAGE_SEND_EDGE - 1);
      if (boundary_ns < image_sent_ns + real'(CLEAR_SWEEP_CYCLES + CLEAR_DRAIN_CYCLES) * clk_period_ns) begin
        fail($sformatf("first frame start accepted %0.1f ns after the first image is sent, before a drain and a sweep could end",
                       boundary_ns - image_sent_ns));
      end
      segment_at(phase_ns, boundary - 1, 1'b0);
      segment_at(phase_ns, boundary, 1'b1);
    end
    $display("demod_tb: first accepted frame start %0d to %0d clk edges after rst_n rises over %0d release phases, %0d probes",
             shortest, longest, RELEASE_PHASES, probes);
    if (longest < 0 || (!figure && judged_words == 0)) fail("first sample after the clear: nothing was judged");
  endtask

  // RESETS AND REQUESTS DURING THE CLEAR

  function automatic string event_name(int kind);
    case (kind)
      EVENT_REQUEST: return "CMD.CLEAR";
      EVENT_CORE_RESET: return "rst_n";
      EVENT_APB_RESET: return "presetn";
      EVENT_INIT_WRITE: return "INIT write";
      default: return "no event";
    endcase
  endfunction

  // A second reset of four pclk cycles, step clk cycles after the release of the first.
  initial forever begin
    wait (event_armed);
    #(event_at_ns - $realtime);
    if (event_kind == EVENT_CORE_RESET) rst_n = 1'b0;
    else begin
      presetn = 1'b0;
      shadow_defaults();
    end
    #(real'(RESET_PCLK_CYCLES) * PCLK_PERIOD_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    last_release_ns = $realtime;
    if (burst_wanted && event_kind == EVENT_CORE_RESET) begin
      burst_at_ns = $realtime + real'(BURST_AFTER_RESET_CYCLES) * clk_period_ns;
      burst_armed = 1'b1;
    end
    event_armed = 1'b0;
  end

  // Samples sent while a clear runs, from the traffic drive time so that they never race the main sequence.
  initial forever begin
    wait (burst_armed);
    #(burst_at_ns - $realtime);
    for (int i = 0; i < BURST_SAMPLES; i++) begin
      @(posedge clk);
      #(TRAFFIC_DELAY_NS);
      fe_valid = 1'b1;
      fe_frame_start = (i % 6 == 0);
      fe_sensor = 8'(i % 6);
      fe_sample0 = quiet_sample();
      fe_sample1 = quiet_sample();
      fe_sample2 = quiet_sample();
    end
    @(posedge clk);
    #(TRAFFIC_DELAY_NS);
    fe_valid = 1'b0;
    fe_frame_start = 1'b0;
    burst_sent += BURST_SAMPLES;
    burst_armed = 1'b0;
  end

  // STATUS is read back to back from the fall of rst_n until the clear has ended. The default INIT is
  // written, followed for a request by CMD.CLEAR, so that the last access phase ends at pclk edge step
  // after the release. Rises of CLEARING are counted only 5 pclk cycles after the last reset ends, once its
  // synchronizer shows the core again.
  task automatic watch_clear(int kind, int step, output real end_ns, output int rises, output real strobe_ns,
                             output bit low_before);
    bit high;
    bit was_high;
    bit seen_high;
    real counted_from;
    bit request_pending;
    longint request_edges;
    int quiet;
    int reads;
    longint edge_number;
    end_ns = -1.0;
    rises = 0;
    strobe_ns = -1.0;
    low_before = 1'b0;
    was_high = 1'b0;
    quiet = 0;
    reads = 0;
    request_pending = (kind == EVENT_REQUEST || kind == EVENT_INIT_WRITE);
    request_edges = kind == EVENT_REQUEST ? 4 : 2;
    counted_from = last_release_ns;
    seen_high = 1'b0;
    forever begin
      if (request_pending) begin
        edge_number = longint'(($realtime - DRIVE_DELAY_NS - release_edge_ns) / PCLK_PERIOD_NS);
        if (edge_number + request_edges >= longint'(step) - 1) begin
          if (edge_number + request_edges < longint'(step)) pclk_step();
          reg_write(ADDR_INIT, INIT_DEFAULT, 1'b1);
          if (kind == EVENT_REQUEST) reg_write(ADDR_CMD, CMD_CLEAR, 1'b1);
          strobe_ns = apb_done_ns;
          request_pending = 1'b0;
          if (burst_wanted) begin
            burst_at_ns = strobe_ns + real'(BURST_AFTER_REQUEST_CYCLES) * clk_period_ns;
            burst_armed = 1'b1;
          end
          continue;
        end
      end
      reg_read(ADDR_STATUS, 1'b1);
      reads++;
      high = (apb_last_rdata & STATUS_CLEARING) != 0;
      if (high) begin
        end_ns = -1.0;
        seen_high = 1'b1;
      end
      else if (seen_high && end_ns < 0.0) begin
        end_ns = apb_done_ns;
      end
      if (!high && seen_high && request_pending) low_before = 1'b1;

      // a later reset starts the count again
      if (last_release_ns != counted_from) begin
        counted_from = last_release_ns;
        rises = 0;
        was_high = 1'b0;
      end
      if (!release_armed && !event_armed && apb_done_ns > last_release_ns + 5.0 * PCLK_PERIOD_NS) begin
        if (high && !was_high) rises++;
        was_high = high;
      end
      if (!high && (apb_last_rdata & STATUS_CFG_BUSY) == 0 && !release_armed && !event_armed && !request_pending
          && !burst_armed && end_ns > 0.0) begin
        quiet++;
      end
      else begin
        quiet = 0;
      end
      if (quiet >= WATCH_QUIET_READS) break;
      if (reads > WATCH_READ_LIMIT) begin
        abort_run($sformatf("clear after a core reset not seen to end in %0d STATUS reads", reads));
      end
    end
  endtask

  // Records the init_reset samples as the block answers them, then names the memory state that they match.
  task automatic classify_segment(string what, output int outcome);
    int differs_reset;
    int differs_default;
    stream_reset();
    recorded_words.delete();
    stream_mode = STREAM_RECORD;
    run_ops(segment_setup, stim.size() - 1);
    drive_idle(longint'(END_IDLE_CYCLES));
    take_snapshot();
    stream_mode = STREAM_FREE;
    differs_reset = -1;
    differs_default = -1;
    for (int i = 0; i < expected_words.size() || i < recorded_words.size(); i++) begin
      if (differs_reset < 0 && (i >= expected_words.size() || i >= recorded_words.size()
                                || recorded_words[i] !== expected_words[i])) differs_reset = i;
      if (differs_default < 0 && (i >= default_words.size() || i >= recorded_words.size()
                                  || recorded_words[i] !== default_words[i])) differs_default = i;
    end
    judged_words += recorded_words.size();
    if (differs_reset < 0) begin
      outcome = OUTCOME_PROGRAMMED;
      for (int i = 0; i < 6; i++) expect_counter(i, expected_counters[i], what);
    end
    else if (differs_default < 0) begin
      outcome = OUTCOME_DEFAULTS;
      for (int i = 0; i < 6; i++) expect_counter(i, default_counters[i], what);
    end
    else begin
      outcome = OUTCOME_NEITHER;
      fail($sformatf("%s: %0d words match neither memory state, first differences at word %0d (INIT 0x%08h) and %0d (defaults)",
                     what, recorded_words.size(), differs_reset, INIT_PROGRAMMED, differs_default));
      if (differs_reset < recorded_words.size()) begin
        fail($sformatf("%s: word %0d is %s", what, differs_reset, describe(recorded_words[differs_reset])));
      end
    end
  endtask

  task automatic event_point(int kind, int step, real reference_ns, output real end_after_ns, output int outcome);
    real end_ns;
    real strobe_ns;
    real first_image_ns;
    int rises;
    bit low_before;
    string what;
    what = $sformatf("%s %0d %s after rst_n rises", event_name(kind), step,
                     kind == EVENT_REQUEST || kind == EVENT_INIT_WRITE ? "pclk edges" : "clk cycles");
    current_step = what;
    arm_watchdog(1.0e6, what);
    outcome = OUTCOME_PROGRAMMED;
    if (shadow_init !== INIT_PROGRAMMED) write_setup(1'b1);

    // A burst of samples is sent into the clear, except where presetn or an INIT write falls so late in the
    // sweep that the burst could outlast it.
    burst_sent = 0;
    burst_wanted = kind == EVENT_REQUEST || kind == EVENT_CORE_RESET
                   || (kind == EVENT_APB_RESET && step + BURST_MARGIN_CYCLES < boundary_cycles)
                   || (kind == EVENT_INIT_WRITE
                       && real'(step) * PCLK_PERIOD_NS + real'(BURST_AFTER_REQUEST_CYCLES + BURST_SAMPLES
                                                              + BURST_MARGIN_CYCLES) * clk_period_ns
                          < real'(boundary_cycles) * clk_period_ns);
    core_reset_at(EVENT_PHASE_NS);
    if (kind == EVENT_CORE_RESET || kind == EVENT_APB_RESET) begin
      event_kind = kind;
      event_at_ns = release_at_ns + real'(step) * clk_period_ns;
      event_armed = 1'b1;
      if (kind == EVENT_APB_RESET && burst_wanted) begin
        burst_at_ns = event_at_ns;
        burst_armed = 1'b1;
      end
    end
    watch_clear(kind, step, end_ns, rises, strobe_ns, low_before);
    end_after_ns = end_ns - last_release_ns;
    if (burst_wanted && burst_sent != BURST_SAMPLES) fail($sformatf("%s: sample burst not sent", what));

    // the burst is dropped and counted, and the stream stays empty
    check_status(32'hFFFF_FFFF, 32'h0, what);
    check_registers(what);
    take_snapshot();
    for (int i = 0; i < 6; i++) expect_counter(i, i == DROPPED ? 32'(burst_sent) : 32'h0, what);
    if (words_received != 0) fail($sformatf("%s: %0d stream words before any accepted sample", what, words_received));
    expected_counters[DROPPED] += 32'(burst_sent);
    default_counters[DROPPED] += 32'(burst_sent);

    // how many clears ran, from the end of CLEARING
    first_image_ns = release_edge_ns + real'(IMAGE_SEND_EDGE) * PCLK_PERIOD_NS;
    case (kind)
      EVENT_NONE: ;
      EVENT_CORE_RESET: begin
        if (rises != 1) fail($sformatf("%s: %0d clears after the second reset, expected one", what, rises));
        if (end_after_ns < reference_ns - END_TOLERANCE_NS || end_after_ns > reference_ns + END_TOLERANCE_NS) begin
          fail($sformatf("%s: clear ends %0.1f ns after the second reset, one clear ends %0.1f ns after a reset", what,
                         end_after_ns, reference_ns));
        end
      end
      EVENT_REQUEST: begin
        if (strobe_ns < first_image_ns) begin
          if (rises != 1 || end_ns - release_ns > reference_ns + END_TOLERANCE_NS) begin
            fail($sformatf("%s: written before the first image, but %0d clears seen and the clear ends %0.1f ns after the release (one clear: %0.1f ns)",
                           what, rises, end_ns - release_ns, reference_ns));
          end
        end
        else begin
          if (end_ns < strobe_ns + real'(CLEAR_SWEEP_CYCLES + CLEAR_DRAIN_CYCLES) * clk_period_ns) begin
            fail($sformatf("%s: clear ends %0.1f ns after the request, shorter than a clear", what,
                           end_ns - strobe_ns));
          end
          if (end_ns > strobe_ns + REQUEST_LATE_NS) begin
            fail($sformatf("%s: clear ends %0.1f ns after the request", what, end_ns - strobe_ns));
          end
          if (low_before && rises != 2) begin
            fail($sformatf("%s: the first clear had ended, but %0d clears seen", what, rises));
          end
          if (!low_before && rises > 2) fail($sformatf("%s: %0d clears seen", what, rises));
        end
      end
      EVENT_APB_RESET: begin
        if (rises > 1) fail($sformatf("%s: %0d clears seen after presetn", what, rises));
      end
      EVENT_INIT_WRITE: begin
        if (rises != 1 || end_after_ns < reference_ns - END_TOLERANCE_NS
            || end_after_ns > reference_ns + END_TOLERANCE_NS) begin
          fail($sformatf("%s: %0d clears seen, ending %0.1f ns after the release (one clear: %0.1f ns)", what, rises,
                         end_after_ns, reference_ns));
        end
      end
      default: ;
    endcase

    // the memories, bit for bit against the model
    if (kind == EVENT_APB_RESET) begin
      write_setup(1'b0);
      classify_segment(what, outcome);
      if (outcome == OUTCOME_DEFAULTS
          && (end_after_ns < reference_ns - END_TOLERANCE_NS || end_after_ns > reference_ns + END_TOLERANCE_NS)) begin
        fail($sformatf("%s: the clear with the defaults ends %0.1f ns after presetn rises, one clear ends %0.1f ns after a reset",
                       what, end_after_ns, reference_ns));
      end
      if (outcome == OUTCOME_PROGRAMMED && end_ns - release_ns > reference_ns + END_TOLERANCE_NS
          && end_ns > last_release_ns + 6.0 * PCLK_PERIOD_NS) begin
        fail($sformatf("%s: the clear with the programmed values ends %0.1f ns after rst_n rises, later than one clear",
                       what, end_ns - release_ns));
      end
    end
    else if (kind == EVENT_REQUEST) begin
      classify_segment(what, outcome);
      if (outcome != OUTCOME_DEFAULTS) fail($sformatf("%s: the memories do not hold the INIT of the request", what));
    end
    else if (kind == EVENT_INIT_WRITE) begin
      classify_segment(what, outcome);
      if (outcome != (strobe_ns < first_image_ns ? OUTCOME_DEFAULTS : OUTCOME_PROGRAMMED)) begin
        fail($sformatf("%s: INIT written %0.1f ns after the first image is sent, but the memories hold %s", what,
                       strobe_ns - first_image_ns, outcome == OUTCOME_DEFAULTS ? "the new INIT" : "the old INIT"));
      end
    end
    else begin
      run_segment(segment_setup, what);
      judged_words += words_received;
    end
    expected_counters[DROPPED] -= 32'(burst_sent);
    default_counters[DROPPED] -= 32'(burst_sent);
    dropped_judged += burst_sent;
    points++;
  endtask

  task automatic test_clear_events(int kind);
    real reference_ns;
    real end_after_ns;
    int boundary;
    int last_step;
    int dense_from;
    int outcome;
    int first_programmed;
    int steps[$];
    current_step = $sformatf("%s during the clear after a core reset", event_name(kind));
    if (!load_init_cases()) return;
    arm_watchdog(2.0e6, current_step);
    apply_setup(1'b0);
    points = 0;
    probes = 0;
    judged_words = 0;
    find_boundary(EVENT_PHASE_NS, boundary);
    if (boundary < 0) return;
    boundary_cycles = boundary;
    dropped_judged = 0;
    event_point(EVENT_NONE, 0, 0.0, reference_ns, outcome);
    $display("demod_tb: with no event the clear ends %0d clk edges after rst_n rises and is seen to end in STATUS %0.1f ns after",
             boundary, reference_ns);

    // every cycle through the wait, the drain and the start of the sweep, sparse through the sweep, every
    // cycle through its last cycles and just past its end
    if (kind == EVENT_REQUEST || kind == EVENT_INIT_WRITE) begin
      last_step = int'(real'(boundary) * clk_period_ns / PCLK_PERIOD_NS) + 4;
      dense_from = last_step - 10;
      for (int step = kind == EVENT_REQUEST ? 0 : -2; step <= 14; step++) steps.push_back(step);
      for (int step = 17; step < dense_from; step += 5) steps.push_back(step);
    end
    else begin
      last_step = boundary + 4;
      dense_from = boundary - 16;
      for (int step = 1; step <= 36; step++) steps.push_back(step);
      for (int step = 44; step < dense_from; step += 12) steps.push_back(step);
    end
    for (int step = dense_from; step <= last_step; step++) steps.push_back(step);

    first_programmed = -1;
    foreach (steps[i]) begin
      event_point(kind, steps[i], reference_ns, end_after_ns, outcome);
      if (kind == EVENT_APB_RESET) begin
        if (outcome == OUTCOME_PROGRAMMED && first_programmed < 0) first_programmed = steps[i];
        if (outcome == OUTCOME_DEFAULTS && first_programmed >= 0) begin
          fail($sformatf("presetn %0d clk cycles after rst_n rises ends with the defaults, but at %0d it kept INIT",
                         steps[i], first_programmed));
        end
      end
    end
    if (kind == EVENT_APB_RESET) begin
      // The wait ends when the image reaches the core, which the first accepted frame start places
      // exactly a drain and a sweep earlier.
      $display("demod_tb: presetn from %0d clk cycles after rst_n rises keeps the programmed INIT, the wait ends %0d cycles after",
               first_programmed, boundary - CLEAR_SWEEP_CYCLES - CLEAR_DRAIN_CYCLES);
      if (first_programmed <= steps[0]) fail("presetn never fell in the wait for the image");
      else if (first_programmed < boundary - CLEAR_SWEEP_CYCLES - CLEAR_DRAIN_CYCLES - SWITCH_TOLERANCE_CYCLES
               || first_programmed > boundary - CLEAR_SWEEP_CYCLES - CLEAR_DRAIN_CYCLES + SWITCH_TOLERANCE_CYCLES) begin
        fail($sformatf("presetn %0d clk cycles after rst_n rises is the first to keep INIT, but the wait ends after %0d",
                       first_programmed, boundary - CLEAR_SWEEP_CYCLES - CLEAR_DRAIN_CYCLES));
      end
    end
    $display("demod_tb: %s at %0d points, %0d words judged, %0d samples dropped in the clear", event_name(kind), points,
             judged_words, dropped_judged);
    if (points != steps.size() + 1 || judged_words == 0 || dropped_judged == 0) begin
      fail($sformatf("%s: nothing was judged", current_step));
    end
  endtask

  // RST_N ALONE WITH A PROGRAMMED INIT

  task automatic test_reset_init();
    logic [31:0] saved[6];
    current_step = "rst_n alone with a programmed INIT";
    if (!load_init_cases()) return;
    arm_watchdog(5.0e6, current_step);
    apply_setup(1'b0);
    check_registers("INIT applied");
    if (shadow_init !== INIT_PROGRAMMED) fail($sformatf("init_reset programs INIT 0x%08h", shadow_init));
    start_traffic(int'(shadow_frame_len));
    wait_samples(longint'(3 * shadow_frame_len));
    take_snapshot();
    saved = counters;
    if (saved[ACCEPTED] == 0) fail("no sample accepted before the core reset");
    wait_samples(longint'(shadow_frame_len / 2));

    // reset with traffic running, stopped before the release
    core_reset_at(DRIVE_DELAY_NS);
    reg_read(ADDR_STATUS, 1'b1);
    traffic_stop_now = 1'b1;
    wait (!traffic_active);
    wait (!release_armed);

    // samples in the wait and the sweep are dropped and counted
    clearing_seen = 1'b0;
    wait_edge(longint'(CLEAR_SAMPLES_FROM - 1));
    for (int i = 0; i < CLEAR_SAMPLES; i++) begin
      fe_valid = 1'b1;
      fe_frame_start = (i % 6 == 0);
      fe_sensor = 8'(i % 6);
      fe_sample0 = quiet_sample();
      fe_sample1 = quiet_sample();
      fe_sample2 = quiet_sample();
      clk_step();
    end
    fe_valid = 1'b0;
    fe_frame_start = 1'b0;
    take_snapshot();
    for (int i = 0; i < 6; i++) begin
      expect_counter(i, i == DROPPED ? 32'(CLEAR_SAMPLES) : 32'h0, "snapshot during the clear");
    end
    check_status(STATUS_CLEARING, STATUS_CLEARING, "after the snapshot during the clear");
    if (!clearing_seen) fail("STATUS.CLEARING not seen high after the core reset");
    wait_status_clear(STATUS_CLEARING | STATUS_CFG_BUSY, "clear after the core reset");
    check_status(32'hFFFF_FFFF, 32'h0, "after the clear");
    check_registers("after rst_n alone");
    take_snapshot();
    for (int i = 0; i < 6; i++) begin
      expect_counter(i, i == DROPPED ? 32'(CLEAR_SAMPLES) : 32'h0, "counters after the clear");
    end
    if (words_received != 0) fail($sformatf("%0d stream words after the core reset before any accepted sample",
                                            words_received));

    // the samples of init_reset, bit for bit, with the dropped ones added to the model's count
    expected_counters[DROPPED] += 32'(CLEAR_SAMPLES);
    run_segment(segment_setup, current_step);
    if (words_received == 0 || words_received != expected_words.size()) fail("rst_n alone: segment not judged");
  endtask

  // MAIN SEQUENCE

  // Each test runs in a process of its own, which keeps every compiled coroutine to a moderate size.
  task automatic run_test(string name);
    test_case = name;
    case (name)
      "registers": test_running = TEST_REGISTERS;
      "errors": test_running = TEST_ERRORS;
      "reset_traffic": test_running = TEST_RESET_TRAFFIC;
      "reset_sweep": test_running = TEST_RESET_SWEEP;
      "frame_lengths": test_running = TEST_FRAME_LENGTHS;
      "reset_init": test_running = TEST_RESET_INIT;
      "clear_end": test_running = TEST_CLEAR_END;
      "clear_wait": test_running = TEST_CLEAR_WAIT;
      "clear_request", "clear_init_write", "clear_core_reset", "clear_apb_reset": begin
        case (name)
          "clear_request": clear_event = EVENT_REQUEST;
          "clear_init_write": clear_event = EVENT_INIT_WRITE;
          "clear_core_reset": clear_event = EVENT_CORE_RESET;
          default: clear_event = EVENT_APB_RESET;
        endcase
        test_running = TEST_CLEAR_EVENTS;
      end
      "backpressure": begin
        test_case = "dither";
        void'($value$plusargs("pressure=%s", test_case));
        test_running = TEST_PRESSURE;
      end
      default: test_running = TEST_CASE;
    endcase
    wait (test_running == TEST_NONE);
  endtask

  initial forever begin
    wait (test_running == TEST_CASE || test_running == TEST_PRESSURE);
    run_case(test_case, test_running == TEST_PRESSURE ? STREAM_LOSSY : STREAM_EXACT);
    test_running = TEST_NONE;
  end

  initial forever begin
    wait (test_running == TEST_REGISTERS);
    test_registers();
    test_running = TEST_NONE;
  end

  initial forever begin
    wait (test_running == TEST_ERRORS);
    test_errors();
    test_running = TEST_NONE;
  end

  initial forever begin
    wait (test_running == TEST_RESET_TRAFFIC);
    test_reset_traffic();
    test_running = TEST_NONE;
  end

  initial forever begin
    wait (test_running == TEST_FRAME_LENGTHS);
    test_frame_lengths();
    test_running = TEST_NONE;
  end

  initial forever begin
    wait (test_running == TEST_RESET_SWEEP);
    test_reset_sweep();
    test_running = TEST_NONE;
  end

  initial forever begin
    wait (test_running == TEST_RESET_INIT);
    test_reset_init();
    test_running = TEST_NONE;
  end

  initial forever begin
    wait (test_running == TEST_CLEAR_EVENTS);
    test_clear_events(clear_event);
    test_running = TEST_NONE;
  end

  initial forever begin
    wait (test_running == TEST_CLEAR_END || test_running == TEST_CLEAR_WAIT);
    test_clear_end(test_running == TEST_CLEAR_WAIT);
    test_running = TEST_NONE;
  end

  initial begin
    string list;
    string ready;
    string names[$];
    string item;
    if (!$value$plusargs("test=%s", list)) list = "six";
    void'($value$plusargs("cases=%s", cases_dir));
    if ($value$plusargs("ready=%s", ready)) jitter_allowed = (ready != "high");
    item = "";
    for (int i = 0; i < list.len(); i++) begin
      if (list.getc(i) == ",") begin
        if (item.len() > 0) names.push_back(item);
        item = "";
      end
      else begin
        item = {item, list.substr(i, i)};
      end
    end
    if (item.len() > 0) names.push_back(item);
    $display("demod_tb: tests %s, clk period %0.3f ns", list, clk_period_ns);
    foreach (names[i]) begin
      run_test(names[i]);
    end
    finish_run();
  end

endmodule
