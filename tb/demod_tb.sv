module demod_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // verilator lint_off ZERODLY

  // CLOCKS

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real PCLK_START_NS = 3.3;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam real TRAFFIC_DELAY_NS = 1.5;
  localparam longint PCLK_PERIOD_PS = 20000;
  localparam longint PCLK_FIRST_RISE_PS = 13300;

  real clk_period_ns = 7.5;
  longint clk_period_ps = 7500;
  longint clk_anchor_ps = 3750;   // a rising edge of the clk grid
  bit clk_ready = 1'b0;
  bit clk_realign = 1'b0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint clk_cycle = 0;

  // The half period is rounded up to whole picoseconds, so the clock is never faster than asked, and every
  // window of the bench is derived from the period as simulated. A request to realign stretches one low
  // phase, so that the grid runs through clk_anchor_ps from then on.
  initial begin
    longint half_ps;
    longint fall_ps;
    longint next_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    half_ps = longint'($ceil(clk_period_ns * 500.0 - 1.0e-6));
    clk_period_ps = 2 * half_ps;
    clk_period_ns = real'(clk_period_ps) / 1000.0;
    clk_anchor_ps = half_ps;
    clk_ready = 1'b1;
    forever begin
      #(real'(half_ps) / 1000.0);
      clk = 1'b1;
      #(real'(half_ps) / 1000.0);
      clk = 1'b0;
      if (clk_realign) begin
        clk_realign = 1'b0;
        fall_ps = now_ps();
        next_ps = next_clk_rise_ps(fall_ps + half_ps - 1);
        if (next_ps > fall_ps + half_ps) #(real'(next_ps - fall_ps - half_ps) / 1000.0);
      end
    end
  end

  // pclk starts 3.3 ns late, so at 7.5 ns no pclk edge ever meets a clk edge or a drive time
  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // The time is copied before it is scaled, because Verilator takes a product of $realtime in whole ns.
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // First rising edges strictly after a time, in picoseconds
  function automatic longint next_clk_rise_ps(longint after_ps);
    longint offset;
    offset = after_ps - clk_anchor_ps;
    if (offset < 0) return clk_anchor_ps - clk_period_ps * ((-offset - 1) / clk_period_ps);
    return clk_anchor_ps + clk_period_ps * (offset / clk_period_ps + 1);
  endfunction

  function automatic longint next_pclk_rise_ps(longint after_ps);
    if (after_ps < PCLK_FIRST_RISE_PS) return PCLK_FIRST_RISE_PS;
    return PCLK_FIRST_RISE_PS + PCLK_PERIOD_PS * ((after_ps - PCLK_FIRST_RISE_PS) / PCLK_PERIOD_PS + 1);
  endfunction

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
  localparam logic [31:0] STATUS_NO_START = STATUS_RUNNING | STATUS_CLEARING | STATUS_CFG_BUSY | STATUS_CORE_RESET;

  localparam logic [7:0] ADDR_MBIST_CTRL = 8'h44;
  localparam logic [7:0] ADDR_MBIST_STATUS = 8'h48;
  localparam logic [7:0] ADDR_MBIST_FIRST = 8'h4C;

  localparam logic [31:0] MBIST_START = 32'h1;
  localparam logic [31:0] MBIST_CHECK = 32'h2;
  localparam logic [31:0] MBIST_CTRL_MASK = 32'h0000_FF72;
  localparam logic [31:0] MBIST_BUSY = 32'h1;
  localparam logic [31:0] MBIST_DONE = 32'h2;
  localparam logic [31:0] MBIST_PASS = 32'h4;
  localparam logic [31:0] MBIST_STATUS_MASK = 32'h0000_FF07;
  localparam logic [31:0] MBIST_FIRST_MASK = 32'h0000_FFFF;

  localparam int ACCEPTED = 0;
  localparam int DROPPED = 1;
  localparam int FRAME_ERRORS = 2;
  localparam int OUTPUTS = 3;
  localparam int LOST = 4;
  localparam int SATURATIONS = 5;

  string counter_names[6] = '{"ACCEPTED", "DROPPED", "FRAME_ERRORS", "OUTPUTS", "LOST", "SATURATIONS"};
  string memory_names[8] = '{"u_mem_norm0", "u_mem_norm1", "u_mem_norm2", "u_mem_prev", "u_mem_run", "u_mem_integ1",
                             "u_mem_integ2", "u_mem_comb"};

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
  localparam int HANDSHAKE_LIMIT_PCLK_CYCLES = 15;   // longest handshake that the reset sweep covers

  // clear after a core reset
  localparam logic [31:0] INIT_PROGRAMMED = 32'h0C00_7400;   // init_reset
  localparam logic [31:0] FIRST_FRAME_SAMPLES = 32'd256;
  localparam int CLEAR_DRAIN_CYCLES = 2;
  localparam int CLEAR_SWEEP_CYCLES = 256;
  localparam int IMAGE_SEND_EDGE = 3;   // first pclk edge after the two-flop handshake reset releases
  localparam int PROBE_FIRST = 200;
  localparam int PROBE_LAST = 400;
  localparam int BOUNDARY_STEPS = 4;
  localparam int SWITCH_TOLERANCE_CYCLES = 2;
  localparam int RELEASE_PHASES = 16;
  localparam real RELEASE_PHASE_FIRST_NS = 2.0;
  localparam real RELEASE_PHASE_STEP_NS = 3.0 * PCLK_PERIOD_NS / real'(RELEASE_PHASES);
  localparam real EVENT_PHASE_NS = 1.0;
  localparam real CLK_ALIGN_NS = 2.95;   // clk rise after the pclk edge at which rst_n falls
  localparam int DENSE_SWEEP_CYCLES = 23;   // start of the sweep that event runs step densely
  localparam int WATCH_QUIET_READS = 6;
  localparam int WATCH_READ_LIMIT = 2000;
  localparam int CLEAR_SAMPLES_FROM = 6;
  localparam int CLEAR_SAMPLES = 40;
  localparam int BURST_SAMPLES = 12;
  localparam int BURST_AFTER_RESET_CYCLES = 6;
  localparam int BURST_AFTER_REQUEST_CYCLES = 60;
  localparam int BURST_MARGIN_CYCLES = 40;

  // clear behind a burst
  localparam int CLEAR_BEHIND_SAMPLES = 72;
  localparam int CLEAR_BEHIND_MIN = -1;   // at -3 the burst's last sample is dropped
  localparam int CLEAR_BEHIND_MAX = 48;
  localparam int CLEAR_BEHIND_REFERENCE = 200;

  // memory self-test
  localparam int MBIST_OPERATION_CYCLES = 5120;
  localparam int MBIST_TEST_CYCLES = 5144;   // take to result on an idle core
  localparam int MBIST_CROSSING_CYCLES = 3;   // pclk and clk cycles of each crossing
  localparam int MBIST_POLL_FROM_CYCLES = 5060;
  localparam int MBIST_POLL_LIMIT = 400;
  localparam int MBIST_MIDDLE_CYCLES = 1500;   // M3 of the solid background
  localparam int MBIST_SAMPLES = 600;
  localparam int MBIST_QUIET_READS = 40;
  localparam int START_SWEEP_EXTRA_CYCLES = 8;   // drain, select to first operation, and margin
  localparam int CLEAR_PHASES = 8;
  localparam int STOP_SAMPLES = 64;
  localparam int CLEAR_HANDOVER_FIRST = 2;   // pclk cycles after a clear request, where CFG_BUSY hands over to CLEARING
  localparam int CLEAR_HANDOVER_LAST = 3;
  localparam int RESULT_SWEEP_MARGIN_CYCLES = 1;

  // clear after a test that presetn ends
  localparam int MBIST_RESULT_CYCLES = 5137;   // take to result on an idle core
  localparam int SELECT_TO_RESULT_CYCLES = 5;
  localparam int OWED_MIDDLE_CYCLES = 600;   // M1 of the solid background
  localparam int OWED_BURST_SAMPLES = 12;
  localparam int OWED_SWEEP_CYCLES = 100;
  localparam int OWED_CLEARED_POINTS = 3;
  localparam int OWED_END_PCLK_CYCLES = 6;   // STATUS synchronizer and the reads beside it
  localparam int WINDOW_PHASES = 8;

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
  localparam int WRITE_JUDGED = 3;   // a start whose outcome the test judges from STATUS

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
  localparam int TEST_MBIST = 12;
  localparam int TEST_OWED = 13;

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

  // scenarios ahead of a start write
  localparam int LEAD_IMAGE = 0;
  localparam int LEAD_CLEAR = 1;
  localparam int LEAD_IN_CORE_RESET = 2;
  localparam int LEAD_CORE_RESET = 3;
  localparam int LEAD_APB_RESET = 4;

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
  longint traffic_limit = 0;   // samples after which traffic stops, 0 for none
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

  // windows derived from both periods
  int  wait_min_cycles = 0;
  int  wait_max_cycles = 0;
  int  first_accept_min_cycles = 0;
  int  first_accept_max_cycles = 0;
  real end_tolerance_ns = 0.0;
  real request_late_ns = 0.0;

  // main sequence
  int    test_running = TEST_NONE;
  string test_case = "";

  // memory self-test
  logic [31:0] shadow_mbist_ctrl = 32'h0;
  bit          mbist_running = 1'b0;
  real         mbist_start_ns = 0.0;
  string       mbist_test = "";
  logic [31:0] setup_ctrl = 32'h0;

  // clear after a test that presetn ends
  string       owed_test = "";
  longint      reset_release_ps = 0;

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

  // WINDOWS FROM THE PERIODS

  // The wait after a core reset lies between floor((2 Tp + 2 Tc) / Tc) + 1 and ceil((3 Tp + 3 Tc) / Tc) clk
  // cycles, and the first frame start can be accepted a drain and a sweep later.
  function automatic void derive_windows();
    wait_min_cycles = int'((2 * PCLK_PERIOD_PS + 2 * clk_period_ps) / clk_period_ps) + 1;
    wait_max_cycles = int'((3 * PCLK_PERIOD_PS + 4 * clk_period_ps - 1) / clk_period_ps);
    first_accept_min_cycles = wait_min_cycles + CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES;
    first_accept_max_cycles = wait_max_cycles + CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES;

    // A clear's end moves with the wait and with the release's phase in a clk cycle, and is seen through the
    // STATUS synchronizer by reads two pclk cycles apart, for which 50 ns is allowed.
    end_tolerance_ns = real'(wait_max_cycles - wait_min_cycles + 1) * clk_period_ns + 50.0;

    // A request after the first image goes in a second image, which waits for the first handshake to end.
    // Six clk and 21 pclk cycles are allowed for both transfers and for the reads beside the drain and the
    // sweep.
    request_late_ns = real'(CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES + 6) * clk_period_ns + 21.0 * PCLK_PERIOD_NS;

    // drives before the falling edge
    if (TRAFFIC_DELAY_NS >= clk_period_ns / 2.0) begin
      fail($sformatf("clk period %0.3f ns leaves no time for the drives before the falling edge", clk_period_ns));
    end
    $display("demod_tb: wait after a core reset %0d to %0d clk cycles, first acceptance %0d to %0d, clear end within %0.1f ns, late request within %0.1f ns",
             wait_min_cycles, wait_max_cycles, first_accept_min_cycles, first_accept_max_cycles, end_tolerance_ns,
             request_late_ns);
  endfunction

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
    shadow_mbist_ctrl = 32'h0;
    mbist_running = 1'b0;
  endfunction

  function automatic logic [7:0] word_address(logic [7:0] address);
    return {address[7:2], 2'b00};
  endfunction

  function automatic bit is_counter(logic [7:0] address);
    return word_address(address) >= ADDR_COUNTERS && word_address(address) <= ADDR_COUNTERS + 8'h14;
  endfunction

  // A FRAME_LEN write with reserved bits set is not defined, so its outcome is read back instead.
  function automatic int write_outcome(logic [7:0] address, logic [31:0] data);
    if (mbist_running && (word_address(address) == ADDR_MBIST_CTRL || (word_address(address) == ADDR_CTRL && data[0])
                          || (word_address(address) == ADDR_CMD && data[0]))) begin
      return WRITE_ERROR;
    end
    case (word_address(address))
      ADDR_CTRL, ADDR_SHIFTS, ADDR_INIT, ADDR_CMD: return WRITE_OK;
      ADDR_FRAME_LEN: begin
        if (data[31:9] != 0) return WRITE_UNDEFINED;
        if (data < 6 || data > 256) return WRITE_ERROR;
        return WRITE_OK;
      end
      ADDR_MBIST_CTRL: begin
        if (!data[0]) return WRITE_OK;
        if (shadow_ctrl[0]) return WRITE_ERROR;
        return WRITE_JUDGED;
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
      ADDR_MBIST_CTRL: value = shadow_mbist_ctrl;
      ADDR_MBIST_STATUS, ADDR_MBIST_FIRST: return 1'b0;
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
    if (word_address(address) == ADDR_MBIST_STATUS || word_address(address) == ADDR_MBIST_FIRST) begin
      note_mbist(address, apb_last_rdata);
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
    if (word_address(address) == ADDR_MBIST_CTRL && apb_last_slverr === 1'b0
        && (outcome == WRITE_OK || outcome == WRITE_JUDGED)) begin
      note_mbist_write(data);
      return;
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

  // STATUS in the pclk cycle after a write, where an image that the write sent still shows in CFG_BUSY
  task automatic check_status_next(logic [31:0] mask, logic [31:0] value, string what);
    reg_read(ADDR_STATUS, 1'b1);
    if ((apb_last_rdata & mask) !== value) begin
      fail($sformatf("%s: STATUS reads 0x%08h in the next cycle, expected 0x%08h under mask 0x%08h", what,
                     apb_last_rdata, value, mask));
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
      if (traffic_stop_now || (traffic_stop_at_frame_end && traffic_index == 0)
          || (traffic_limit > 0 && traffic_sent >= traffic_limit)) begin
        fe_valid = 1'b0;
        fe_frame_start = 1'b0;
        traffic_active = 1'b0;
        traffic_stop_now = 1'b0;
        traffic_stop_at_frame_end = 1'b0;
        traffic_limit = 0;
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
    traffic_limit = 0;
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
    test_clear_behind();
  endtask

  // CLEAR BEHIND THE LAST SAMPLES

  // A burst of frames, then CMD.CLEAR taken by the core a given number of clk cycles after the burst's last
  // sample, then frames after the clear. The samples repeat exactly from run to run.
  task automatic clear_behind_burst(int behind, output int accepted);
    longint call_ps;
    longint take_ps;
    longint first_ps;
    restart();
    reg_write(ADDR_FRAME_LEN, 32'd6);
    reg_write(ADDR_CTRL, 32'h0000_0001);
    wait_status_clear(STATUS_CFG_BUSY, "set-up");
    recorded_words.delete();
    stream_mode = STREAM_RECORD;
    quiet_lfsr = 16'h5A5A;

    // A write called just after pclk edge call_ps ends on the third edge after it, which sends the image,
    // and the core takes it on the third clk edge after that. The burst ends behind cycles before the take.
    // Acceptance stops a few cycles after the take, so a small negative behind still has every sample
    // accepted.
    call_ps = next_pclk_rise_ps(now_ps() + longint'(CLEAR_BEHIND_SAMPLES + behind + 8) * clk_period_ps);
    take_ps = call_ps + 3 * PCLK_PERIOD_PS;
    repeat (3) take_ps = next_clk_rise_ps(take_ps);
    first_ps = take_ps - longint'(CLEAR_BEHIND_SAMPLES + behind - 1) * clk_period_ps;
    #(real'(first_ps - clk_period_ps - now_ps()) / 1000.0 + DRIVE_DELAY_NS);
    start_traffic(6);
    traffic_limit = CLEAR_BEHIND_SAMPLES;
    #(real'(call_ps - now_ps()) / 1000.0 + DRIVE_DELAY_NS);
    reg_write(ADDR_CMD, CMD_CLEAR);
    wait (!traffic_active);
    wait_clear_done("clear behind a burst");

    // eight frames after the clear, so that every sensor gives a word
    send_frames(6, 8);
    drive_idle(longint'(END_IDLE_CYCLES));
    take_snapshot();
    stream_mode = STREAM_FREE;
    accepted = int'(counters[ACCEPTED]);
    if (counters[DROPPED] != 0 || counters[FRAME_ERRORS] != 0 || counters[LOST] != 0
        || counters[OUTPUTS] != 32'(recorded_words.size())) begin
      fail($sformatf("clear %0d cycles behind a burst gives counters %s and %0d words", behind, counter_text(),
                     recorded_words.size()));
    end
  endtask

  // The clear must wait until every unit has finished the samples in flight, wherever it meets them, so each
  // result equals that of a clear that comes long after the burst.
  task automatic test_clear_behind();
    logic [47:0] reference[$];
    int accepted;
    current_step = "clear behind the last samples";
    arm_watchdog(real'(CLEAR_BEHIND_MAX + 2) * 2.0e4, current_step);
    clear_behind_burst(CLEAR_BEHIND_REFERENCE, accepted);
    reference = recorded_words;
    if (accepted != CLEAR_BEHIND_SAMPLES + 48 || reference.size() == 0) begin
      fail($sformatf("clear long after a burst: %0d samples accepted and %0d words", accepted, reference.size()));
    end
    for (int behind = CLEAR_BEHIND_MIN; behind <= CLEAR_BEHIND_MAX; behind++) begin
      current_step = $sformatf("clear %0d clk cycles behind the last sample", behind);
      clear_behind_burst(behind, accepted);
      if (accepted != CLEAR_BEHIND_SAMPLES + 48) begin
        fail($sformatf("%0d samples accepted, expected %0d", accepted, CLEAR_BEHIND_SAMPLES + 48));
      end
      if (recorded_words.size() != reference.size()) begin
        fail($sformatf("%0d words, a late clear gives %0d", recorded_words.size(), reference.size()));
      end
      foreach (recorded_words[i]) begin
        if (i < reference.size() && recorded_words[i] !== reference[i]) begin
          fail($sformatf("word %0d is %s, a late clear gives %s", i, describe(recorded_words[i]),
                         describe(reference[i])));
          break;
        end
      end
    end
    $display("demod_tb: clear from %0d to %0d clk cycles behind a burst, %0d words each", CLEAR_BEHIND_MIN,
             CLEAR_BEHIND_MAX, reference.size());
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
      if (span_ns > real'(HANDSHAKE_LIMIT_PCLK_CYCLES) * PCLK_PERIOD_NS) begin
        fail($sformatf("the %s handshake takes %0.1f ns, longer than the sweep covers",
                       handshake_name(handshake), span_ns));
        span_ns = real'(HANDSHAKE_LIMIT_PCLK_CYCLES) * PCLK_PERIOD_NS;
      end
      steps = int'((span_ns + 2.0 * PCLK_PERIOD_NS) / clk_period_ns) + 1;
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

  // rst_n falls just after a pclk edge, and the clk grid is moved to rise CLK_ALIGN_NS after that edge. The
  // periods share no short multiple, so this is what puts every reset into the same phase of both clocks and
  // keeps repeated probes of one release phase alike. A separate process releases rst_n phase_ns after the
  // fourth pclk edge, and the caller may use APB meanwhile.
  task automatic core_reset_at(real phase_ns);
    longint release_ps;
    drive_idle(1);
    pclk_step();
    rst_n = 1'b0;
    monitor_on = 1'b1;
    clk_anchor_ps = now_ps() + longint'((CLK_ALIGN_NS - DRIVE_DELAY_NS) * 1000.0);
    clk_realign = 1'b1;
    release_edge_ns = $realtime - DRIVE_DELAY_NS + real'(RESET_PCLK_CYCLES) * PCLK_PERIOD_NS;
    release_at_ns = release_edge_ns + phase_ns;

    // A release on a clk edge would race the reset synchronizer, so it moves 1 ps later.
    release_ps = longint'(release_at_ns * 1000.0);
    if (next_clk_rise_ps(release_ps - 1) == release_ps) release_at_ns += 0.001;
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
    return real'(next_clk_rise_ps(longint'(release_ns * 1000.0)) + clk_period_ps * longint'(edge_number - 1)) / 1000.0;
  endfunction

  // The wait that the interface's rule gives for one release: the image leaves at the third pclk edge after
  // it, and the core takes it at the third clk edge after that.
  function automatic int rule_wait_cycles(real at_ns);
    longint release_ps;
    longint take_ps;
    release_ps = longint'(at_ns * 1000.0);
    take_ps = next_pclk_rise_ps(release_ps) + longint'(IMAGE_SEND_EDGE - 1) * PCLK_PERIOD_PS;
    if (next_clk_rise_ps(take_ps - 1) == take_ps) begin
      fail($sformatf("the image leaves on a clk edge at %0.3f ns, so the rule gives no single wait", real'(take_ps) / 1000.0));
    end
    repeat (3) take_ps = next_clk_rise_ps(take_ps);
    return int'((take_ps - next_clk_rise_ps(release_ps)) / clk_period_ps) + 1;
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
        if (boundary < first_accept_min_cycles || boundary > first_accept_max_cycles
            || wait_cycles < wait_min_cycles || wait_cycles > wait_max_cycles) begin
          fail($sformatf("first frame start accepted at clk edge %0d after rst_n rises, not %0d to %0d, so the core took the image after %0d cycles, not %0d to %0d",
                         boundary, first_accept_min_cycles, first_accept_max_cycles, wait_cycles, wait_min_cycles,
                         wait_max_cycles));
        end
        if (wait_cycles != rule_wait_cycles(release_ns)) begin
          fail($sformatf("the core took the image after %0d cycles, but the third clk edge after the third pclk edge is edge %0d",
                         wait_cycles, rule_wait_cycles(release_ns)));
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
        if (end_after_ns < reference_ns - end_tolerance_ns || end_after_ns > reference_ns + end_tolerance_ns) begin
          fail($sformatf("%s: clear ends %0.1f ns after the second reset, one clear ends %0.1f ns after a reset", what,
                         end_after_ns, reference_ns));
        end
      end
      EVENT_REQUEST: begin
        if (strobe_ns < first_image_ns) begin
          if (rises != 1 || end_ns - release_ns > reference_ns + end_tolerance_ns) begin
            fail($sformatf("%s: written before the first image, but %0d clears seen and the clear ends %0.1f ns after the release (one clear: %0.1f ns)",
                           what, rises, end_ns - release_ns, reference_ns));
          end
        end
        else begin
          if (end_ns < strobe_ns + real'(CLEAR_SWEEP_CYCLES + CLEAR_DRAIN_CYCLES) * clk_period_ns) begin
            fail($sformatf("%s: clear ends %0.1f ns after the request, shorter than a clear", what,
                           end_ns - strobe_ns));
          end
          if (end_ns > strobe_ns + request_late_ns) begin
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
        if (rises != 1 || end_after_ns < reference_ns - end_tolerance_ns
            || end_after_ns > reference_ns + end_tolerance_ns) begin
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
          && (end_after_ns < reference_ns - end_tolerance_ns || end_after_ns > reference_ns + end_tolerance_ns)) begin
        fail($sformatf("%s: the clear with the defaults ends %0.1f ns after presetn rises, one clear ends %0.1f ns after a reset",
                       what, end_after_ns, reference_ns));
      end
      if (outcome == OUTCOME_PROGRAMMED && end_ns - release_ns > reference_ns + end_tolerance_ns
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
    int dense_to;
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

    // every cycle through the longest wait, the drain and the start of the sweep, sparse through the sweep,
    // every cycle through its last cycles and just past its end
    dense_to = wait_max_cycles + CLEAR_DRAIN_CYCLES + DENSE_SWEEP_CYCLES;
    if (kind == EVENT_REQUEST || kind == EVENT_INIT_WRITE) begin
      last_step = int'(real'(boundary) * clk_period_ns / PCLK_PERIOD_NS) + 4;
      dense_from = last_step - 10;
      dense_to = int'((longint'(dense_to) * clk_period_ps + PCLK_PERIOD_PS - 1) / PCLK_PERIOD_PS);
      for (int step = kind == EVENT_REQUEST ? 0 : -2; step <= dense_to; step++) steps.push_back(step);
      for (int step = dense_to + 3; step < dense_from; step += 5) steps.push_back(step);
    end
    else begin
      last_step = boundary + 4;
      dense_from = boundary - 16;
      for (int step = 1; step <= dense_to; step++) steps.push_back(step);
      for (int step = dense_to + 8; step < dense_from; step += 12) steps.push_back(step);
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

  // MEMORY SELF-TEST

  function automatic logic [31:0] check_control(int memory, int address);
    return MBIST_CHECK | 32'(memory) << 4 | 32'(address) << 8;
  endfunction

  // The result that a good part gives at the end of a test started with the given check fields.
  function automatic void expected_result(logic [31:0] control, output logic [31:0] status, output logic [31:0] first);
    if (control[1]) begin
      status = MBIST_DONE | 32'h1 << (8 + int'(control[6:4]));
      first = 32'h1 | 32'(control[6:4]) << 1 | 32'h1 << 4 | 32'(control[15:8]) << 8;
    end
    else begin
      status = MBIST_DONE | MBIST_PASS;
      first = 32'h0;
    end
  endfunction

  function automatic string first_fail_text(logic [31:0] first);
    return $sformatf("first fail in %s (memory %0d) at address 0x%02h, element M%0d, background %0d",
                     memory_names[first[3:1]], first[3:1], first[15:8], first[6:4], first[7]);
  endfunction

  function automatic void note_mbist(logic [7:0] address, logic [31:0] value);
    if (word_address(address) == ADDR_MBIST_STATUS) begin
      if ((value & ~MBIST_STATUS_MASK) != 0) fail($sformatf("MBIST_STATUS reads 0x%08h with reserved bits set", value));
      if (value[0] === 1'b0) mbist_running = 1'b0;
    end
    else if ((value & ~MBIST_FIRST_MASK) != 0) begin
      fail($sformatf("MBIST_FIRST reads 0x%08h with reserved bits set", value));
    end
  endfunction

  function automatic void note_mbist_write(logic [31:0] data);
    shadow_mbist_ctrl = data & MBIST_CTRL_MASK;
    if (data[0]) begin
      mbist_running = 1'b1;
      mbist_start_ns = apb_done_ns;
    end
  endfunction

  task automatic read_result(output logic [31:0] status, output logic [31:0] first);
    reg_read(ADDR_MBIST_STATUS);
    status = apb_last_rdata;
    reg_read(ADDR_MBIST_FIRST);
    first = apb_last_rdata;
  endtask

  task automatic expect_result(logic [31:0] status, logic [31:0] first, string what);
    logic [31:0] read_status;
    logic [31:0] read_first;
    read_result(read_status, read_first);
    if (read_status !== status || read_first !== first) begin
      fail($sformatf("%s: MBIST_STATUS 0x%08h and MBIST_FIRST 0x%08h, expected 0x%08h and 0x%08h", what, read_status,
                     read_first, status, first));
    end
  endtask

  task automatic start_test(logic [31:0] control, bit accept, string what, bit now = 1'b0);
    reg_write(ADDR_MBIST_CTRL, control | MBIST_START, now);
    if (apb_last_slverr !== !accept) begin
      fail($sformatf("%s: start with MBIST_CTRL 0x%08h gives apb_slverr %b", what, control | MBIST_START,
                     apb_last_slverr));
    end
  endtask

  // Each test that a phase matters to starts from a set phase of the two clocks: the clk grid is moved to
  // rise phase_ns after a pclk edge, and the caller goes on one ns after the second pclk edge after it.
  task automatic align_clocks(real phase_ns = CLK_ALIGN_NS);
    drive_idle(1);
    pclk_step();
    clk_anchor_ps = now_ps() + longint'((phase_ns - DRIVE_DELAY_NS) * 1000.0);
    clk_realign = 1'b1;
    wait (!clk_realign);
    pclk_step();
    pclk_step();
  endtask

  // BUSY is read back to back until it falls. Each read returns the register as it stood in its access phase,
  // which begins one pclk cycle before the access ends, so BUSY fell after high_ns and by low_ns.
  task automatic wait_test_end(string what, output real high_ns, output real low_ns);
    int reads;
    high_ns = mbist_start_ns;
    reads = 0;
    forever begin
      reg_read(ADDR_MBIST_STATUS, 1'b1);
      if (apb_last_rdata[0] !== 1'b1) break;
      if (apb_last_rdata !== MBIST_BUSY) fail($sformatf("%s: MBIST_STATUS reads 0x%08h while BUSY", what, apb_last_rdata));
      high_ns = apb_done_ns - PCLK_PERIOD_NS;
      reads++;
      if (reads >= MBIST_POLL_LIMIT) abort_run($sformatf("%s: BUSY still high after %0d reads", what, reads));
    end
    low_ns = apb_done_ns - PCLK_PERIOD_NS;
    mbist_running = 1'b0;
  endtask

  // A test on an idle core ends at most 5144 clk cycles after the core takes the request, with a crossing
  // each way, and never before its 5120 cycles of operations.
  function automatic void check_test_time(real high_ns, real low_ns, real from_ns, int before_cycles, string what);
    real longest_ns;
    real shortest_ns;
    longest_ns = real'(before_cycles + MBIST_TEST_CYCLES) * clk_period_ns
                 + 2.0 * real'(MBIST_CROSSING_CYCLES) * (PCLK_PERIOD_NS + clk_period_ns);
    shortest_ns = real'(before_cycles + MBIST_OPERATION_CYCLES) * clk_period_ns;
    if (high_ns - from_ns > longest_ns) begin
      fail($sformatf("%s: BUSY still high %0.1f ns after the start write, longer than the %0.1f ns allowed", what,
                     high_ns - from_ns, longest_ns));
    end
    if (low_ns - from_ns < shortest_ns) begin
      fail($sformatf("%s: BUSY low %0.1f ns after the start write, shorter than %0d cycles of operations", what,
                     low_ns - from_ns, before_cycles + MBIST_OPERATION_CYCLES));
    end
  endfunction

  // The result registers are empty while BUSY, and polling starts shortly before the operations can end, at
  // the given pclk edge after that.
  task automatic finish_test(logic [31:0] control, string what, output real high_ns, output real low_ns,
                             input int shift = 1);
    logic [31:0] status;
    logic [31:0] first;
    reg_read(ADDR_MBIST_STATUS);
    if (apb_last_rdata !== MBIST_BUSY) fail($sformatf("%s: MBIST_STATUS reads 0x%08h after the start", what, apb_last_rdata));
    reg_read(ADDR_MBIST_FIRST);
    if (apb_last_rdata !== 32'h0) fail($sformatf("%s: MBIST_FIRST reads 0x%08h while BUSY", what, apb_last_rdata));
    if ($realtime < mbist_start_ns + real'(MBIST_POLL_FROM_CYCLES) * clk_period_ns) begin
      #(mbist_start_ns + real'(MBIST_POLL_FROM_CYCLES) * clk_period_ns - $realtime);
    end
    repeat (shift) pclk_step();
    wait_test_end(what, high_ns, low_ns);
    expected_result(control, status, first);
    expect_result(status, first, what);
  endtask

  task automatic run_test_to_end(logic [31:0] control, string what);
    real high_ns;
    real low_ns;
    wait_status_clear(STATUS_NO_START, {what, ", core stopped"});
    start_test(control, 1'b1, what);
    finish_test(control, what, high_ns, low_ns);
    check_test_time(high_ns, low_ns, mbist_start_ns, 0, what);
  endtask

  // The set-up writes of the loaded case without its clear, with CTRL.RUN held at 0 and the case's CTRL kept in
  // setup_ctrl.
  task automatic write_stopped_setup(bit with_init);
    logic [63:0] word;
    for (int i = 0; i < segment_setup; i++) begin
      word = stim[i];
      if (word[63:60] != OP_WRITE || word_address(word[39:32]) == ADDR_CMD) continue;
      if (word_address(word[39:32]) == ADDR_INIT && !with_init) continue;
      if (word_address(word[39:32]) == ADDR_CTRL) begin
        setup_ctrl = word[31:0];
        reg_write(ADDR_CTRL, word[31:0] & ~32'h1);
      end
      else begin
        reg_write(word[39:32], word[31:0]);
      end
    end
    wait_status_clear(STATUS_CFG_BUSY, "set-up writes");
  endtask

  // PRODUCTION TEST

  task automatic test_mbist();
    real high_ns;
    real low_ns;
    logic [31:0] status;
    logic [31:0] first;
    current_step = "memory self-test";
    arm_watchdog(4.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 2.0e5, current_step);
    restart();
    wait_status_clear(STATUS_NO_START, "core stopped");
    start_test(32'h0, 1'b1, current_step);
    reg_read(ADDR_MBIST_STATUS);
    if (apb_last_rdata !== MBIST_BUSY) fail($sformatf("MBIST_STATUS reads 0x%08h after the start", apb_last_rdata));
    reg_read(ADDR_MBIST_FIRST);
    if (apb_last_rdata !== 32'h0) fail($sformatf("MBIST_FIRST reads 0x%08h while BUSY", apb_last_rdata));
    #(mbist_start_ns + real'(MBIST_POLL_FROM_CYCLES) * clk_period_ns - $realtime);
    pclk_step();
    wait_test_end(current_step, high_ns, low_ns);
    check_test_time(high_ns, low_ns, mbist_start_ns, 0, current_step);
    read_result(status, first);
    if (status !== (MBIST_DONE | MBIST_PASS) || first !== 32'h0) begin
      if (first[0] === 1'b1) $display("demod_tb: MBIST %s", first_fail_text(first));
      fail($sformatf("self-test result MBIST_STATUS 0x%08h MBIST_FIRST 0x%08h, expected a pass", status, first));
    end
    $display("demod_tb: self-test of the eight memories ends with MBIST_STATUS 0x%08h, BUSY low %0.1f to %0.1f ns after the start (%0.0f to %0.0f clk cycles)",
             status, high_ns - mbist_start_ns, low_ns - mbist_start_ns, (high_ns - mbist_start_ns) / clk_period_ns,
             (low_ns - mbist_start_ns) / clk_period_ns);

    // the register file sends a clear with the result, and a start waits for it
    clearing_seen = 1'b0;
    for (int i = 0; i < 40 && !clearing_seen; i++) reg_read(ADDR_STATUS, 1'b1);
    if (!clearing_seen) fail("no memory clear seen after the result");
    start_test(32'h0, 1'b0, "start during the clear after the result", 1'b1);
    check_status_next(STATUS_CLEARING, STATUS_CLEARING, "start during the clear after the result");
    wait_status_clear(STATUS_NO_START, "clear after the result");
    expect_result(status, first, "after the clear");
  endtask

  // COMPARE-PATH CHECK

  task automatic test_mbist_check();
    int memories[3] = '{7, 0, 4};
    int addresses[3] = '{165, 0, 255};
    current_step = "compare-path check";
    arm_watchdog(12.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, current_step);
    restart();
    foreach (memories[i]) begin
      current_step = $sformatf("compare-path check at %s address %0d", memory_names[memories[i]], addresses[i]);
      run_test_to_end(check_control(memories[i], addresses[i]), current_step);
    end
  endtask

  // REGISTERS

  task automatic test_mbist_registers();
    logic [31:0] patterns[4] = '{32'hFFFF_FFFE, 32'h5555_5554, 32'hAAAA_AAAA, 32'h0000_0000};
    logic [7:0] result_addresses[2] = '{ADDR_MBIST_STATUS, ADDR_MBIST_FIRST};
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] first;
    current_step = "self-test registers";
    arm_watchdog(4.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, current_step);
    restart();

    // reset values
    reg_read(ADDR_MBIST_CTRL);
    expect_result(32'h0, 32'h0, "reset values");

    // writes without START only store the check fields and send no image
    foreach (patterns[i]) begin
      reg_write(ADDR_MBIST_CTRL, patterns[i]);
      check_status_next(STATUS_CFG_BUSY, 32'h0, $sformatf("MBIST_CTRL write of 0x%08h", patterns[i]));
      reg_read(ADDR_MBIST_CTRL);
      expect_result(32'h0, 32'h0, $sformatf("MBIST_CTRL write of 0x%08h", patterns[i]));
    end

    // address bits 1:0 are ignored, and the result registers refuse writes
    reg_write(ADDR_MBIST_CTRL | 8'h3, check_control(3, 90));
    reg_read(ADDR_MBIST_CTRL | 8'h1);
    foreach (result_addresses[i]) begin
      reg_write(result_addresses[i], 32'hFFFF_FFFF);
      reg_write(result_addresses[i] | 8'h2, 32'hFFFF_FFFF);
      reg_read(result_addresses[i] | 8'h3);
      if (apb_last_rdata !== 32'h0) fail($sformatf("0x%02h reads 0x%08h after refused writes", result_addresses[i], apb_last_rdata));
    end

    // a finished test with the compare-path check gives a result in every field
    control = check_control(5, 128);
    run_test_to_end(control, "test with CHECK at u_mem_integ1 address 128");
    expected_result(control, status, first);

    // neither a write without START nor a refused write changes the result
    reg_write(ADDR_MBIST_CTRL, check_control(2, 17));
    reg_read(ADDR_MBIST_CTRL);
    foreach (result_addresses[i]) reg_write(result_addresses[i], 32'h0);
    expect_result(status, first, "writes after the test");

    // a core reset keeps all three, and APB completes throughout it
    pclk_step();
    rst_n = 1'b0;
    reg_read(ADDR_MBIST_CTRL, 1'b1);
    expect_result(status, first, "during rst_n");
    reg_read(ADDR_STATUS);
    rst_n = 1'b1;
    reg_read(ADDR_MBIST_CTRL, 1'b1);
    if (apb_last_waits != 0) fail("MBIST_CTRL read in the first cycle after rst_n has wait states");
    wait_after_reset();
    reg_read(ADDR_MBIST_CTRL);
    expect_result(status, first, "after rst_n alone");

    // presetn returns all three to zero
    reset_block(1'b0, 1'b1, RESET_PCLK_CYCLES);
    reg_read(ADDR_MBIST_CTRL);
    expect_result(32'h0, 32'h0, "after presetn");
    wait_status_clear(STATUS_CFG_BUSY, "default image");
    check_registers("after presetn");
  endtask

  // REFUSED STARTS

  task automatic lead_in(int lead, int step);
    case (lead)
      LEAD_IMAGE: begin
        reg_write(ADDR_FRAME_LEN, shadow_frame_len == 32'd9 ? 32'd10 : 32'd9, 1'b1);
        repeat (step) pclk_step();
      end
      LEAD_CLEAR: begin
        reg_write(ADDR_CMD, CMD_CLEAR, 1'b1);
        repeat (step) pclk_step();
      end
      LEAD_IN_CORE_RESET: begin
        rst_n = 1'b0;
        repeat (step) pclk_step();
      end
      LEAD_CORE_RESET: begin
        rst_n = 1'b0;
        repeat (RESET_PCLK_CYCLES) pclk_step();
        rst_n = 1'b1;
        repeat (step) pclk_step();
      end
      default: begin
        presetn = 1'b0;
        shadow_defaults();
        repeat (RESET_PCLK_CYCLES) pclk_step();
        presetn = 1'b1;
        repeat (step) pclk_step();
      end
    endcase
  endtask

  function automatic string lead_name(int lead);
    case (lead)
      LEAD_IMAGE: return "an image";
      LEAD_CLEAR: return "a clear request";
      LEAD_IN_CORE_RESET: return "the fall of rst_n";
      LEAD_CORE_RESET: return "the rise of rst_n";
      default: return "the rise of presetn";
    endcase
  endfunction

  // The block is brought back to a stopped, idle core with no reset held.
  task automatic settle_lead(int lead, bit started, logic [31:0] control, real lead_ns, string what);
    real high_ns;
    real low_ns;
    if (lead == LEAD_IN_CORE_RESET) begin
      repeat (RESET_PCLK_CYCLES) pclk_step();
      rst_n = 1'b1;
    end
    if (started) begin
      finish_test(control, what, high_ns, low_ns);

      // A start that meets a clear just taken by the core waits for the clear's drain and sweep.
      check_test_time(high_ns, low_ns, lead == LEAD_CLEAR ? lead_ns : mbist_start_ns,
                      lead == LEAD_CLEAR ? CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES : 0, what);
    end
    repeat (16) pclk_step();
    wait_status_clear(STATUS_NO_START | STATUS_SNAP_BUSY, what);
  endtask

  // The scenario runs twice from the same clock phase, first with a STATUS read where the start write will go,
  // so the write is judged against STATUS as it stood in its own access phase.
  task automatic start_after_lead(int lead, int step, real phase_ns, logic [31:0] control, output bit started);
    logic [31:0] status;
    logic [31:0] kept;
    real lead_ns;
    bit accept;
    string what;
    what = $sformatf("start %0d pclk cycles after %s, clk %0.2f ns after pclk", step, lead_name(lead), phase_ns);
    current_step = what;
    arm_watchdog(4.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 2.0e5, what);
    kept = shadow_mbist_ctrl;

    align_clocks(phase_ns);
    lead_in(lead, step);
    reg_read(ADDR_STATUS, 1'b1);
    status = apb_last_rdata;
    settle_lead(lead, 1'b0, control, 0.0, what);

    align_clocks(phase_ns);
    lead_in(lead, step);
    lead_ns = $realtime - DRIVE_DELAY_NS - real'(step) * PCLK_PERIOD_NS;
    accept = (status & STATUS_NO_START) == 0 && !shadow_ctrl[0];
    start_test(control, accept, $sformatf("%s, STATUS 0x%08h", what, status), 1'b1);
    started = apb_last_slverr === 1'b0;
    if (started) $display("demod_tb: %s: STATUS 0x%08h, accepted", what, status);
    else $display("demod_tb: %s: STATUS 0x%08h, refused", what, status);
    if (!started) begin
      reg_read(ADDR_MBIST_CTRL);
      reg_read(ADDR_MBIST_STATUS);
      if (apb_last_rdata[0] !== 1'b0) fail($sformatf("%s: refused start, but MBIST_STATUS reads 0x%08h", what, apb_last_rdata));
    end
    settle_lead(lead, started, control, lead_ns, what);
    if (shadow_mbist_ctrl !== (started ? control & MBIST_CTRL_MASK : lead == LEAD_APB_RESET ? 32'h0 : kept)) begin
      fail($sformatf("%s: MBIST_CTRL holds 0x%08h", what, shadow_mbist_ctrl));
    end
  endtask

  // A start as soon as STATUS shows the core stopped meets the last frame's samples still in the pipeline, which
  // the unit must let drain before it selects the memories. The same traffic runs once with an MBIST_CTRL read in
  // place of the start, and the two must give the same words.
  task automatic start_at_stop(bit start, output int accepted);
    real high_ns;
    real low_ns;
    int reads;
    restart();
    reg_write(ADDR_FRAME_LEN, 32'd6);
    reg_write(ADDR_CTRL, 32'h0000_007F);
    wait_status_clear(STATUS_CFG_BUSY, "set-up");
    recorded_words.delete();
    stream_mode = STREAM_RECORD;
    quiet_lfsr = 16'h5A5A;
    align_clocks();
    start_traffic(6);
    wait_samples(STOP_SAMPLES);
    reg_write(ADDR_CTRL, 32'h0000_007E, 1'b1);
    reads = 0;
    do begin
      reg_read(ADDR_STATUS, 1'b1);
      reads++;
      if (reads > WATCH_READ_LIMIT) abort_run("the core does not stop after RUN is cleared");
    end while ((apb_last_rdata & STATUS_NO_START) != 0);
    if (start) start_test(32'h0, 1'b1, "start as the core stops", 1'b1);
    else reg_read(ADDR_MBIST_CTRL, 1'b1);
    traffic_stop_now = 1'b1;
    wait (!traffic_active);
    if (start) finish_test(32'h0, "start as the core stops", high_ns, low_ns);
    drive_idle(longint'(END_IDLE_CYCLES));
    take_snapshot();
    stream_mode = STREAM_FREE;
    accepted = int'(counters[ACCEPTED]);
    expect_counter(FRAME_ERRORS, 32'h0, "start as the core stops");
    expect_counter(OUTPUTS, 32'(recorded_words.size()), "start as the core stops");
  endtask

  task automatic test_mbist_refusals();
    int steps[5] = '{4, 6, 3, 7, 3};
    int refused;
    int accepted;
    int clear_waits;
    int reference_accepted;
    logic [47:0] reference[$];
    bit started;
    logic [31:0] control;
    current_step = "refused starts";
    arm_watchdog(1.0e6, current_step);
    restart();
    control = check_control(6, 51);
    reg_write(ADDR_MBIST_CTRL, check_control(1, 1));

    // CTRL.RUN set, with no frame seen
    reg_write(ADDR_CTRL, 32'h0000_0001);
    wait_status_clear(STATUS_CFG_BUSY, "RUN set");
    start_test(control, 1'b0, "start with CTRL.RUN set");
    reg_read(ADDR_MBIST_CTRL);
    expect_result(32'h0, 32'h0, "start with CTRL.RUN set");
    reg_write(ADDR_MBIST_CTRL, check_control(4, 4));
    reg_read(ADDR_MBIST_CTRL);

    // RUNNING with RUN already 0, in the frame before the stop
    reg_write(ADDR_FRAME_LEN, 32'd256);
    wait_status_clear(STATUS_CFG_BUSY, "frame length 256");
    start_traffic(256);
    wait_samples(260);
    reg_write(ADDR_CTRL, 32'h0);
    wait_status_clear(STATUS_CFG_BUSY, "RUN cleared");
    check_status(STATUS_RUNNING, STATUS_RUNNING, "RUN cleared inside a frame");
    start_test(control, 1'b0, "start while RUNNING", 1'b1);
    check_status(STATUS_RUNNING, STATUS_RUNNING, "just after a start while RUNNING");
    reg_read(ADDR_MBIST_CTRL);
    traffic_stop_at_frame_end = 1'b1;
    wait (!traffic_active);
    send(1'b1, 8'd0);
    drive_idle(1);
    wait_status_clear(STATUS_NO_START, "stop at a frame start");

    // CLEARING in the middle of a clear
    reg_write(ADDR_CMD, CMD_CLEAR);
    clearing_seen = 1'b0;
    for (int i = 0; i < 40 && !clearing_seen; i++) reg_read(ADDR_STATUS, 1'b1);
    if (!clearing_seen) fail("STATUS.CLEARING not seen after a clear request");
    start_test(control, 1'b0, "start while CLEARING", 1'b1);
    check_status(STATUS_CLEARING, STATUS_CLEARING, "just after a start while CLEARING");
    reg_read(ADDR_MBIST_CTRL);
    wait_status_clear(STATUS_NO_START, "clear");

    // each pclk cycle after an image, a clear request and each reset
    refused = 0;
    accepted = 0;
    clear_waits = 0;
    for (int lead = LEAD_IMAGE; lead <= LEAD_APB_RESET; lead++) begin
      for (int step = 0; step < steps[lead]; step++) begin
        start_after_lead(lead, step, CLK_ALIGN_NS, check_control((lead + step) % 8, 16 * lead + step), started);
        if (started) accepted++;
        else refused++;
      end
    end

    // CFG_BUSY falls and CLEARING rises through separate synchronizers, so the cycle in which a clear request's
    // image ends is tried at eight phases of clk.
    for (int phase = 0; phase < CLEAR_PHASES; phase++) begin
      for (int step = CLEAR_HANDOVER_FIRST; step <= CLEAR_HANDOVER_LAST; step++) begin
        start_after_lead(LEAD_CLEAR, step, 0.9 + real'(phase) * clk_period_ns / real'(CLEAR_PHASES),
                         check_control(phase, step), started);
        if (started) begin
          accepted++;
          clear_waits++;
        end
        else refused++;
      end
    end
    $display("demod_tb: starts after an image, a clear request and each reset: %0d refused, %0d accepted, %0d of them as a clear began",
             refused, accepted, clear_waits);
    if (refused == 0) fail("no start was refused after an image, a clear request or a reset");

    // a start as the core stops, against the same traffic without it
    current_step = "start as the core stops";
    start_at_stop(1'b0, reference_accepted);
    reference = recorded_words;
    start_at_stop(1'b1, accepted);
    if (accepted != reference_accepted || recorded_words.size() != reference.size()) begin
      fail($sformatf("%0d samples accepted and %0d words, without the test %0d and %0d", accepted, recorded_words.size(),
                     reference_accepted, reference.size()));
    end
    foreach (reference[i]) begin
      if (i < recorded_words.size() && recorded_words[i] !== reference[i]) begin
        fail($sformatf("word %0d is %s, without the test %s", i, describe(recorded_words[i]), describe(reference[i])));
        break;
      end
    end
    $display("demod_tb: a start as the core stops leaves the %0d words of %0d samples as they are without it",
             reference.size(), reference_accepted);
    if (reference.size() == 0) fail("start as the core stops: no word to judge");
  endtask

  // REQUESTS DURING A TEST

  task automatic test_mbist_requests();
    logic [7:0] readable[15] = '{ADDR_CTRL, ADDR_FRAME_LEN, ADDR_SHIFTS, ADDR_INIT, ADDR_CMD, ADDR_STATUS,
                                 ADDR_COUNTERS, ADDR_COUNTERS + 8'h4, ADDR_COUNTERS + 8'h8, ADDR_COUNTERS + 8'hC,
                                 ADDR_COUNTERS + 8'h10, ADDR_COUNTERS + 8'h14, ADDR_MBIST_CTRL, ADDR_MBIST_STATUS,
                                 ADDR_MBIST_FIRST};
    logic [31:0] control;
    logic [63:0] word;
    real high_ns;
    real low_ns;
    int dropped;
    current_step = "requests during a self-test";
    segment_case = "six";
    if (!load_case(segment_case)) return;
    segment_setup = setup_length();
    arm_watchdog(case_budget_ns() + 4.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, current_step);
    restart();
    control = check_control(1, 45);
    start_test(control, 1'b1, current_step);
    clearing_seen = 1'b0;

    // reads complete with no wait states, and the result registers are empty
    foreach (readable[i]) begin
      reg_read(readable[i]);
      if (apb_last_waits != 0) fail($sformatf("read of 0x%02h during a test has %0d wait states", readable[i], apb_last_waits));
      if (readable[i] == ADDR_MBIST_STATUS && apb_last_rdata !== MBIST_BUSY) begin
        fail($sformatf("MBIST_STATUS reads 0x%08h during a test", apb_last_rdata));
      end
      if (readable[i] == ADDR_MBIST_FIRST && apb_last_rdata !== 32'h0) begin
        fail($sformatf("MBIST_FIRST reads 0x%08h during a test", apb_last_rdata));
      end
    end

    // MBIST_CTRL refuses every write, CTRL.RUN and CMD.CLEAR are refused and send nothing
    reg_write(ADDR_MBIST_CTRL, check_control(7, 195) | MBIST_START);
    reg_write(ADDR_MBIST_CTRL, check_control(7, 195));
    reg_read(ADDR_MBIST_CTRL);
    for (int i = 0; i < segment_setup; i++) begin
      word = stim[i];
      if (word[63:60] == OP_WRITE && word_address(word[39:32]) == ADDR_CTRL) setup_ctrl = word[31:0];
    end
    reg_write(ADDR_CTRL, setup_ctrl);
    check_status_next(STATUS_CFG_BUSY | STATUS_SNAP_BUSY | STATUS_CLEARING, 32'h0, "CTRL write with RUN during a test");
    reg_write(ADDR_CMD, CMD_CLEAR | CMD_SNAPSHOT);
    check_status_next(STATUS_CFG_BUSY | STATUS_SNAP_BUSY | STATUS_CLEARING, 32'h0,
                      "CMD write of CLEAR and SNAPSHOT during a test");
    reg_write(ADDR_CMD, CMD_CLEAR);
    check_status_next(STATUS_CFG_BUSY | STATUS_SNAP_BUSY | STATUS_CLEARING, 32'h0, "CMD write of CLEAR during a test");
    check_registers("refused writes during a test");

    // the case's set-up and INIT go through, each with its image
    write_stopped_setup(1'b1);
    reg_write(ADDR_INIT, INIT_PROGRAMMED);
    check_status_next(STATUS_CFG_BUSY, STATUS_CFG_BUSY, "INIT write during a test");
    reg_write(ADDR_INIT, INIT_DEFAULT, 1'b1);
    wait_status_clear(STATUS_CFG_BUSY, "INIT writes during a test");
    check_registers("configuration writes during a test");

    // samples are dropped, malformed ones with no frame error, and a snapshot counts them
    take_snapshot();
    for (int i = 0; i < 6; i++) expect_counter(i, 32'h0, "snapshot during a test");
    for (int i = 0; i < MBIST_SAMPLES; i++) begin
      case (i % 4)
        0: send(1'b1, 8'd3);
        1: send(1'b1, 8'd0);
        2: send(1'b0, 8'd2);
        default: send(1'b1, 8'd0);
      endcase
    end
    drive_idle(1);
    dropped = MBIST_SAMPLES;
    take_snapshot();
    for (int i = 0; i < 6; i++) expect_counter(i, i == DROPPED ? 32'(dropped) : 32'h0, "samples during a test");
    reg_read(ADDR_MBIST_STATUS);
    if (apb_last_rdata !== MBIST_BUSY) fail($sformatf("MBIST_STATUS reads 0x%08h after the samples", apb_last_rdata));
    finish_test(control, current_step, high_ns, low_ns);
    if (clearing_seen) fail("STATUS.CLEARING seen during the test");

    // RUN at once, then samples dropped by the clear that the result brings, then the case's samples bit for bit
    // with the model
    reg_write(ADDR_CTRL, setup_ctrl, 1'b1);
    clearing_seen = 1'b0;
    for (int i = 0; i < 40 && !clearing_seen; i++) reg_read(ADDR_STATUS, 1'b1);
    if (!clearing_seen) fail("no memory clear seen after the result");
    for (int i = 0; i < CLEAR_SAMPLES; i++) send(i % 6 == 0, 8'(i % 6));
    drive_idle(1);
    dropped += CLEAR_SAMPLES;
    check_status(STATUS_CLEARING, STATUS_CLEARING, "right after the samples sent during the clear");
    wait_status_clear(STATUS_CLEARING | STATUS_CFG_BUSY, "clear after the result");
    expected_counters[DROPPED] += 32'(dropped);
    run_segment(segment_setup, "after a self-test and a clear");
    if (words_received == 0) fail("no word after the self-test and the clear");
  endtask

  // RESETS DURING A TEST

  function automatic string reset_name(int kind);
    if (kind == KIND_CORE) return "rst_n alone";
    if (kind == KIND_APB) return "presetn alone";
    return "both resets";
  endfunction

  task automatic reset_during_test(int kind);
    logic [31:0] control;
    int outcome;
    string what;
    what = $sformatf("%s in the middle of a test", reset_name(kind));
    current_step = what;
    arm_watchdog(case_budget_ns() + 4.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, what);
    restart();
    write_stopped_setup(kind != KIND_BOTH);
    control = check_control(2 + kind, 60);
    start_test(control, 1'b1, what);
    #(real'(MBIST_MIDDLE_CYCLES) * clk_period_ns);
    reg_read(ADDR_MBIST_STATUS);
    if (apb_last_rdata !== MBIST_BUSY) fail($sformatf("%s: MBIST_STATUS reads 0x%08h before the reset", what, apb_last_rdata));

    // BUSY falls with the assertion, and APB completes through rst_n alone with the result empty
    pclk_step();
    if (kind != KIND_APB) rst_n = 1'b0;
    if (kind != KIND_CORE) begin
      presetn = 1'b0;
      shadow_defaults();
    end
    mbist_running = 1'b0;
    if (kind == KIND_CORE) begin
      reg_read(ADDR_MBIST_STATUS, 1'b1);
      if (apb_last_waits != 0) fail($sformatf("%s: MBIST_STATUS read with wait states", what));
      expect_result(32'h0, 32'h0, {what, ", during the reset"});
      reg_read(ADDR_MBIST_CTRL);
      start_test(control, 1'b0, {what, ", start during the reset"});
    end
    else begin
      repeat (RESET_PCLK_CYCLES) pclk_step();
    end
    rst_n = 1'b1;
    presetn = 1'b1;

    // an access in the first cycle after the release
    clearing_seen = 1'b0;
    start_test(kind == KIND_CORE ? control : 32'h0, 1'b0, {what, ", start in the first cycle after the release"}, 1'b1);
    if (kind == KIND_CORE && apb_last_waits != 0) fail($sformatf("%s: first access after rst_n has wait states", what));
    wait_after_reset();
    for (int i = 0; i < MBIST_QUIET_READS; i++) reg_read(ADDR_STATUS);
    if (!clearing_seen) begin
      fail($sformatf("%s: no memory clear seen after the reset", what));
    end
    reg_read(ADDR_MBIST_CTRL);
    expect_result(32'h0, 32'h0, {what, ", after the release"});
    check_registers({what, ", after the release"});

    // the memories: cleared after a core reset, by CMD.CLEAR after presetn alone
    if (kind == KIND_APB) begin
      write_stopped_setup(1'b1);
      reg_write(ADDR_CMD, CMD_CLEAR);
      wait_clear_done({what, ", clear"});
    end
    else if (kind == KIND_BOTH) begin
      write_stopped_setup(1'b0);
    end
    reg_write(ADDR_CTRL, setup_ctrl);
    wait_status_clear(STATUS_CFG_BUSY, "RUN");
    classify_segment(what, outcome);
    if (outcome != (kind == KIND_BOTH ? OUTCOME_DEFAULTS : OUTCOME_PROGRAMMED)) begin
      fail($sformatf("%s: the memories do not hold the INIT of %s", what, kind == KIND_BOTH ? "the defaults" : "the set-up"));
    end
  endtask

  task automatic test_mbist_resets();
    current_step = "resets during a test";
    if (!load_init_cases()) return;
    for (int kind = KIND_CORE; kind <= KIND_BOTH; kind++) reset_during_test(kind);
  endtask

  // RESETS ACROSS THE CROSSINGS

  // The monitors sample at both edges of both clocks, so a reset that would change on one of them moves 1 ps
  // later.
  function automatic longint off_edges(longint at_ps);
    longint half_ps;
    half_ps = clk_period_ps / 2;
    for (int i = 0; i < 2; i++) begin
      if ((at_ps - clk_anchor_ps) % half_ps == 0 || (at_ps - PCLK_FIRST_RISE_PS) % (PCLK_PERIOD_PS / 2) == 0) at_ps++;
    end
    return at_ps;
  endfunction

  // A test from the standard clock phase, and one reset of four pclk cycles asserted offset_ns after its start
  // write completes. A core reset ends with DONE at 0, or with the whole result once it has crossed; presetn
  // ends with every register at zero. Known is 0 when the reset falls before BUSY was last seen high, 1 after
  // it was seen low, and -1 between.
  task automatic crossing_point(int kind, real offset_ns, logic [31:0] control, int known, output bit done);
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] result_status;
    logic [31:0] result_first;
    real assert_ns;
    longint release_ps;
    string what;
    what = $sformatf("%s %0.2f ns after the start write", reset_name(kind), offset_ns);
    current_step = what;
    arm_watchdog(4.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 2.0e5, what);
    expected_result(control, result_status, result_first);
    wait_status_clear(STATUS_NO_START | STATUS_SNAP_BUSY, {what, ", core stopped"});
    align_clocks();
    start_test(control, 1'b1, what, 1'b1);
    if (offset_ns > 200.0 * clk_period_ns) begin
      reg_read(ADDR_MBIST_STATUS);
      if (apb_last_rdata !== MBIST_BUSY) fail($sformatf("%s: MBIST_STATUS reads 0x%08h during the test", what, apb_last_rdata));
    end
    #(real'(off_edges(longint'((mbist_start_ns + offset_ns) * 1000.0))) / 1000.0 - $realtime);
    assert_ns = $realtime;
    if (kind == KIND_CORE) rst_n = 1'b0;
    else begin
      presetn = 1'b0;
      shadow_defaults();
    end
    mbist_running = 1'b0;

    // BUSY falls with the assertion; the read ends within three pclk cycles, inside the reset
    if (kind == KIND_CORE) begin
      reg_read(ADDR_MBIST_STATUS);
      if (apb_last_rdata[0] !== 1'b0) fail($sformatf("%s: BUSY still high during the reset", what));
    end

    release_ps = off_edges(longint'((assert_ns + real'(RESET_PCLK_CYCLES) * PCLK_PERIOD_NS) * 1000.0));
    if (real'(release_ps) / 1000.0 > $realtime) #(real'(release_ps) / 1000.0 - $realtime);
    else fail($sformatf("%s: the reset lasted %0.1f ns", what, $realtime - assert_ns));
    rst_n = 1'b1;
    presetn = 1'b1;

    // an access from the first pclk edge after the release
    clearing_seen = 1'b0;
    reg_read(ADDR_MBIST_STATUS);
    if (kind == KIND_CORE && apb_last_waits != 0) fail($sformatf("%s: first access after rst_n has wait states", what));
    read_result(status, first);
    done = status[1];
    if (kind == KIND_APB) begin
      if (status !== 32'h0 || first !== 32'h0) begin
        fail($sformatf("%s: MBIST_STATUS 0x%08h and MBIST_FIRST 0x%08h after presetn", what, status, first));
      end
    end
    else if (!((status === 32'h0 && first === 32'h0) || (status === result_status && first === result_first))) begin
      fail($sformatf("%s: MBIST_STATUS 0x%08h and MBIST_FIRST 0x%08h, neither empty nor the result 0x%08h and 0x%08h",
                     what, status, first, result_status, result_first));
    end
    else if (known >= 0 && done != known[0]) begin
      fail($sformatf("%s: DONE is %0d, but BUSY was seen %s at that time in the same test without a reset", what,
                     done, known == 1 ? "low" : "high"));
    end
    reg_read(ADDR_MBIST_CTRL);

    repeat (16) pclk_step();
    wait_status_clear(STATUS_NO_START | STATUS_SNAP_BUSY, what);
    if (kind == KIND_CORE && !clearing_seen) fail($sformatf("%s: no memory clear seen after rst_n", what));
    check_registers(what);
  endtask

  task automatic test_start_sweep();
    int steps;
    int points;
    bit done;
    logic [31:0] control;
    current_step = "resets across the start crossing";
    restart();
    steps = int'($ceil(real'(MBIST_CROSSING_CYCLES) * (PCLK_PERIOD_NS + clk_period_ns) / clk_period_ns))
            + START_SWEEP_EXTRA_CYCLES;
    points = 0;
    for (int kind = KIND_CORE; kind <= KIND_APB; kind++) begin
      for (int step = 0; step < steps; step++) begin
        control = check_control(step % 8, 255 - step);
        crossing_point(kind, real'(step) * clk_period_ns + DRIVE_DELAY_NS + 0.25, control, 0, done);
        points++;
      end
    end
    $display("demod_tb: resets in each of %0d clk cycles after the start write, %0d points", steps, points);
    current_step = "test after the start sweep";
    run_test_to_end(check_control(7, 7), current_step);
  endtask

  // Two tests place the fall of BUSY, polled from pclk edges one cycle apart, and each reset goes in one clk
  // cycle of the window from a full crossing before BUSY was last seen high to the read that saw it low.
  task automatic test_result_sweep();
    real high_ns;
    real low_ns;
    real test_high_ns;
    real test_low_ns;
    real first_ns;
    real offset_ns;
    int steps;
    int switches;
    int known;
    real done_from_ns;
    bit done;
    bit last_done;
    logic [31:0] control;
    current_step = "resets across the result crossing";
    arm_watchdog(4.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, current_step);
    restart();
    control = check_control(3, 129);
    high_ns = 0.0;
    low_ns = 1.0e9;
    for (int shift = 1; shift <= 2; shift++) begin
      wait_status_clear(STATUS_NO_START | STATUS_SNAP_BUSY, "core stopped");
      align_clocks();
      start_test(control, 1'b1, current_step, 1'b1);
      finish_test(control, current_step, test_high_ns, test_low_ns, shift);
      check_test_time(test_high_ns, test_low_ns, mbist_start_ns, 0, current_step);
      if (test_high_ns - mbist_start_ns > high_ns) high_ns = test_high_ns - mbist_start_ns;
      if (test_low_ns - mbist_start_ns < low_ns) low_ns = test_low_ns - mbist_start_ns;
    end
    first_ns = high_ns - real'(MBIST_CROSSING_CYCLES) * (PCLK_PERIOD_NS + clk_period_ns);
    first_ns = real'(int'($floor(first_ns / clk_period_ns))) * clk_period_ns + DRIVE_DELAY_NS + 0.25;
    steps = int'($ceil((low_ns - first_ns) / clk_period_ns)) + RESULT_SWEEP_MARGIN_CYCLES;
    $display("demod_tb: BUSY falls %0.1f to %0.1f ns after the start write, sweeping %0d clk cycles from %0.1f ns",
             high_ns, low_ns, steps, first_ns);
    for (int kind = KIND_CORE; kind <= KIND_APB; kind++) begin
      switches = 0;
      last_done = 1'b0;
      done_from_ns = -1.0;
      for (int step = 0; step < steps; step++) begin
        offset_ns = first_ns + real'(step) * clk_period_ns;
        known = offset_ns < high_ns ? 0 : offset_ns > low_ns ? 1 : -1;
        control = check_control(step % 8, 3 * step);
        crossing_point(kind, offset_ns, control, known, done);
        if (done != last_done) switches++;
        if (done && done_from_ns < 0.0) done_from_ns = offset_ns;
        last_done = done;
      end
      if (kind == KIND_CORE && (switches != 1 || !last_done)) begin
        fail($sformatf("rst_n across the result crossing: DONE changes %0d times over the sweep and ends at %0d",
                       switches, last_done));
      end
      if (kind == KIND_CORE) begin
        $display("demod_tb: rst_n from %0.2f ns after the start write keeps the result, earlier ones leave DONE at 0",
                 done_from_ns);
      end
    end
    current_step = "test after the result sweep";
    run_test_to_end(check_control(0, 254), current_step);
  endtask

  task automatic run_mbist_test(string name);
    case (name)
      "mbist": test_mbist();
      "mbist_check": test_mbist_check();
      "mbist_registers": test_mbist_registers();
      "mbist_refusals": test_mbist_refusals();
      "mbist_requests": test_mbist_requests();
      "mbist_resets": test_mbist_resets();
      "mbist_start_sweep": test_start_sweep();
      default: test_result_sweep();
    endcase
  endtask

  // CLEAR AFTER A TEST THAT PRESETN ENDS

  // clk edge at which the core takes a request that APB sends at the given pclk edge
  function automatic longint take_edge_ps(longint sent_ps);
    longint at_ps;
    at_ps = sent_ps;
    repeat (3) at_ps = next_clk_rise_ps(at_ps);
    return at_ps;
  endfunction

  // Edge at which the core sends the result of a test on an idle core whose start write ended at start_ps.
  // The cycle in which the core takes the request ends at the take edge, which is the first of the test's
  // cycles.
  function automatic longint result_edge_ps(longint start_ps);
    return take_edge_ps(start_ps) + longint'(MBIST_RESULT_CYCLES - 1) * clk_period_ps;
  endfunction

  // The first pclk edge at which a write can end so that the core takes its image at least from_cycles after
  // the select's fall in a test that started at start_ps. A write's image leaves one pclk edge after the
  // write ends. Returns the cycles from the select's fall to the take.
  function automatic int window_cycles(longint start_ps, int from_cycles, output longint end_ps);
    longint fall_ps;
    fall_ps = result_edge_ps(start_ps) - longint'(SELECT_TO_RESULT_CYCLES) * clk_period_ps;
    end_ps = next_pclk_rise_ps(fall_ps - 5 * PCLK_PERIOD_PS);
    while (take_edge_ps(end_ps + PCLK_PERIOD_PS) < fall_ps + longint'(from_cycles) * clk_period_ps) end_ps += PCLK_PERIOD_PS;
    return int'((take_edge_ps(end_ps + PCLK_PERIOD_PS) - fall_ps) / clk_period_ps);
  endfunction

  // Time of the clk edge counted as the given clk_cycle, for an edge after the last release.
  function automatic longint cycle_edge_ps(longint cycle);
    return next_clk_rise_ps(longint'(release_ns * 1000.0)) + clk_period_ps * (cycle - release_cycle - 1);
  endfunction

  // clk_cycle at which the core takes the image that APB sends after the last release
  function automatic longint image_take_cycle();
    return release_cycle + longint'(rule_wait_cycles(release_ns));
  endfunction

  task automatic wait_cycle(longint cycle);
    while (clk_cycle < cycle) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
  endtask

  // Either reset or both from the given time, kept off every clock edge. The release follows four pclk
  // cycles later in release_resets, so the caller may use APB in between.
  task automatic assert_resets_at(longint at_ps, bit core, bit apb);
    at_ps = off_edges(at_ps);
    if (at_ps <= now_ps()) fail($sformatf("a reset planned for %0.3f ns comes too late", real'(at_ps) / 1000.0));
    else #(real'(at_ps - now_ps()) / 1000.0);
    if (core) rst_n = 1'b0;
    if (apb) begin
      presetn = 1'b0;
      shadow_defaults();
    end
    monitor_on = 1'b1;
    mbist_running = 1'b0;
    reset_release_ps = off_edges(now_ps() + longint'(RESET_PCLK_CYCLES) * PCLK_PERIOD_PS);
  endtask

  task automatic release_resets();
    if (reset_release_ps <= now_ps()) fail("the reset lasted longer than four pclk cycles");
    else #(real'(reset_release_ps - now_ps()) / 1000.0);
    rst_n = 1'b1;
    presetn = 1'b1;
    release_ns = $realtime;
    release_cycle = clk_cycle;
  endtask

  task automatic resets_at(longint at_ps, bit core, bit apb);
    assert_resets_at(at_ps, core, apb);
    release_resets();
  endtask

  function automatic void count_clears();
    clearing_seen = 1'b0;
    clearing_rises = 0;
    last_status = 32'h0;
  endfunction

  // A clear with INIT_PROGRAMMED leaves that value in the core's own copy, so that a later clear with the
  // reset values is told apart from one with the copy. The test then starts on a stopped, idle core.
  task automatic owed_prepare(string what);
    restart();
    reg_write(ADDR_INIT, INIT_PROGRAMMED);
    reg_write(ADDR_CMD, CMD_CLEAR);
    wait_clear_done({what, ", clear with the programmed INIT"});
    wait_status_clear(STATUS_NO_START | STATUS_SNAP_BUSY, {what, ", core stopped"});
  endtask

  task automatic owed_start(logic [31:0] control, bit aligned, string what);
    if (aligned) begin
      align_clocks();
      start_test(control, 1'b1, what, 1'b1);
    end
    else begin
      start_test(control, 1'b1, what);
    end
    reg_read(ADDR_MBIST_STATUS);
    if (apb_last_rdata !== MBIST_BUSY) fail($sformatf("%s: MBIST_STATUS reads 0x%08h after the start", what, apb_last_rdata));
  endtask

  // presetn alone in M1 of the solid background
  task automatic owed_start_and_reset(logic [31:0] control, string what);
    owed_start(control, 1'b0, what);
    #(real'(OWED_MIDDLE_CYCLES) * clk_period_ns);
    count_clears();
    resets_at(now_ps() + 1000, 1'b0, 1'b1);
  endtask

  task automatic owed_load(string name, real test_lengths, string what, output bit loaded);
    current_step = what;
    segment_case = name;
    loaded = load_case(segment_case);
    segment_setup = setup_length();
    arm_watchdog(case_budget_ns() + test_lengths * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, what);
  endtask

  task automatic owed_registers(string what);
    reg_read(ADDR_MBIST_CTRL);
    expect_result(32'h0, 32'h0, {what, ", result after presetn"});
    check_registers(what);
  endtask

  // The six-sensor case after a presetn that ended a test: its set-up with RUN and no CMD.CLEAR, samples
  // during the clear, a lone frame start one edge before the first acceptance, then the case from that
  // edge on, bit for bit. With refusals set, a start is tried in the first access after the release and
  // again while the clear runs.
  task automatic owed_six(longint first_cycle, bit refusals, string what);
    logic [31:0] control;
    int dropped;
    control = check_control(3, 77);
    if (refusals) begin
      start_test(control, 1'b0, {what, ", start in the first access after presetn"}, 1'b1);
      write_stopped_setup(1'b0);
      for (int i = 0; i < 40 && !clearing_seen; i++) reg_read(ADDR_STATUS, 1'b1);
      if (!clearing_seen) fail($sformatf("%s: STATUS.CLEARING not seen after presetn", what));
      start_test(control, 1'b0, {what, ", start while the clear runs"}, 1'b1);
      check_status_next(STATUS_CLEARING, STATUS_CLEARING, {what, ", start while the clear runs"});
      reg_write(ADDR_CTRL, setup_ctrl);
      wait_status_clear(STATUS_CFG_BUSY, {what, ", RUN"});
    end
    else begin
      write_setup(1'b0);
    end
    check_status(STATUS_CLEARING | STATUS_CFG_BUSY, STATUS_CLEARING, {what, ", RUN in the core"});

    // dropped samples, the last one edge before the first acceptance
    for (int i = 0; i < OWED_BURST_SAMPLES; i++) send(i % 6 == 0, 8'(i % 6));
    drive_idle(1);
    if (clk_cycle >= first_cycle - 2) begin
      fail($sformatf("%s: the set-up ends %0d clk cycles too late for a frame start before the first acceptance",
                     what, clk_cycle - first_cycle + 3));
    end
    wait_cycle(first_cycle - 2);
    fe_valid = 1'b1;
    fe_frame_start = 1'b1;
    fe_sensor = 8'h00;
    fe_sample0 = quiet_sample();
    fe_sample1 = quiet_sample();
    fe_sample2 = quiet_sample();
    dropped = OWED_BURST_SAMPLES + 1;

    expected_counters[DROPPED] += 32'(dropped);
    run_segment(segment_setup, what);
    expected_counters[DROPPED] -= 32'(dropped);
    if (words_received == 0) fail($sformatf("%s: no stream word", what));
    current_step = what;
    check_status(STATUS_CLEARING, 32'h0, {what, ", after the case"});
    if (clearing_rises != 1) fail($sformatf("%s: %0d rises of STATUS.CLEARING, expected one", what, clearing_rises));
  endtask

  // presetn at a given point of a test, then the six-sensor case on memories cleared with the reset INIT
  task automatic test_owed_point(int point);
    bit loaded;
    logic [31:0] control;
    longint start_ps;
    string what;
    case (point)
      0: what = "presetn in the March elements";
      1: what = "presetn between the select's fall and the result";
      default: what = "presetn while the result crosses to APB";
    endcase
    owed_load("six", 2.0, what, loaded);
    if (!loaded) return;
    owed_prepare(what);
    control = check_control(2 + point, 60 + point);
    if (point == 0) begin
      owed_start_and_reset(control, what);
    end
    else begin
      owed_start(control, 1'b1, what);
      start_ps = longint'(mbist_start_ns * 1000.0);
      count_clears();
      if (point == 1) resets_at(result_edge_ps(start_ps) - clk_period_ps * 5 / 2, 1'b0, 1'b1);
      else resets_at(result_edge_ps(start_ps) + PCLK_PERIOD_PS, 1'b0, 1'b1);
    end
    owed_six(image_take_cycle() + CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES, 1'b1, what);
    owed_registers(what);
  endtask

  // A second presetn with the first one's image in flight, after it has been taken in the drain, and far
  // into the sweep. The clear follows the second reset in the first case, and the first one in the others.
  task automatic test_owed_twice();
    bit loaded;
    logic [31:0] control;
    longint send_ps;
    longint take_ps;
    longint first_cycle;
    string what;
    int after_cycles[2] = '{1, OWED_SWEEP_CYCLES};
    owed_load("six", 4.0, "presetn twice", loaded);
    if (!loaded) return;
    what = "second presetn with the image in flight";
    current_step = what;
    owed_prepare(what);
    control = check_control(4, 99);
    owed_start_and_reset(control, what);
    send_ps = next_pclk_rise_ps(longint'(release_ns * 1000.0)) + longint'(IMAGE_SEND_EDGE - 1) * PCLK_PERIOD_PS;
    resets_at(next_clk_rise_ps(send_ps) + clk_period_ps / 2, 1'b0, 1'b1);
    owed_six(image_take_cycle() + CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES, 1'b1, what);
    owed_registers(what);

    foreach (after_cycles[i]) begin
      what = $sformatf("second presetn %0d clk cycles after the image is taken", after_cycles[i]);
      current_step = what;
      owed_prepare(what);
      owed_start_and_reset(control, what);
      first_cycle = image_take_cycle() + CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES;
      take_ps = cycle_edge_ps(image_take_cycle());
      resets_at(take_ps + longint'(after_cycles[i]) * clk_period_ps + clk_period_ps / 2, 1'b0, 1'b1);
      owed_six(first_cycle, 1'b0, what);
      owed_registers(what);
    end
  endtask

  // rst_n in the clear after presetn, rst_n with its image in flight, and both resets together in a test. The
  // first two write INIT before the core reset, so its clear writes the programmed values.
  task automatic test_owed_core_reset();
    logic [31:0] control;
    longint send_ps;
    longint take_ps;
    int outcome;
    string what;
    current_step = "core resets after a test";
    if (!load_init_cases()) return;
    arm_watchdog(8.0 * case_budget_ns() + 4.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, current_step);
    for (int point = 0; point < 3; point++) begin
      case (point)
        0: what = "rst_n in the clear after presetn";
        1: what = "rst_n with the image after presetn in flight";
        default: what = "both resets together in a test";
      endcase
      current_step = what;
      owed_prepare(what);
      control = check_control(5 + point, 30 + point);
      owed_start(control, 1'b0, what);
      #(real'(OWED_MIDDLE_CYCLES) * clk_period_ns);
      if (point == 2) begin
        resets_at(now_ps() + 1000, 1'b1, 1'b1);
        start_test(32'h0, 1'b0, {what, ", start in the first access after the resets"}, 1'b1);
      end
      else begin
        resets_at(now_ps() + 1000, 1'b0, 1'b1);
        if (point == 0) begin
          take_ps = cycle_edge_ps(image_take_cycle());
          reg_write(ADDR_INIT, INIT_PROGRAMMED);
          assert_resets_at(take_ps + longint'(OWED_SWEEP_CYCLES) * clk_period_ps + clk_period_ps / 2, 1'b1, 1'b0);
        end
        else begin
          send_ps = next_pclk_rise_ps(longint'(release_ns * 1000.0)) + longint'(IMAGE_SEND_EDGE - 1) * PCLK_PERIOD_PS;
          assert_resets_at(next_clk_rise_ps(send_ps) + clk_period_ps / 2, 1'b1, 1'b0);
          reg_write(ADDR_INIT, INIT_PROGRAMMED, 1'b1);
        end
        release_resets();
        reg_read(ADDR_STATUS, 1'b1);
        if (apb_last_waits != 0) fail($sformatf("%s: first access after rst_n has wait states", what));
      end

      // one clear, counted once the STATUS synchronizer shows the core again
      repeat (5) pclk_step();
      count_clears();
      wait_after_reset();
      for (int i = 0; i < WATCH_QUIET_READS; i++) reg_read(ADDR_STATUS);
      if (clearing_rises != 1) fail($sformatf("%s: %0d clears seen after the core reset, expected one", what, clearing_rises));
      owed_registers(what);
      write_setup(1'b0);
      classify_segment(what, outcome);
      if (outcome != (point == 2 ? OUTCOME_DEFAULTS : OUTCOME_PROGRAMMED)) begin
        fail($sformatf("%s: the memories do not hold the INIT of the image after the core reset", what));
      end
    end
  endtask

  // STATUS is read back to back until the clear has been seen to end.
  task automatic watch_clear_end(string what, output real end_ns);
    int reads;
    end_ns = -1.0;
    reads = 0;
    while (end_ns < 0.0) begin
      reg_read(ADDR_STATUS, 1'b1);
      reads++;
      if (clearing_seen && (apb_last_rdata & (STATUS_CLEARING | STATUS_CFG_BUSY)) == 0) end_ns = apb_done_ns;
      if (!clearing_seen && reads >= 40) begin
        fail($sformatf("%s: STATUS.CLEARING not seen after presetn", what));
        end_ns = apb_done_ns;
      end
      if (reads > WATCH_READ_LIMIT) abort_run($sformatf("%s: the clear is not seen to end", what));
    end
  endtask

  // CMD.CLEAR with a new INIT in the clear after presetn restarts it with the new values, and an INIT write
  // alone leaves it as it started.
  task automatic test_owed_requests();
    logic [31:0] control;
    real strobe_ns;
    real end_ns;
    real first_ns;
    int outcome;
    string what;
    current_step = "requests in the clear after a test";
    if (!load_init_cases()) return;
    arm_watchdog(6.0 * case_budget_ns() + 3.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, current_step);
    for (int point = 0; point < 2; point++) begin
      what = point == 0 ? "CMD.CLEAR in the clear after presetn" : "INIT write in the clear after presetn";
      current_step = what;
      owed_prepare(what);
      control = check_control(point, 140 + point);
      owed_start_and_reset(control, what);
      first_ns = real'(cycle_edge_ps(image_take_cycle() + CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES)) / 1000.0;
      if (point == 0) begin
        reg_write(ADDR_INIT, INIT_PROGRAMMED);
        reg_write(ADDR_CMD, CMD_CLEAR);
        strobe_ns = apb_done_ns;
        watch_clear_end(what, end_ns);
        if (end_ns < strobe_ns + real'(CLEAR_SWEEP_CYCLES + CLEAR_DRAIN_CYCLES) * clk_period_ns) begin
          fail($sformatf("%s: the clear ends %0.1f ns after the request, shorter than a clear", what, end_ns - strobe_ns));
        end
        write_setup(1'b0);
      end
      else begin
        write_setup(1'b1);
        watch_clear_end(what, end_ns);
        if (end_ns > first_ns + real'(OWED_END_PCLK_CYCLES) * PCLK_PERIOD_NS) begin
          fail($sformatf("%s: the clear is seen to end %0.1f ns after the edge of the first acceptance", what,
                         end_ns - first_ns));
        end
      end
      if (clearing_rises != 1) fail($sformatf("%s: %0d rises of STATUS.CLEARING, expected one", what, clearing_rises));
      owed_registers(what);
      classify_segment(what, outcome);
      if (outcome != (point == 0 ? OUTCOME_PROGRAMMED : OUTCOME_DEFAULTS)) begin
        fail($sformatf("%s: the memories hold %s", what, outcome == OUTCOME_DEFAULTS ? "the reset INIT" : "the new INIT"));
      end
    end
  endtask

  // Writes during a test send their images and start no clear. The last one is timed so that the core
  // takes its image between the select's fall and the result, in a first test, and after the result but
  // before the register file's clear image in a second. No clear is seen before BUSY falls, and one after.
  task automatic test_owed_writes();
    logic [31:0] control;
    logic [31:0] status;
    logic [31:0] first;
    longint start_ps;
    longint end_ps;
    bit clear_early;
    bit busy;
    int reads;
    int cycles;
    int best_cycles;
    int best_phase;
    int from_cycles;
    string what;
    current_step = "writes during a test";
    arm_watchdog(3.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 6.0e5, current_step);
    for (int point = 0; point < 2; point++) begin
      what = point == 0 ? "writes during a test, the last after the select's fall"
                        : "writes during a test, the last after the result";
      current_step = what;
      restart();
      wait_status_clear(STATUS_NO_START, {what, ", core stopped"});

      // the phase of the clocks that brings the last image closest behind the select's fall or the result
      from_cycles = point == 0 ? 1 : SELECT_TO_RESULT_CYCLES + 1;
      best_cycles = 1 << 30;
      best_phase = 0;
      for (int phase = 0; phase < WINDOW_PHASES; phase++) begin
        align_clocks(0.9 + real'(phase) * clk_period_ns / real'(WINDOW_PHASES));
        start_ps = now_ps() - longint'(DRIVE_DELAY_NS * 1000.0) + 2 * PCLK_PERIOD_PS;
        cycles = window_cycles(start_ps, from_cycles, end_ps);
        if (cycles < best_cycles) begin
          best_cycles = cycles;
          best_phase = phase;
        end
      end
      align_clocks(0.9 + real'(best_phase) * clk_period_ns / real'(WINDOW_PHASES));
      start_ps = now_ps() - longint'(DRIVE_DELAY_NS * 1000.0) + 2 * PCLK_PERIOD_PS;
      cycles = window_cycles(start_ps, from_cycles, end_ps);
      if (point == 0 && cycles >= SELECT_TO_RESULT_CYCLES) begin
        fail($sformatf("%s: no phase of the clocks lets the image arrive before the result", what));
      end
      $display("demod_tb: %s: the last image is taken %0d clk cycles after the select falls", what, cycles);
      control = check_control(6, 200 + point);
      start_test(control, 1'b1, what, 1'b1);
      if (longint'(mbist_start_ns * 1000.0) != start_ps) fail($sformatf("%s: the start write ends at %0.1f ns", what, mbist_start_ns));
      count_clears();

      // each configuration register once the select has risen, then a refused CMD.CLEAR
      #(real'(OWED_MIDDLE_CYCLES) * clk_period_ns);
      reg_write(ADDR_CTRL, 32'h0000_007E);
      reg_write(ADDR_FRAME_LEN, 32'd9);
      reg_write(ADDR_SHIFTS, 32'h0000_0305);
      reg_write(ADDR_INIT, INIT_PROGRAMMED);
      wait_status_clear(STATUS_CFG_BUSY, {what, ", images"});
      reg_write(ADDR_CMD, CMD_CLEAR);
      check_status_next(STATUS_CFG_BUSY | STATUS_CLEARING, 32'h0, {what, ", CMD.CLEAR"});
      check_registers(what);
      for (int i = 0; i < WATCH_QUIET_READS; i++) reg_read(ADDR_STATUS);
      if (clearing_seen) fail($sformatf("%s: STATUS.CLEARING seen after the images", what));

      // the write that ends at end_ps
      #(real'(end_ps - 2 * PCLK_PERIOD_PS - now_ps()) / 1000.0 + DRIVE_DELAY_NS);
      if (point == 0) reg_write(ADDR_CTRL, 32'h0000_000E, 1'b1);
      else reg_write(ADDR_SHIFTS, 32'h0000_0A08, 1'b1);
      if (longint'(apb_done_ns * 1000.0) != end_ps) fail($sformatf("%s: the last write ends at %0.1f ns", what, apb_done_ns));

      // STATUS and MBIST_STATUS in turn until BUSY falls
      clear_early = 1'b0;
      busy = 1'b1;
      reads = 0;
      while (busy) begin
        reg_read(ADDR_STATUS, 1'b1);
        if ((apb_last_rdata & STATUS_CLEARING) != 0) clear_early = 1'b1;
        reg_read(ADDR_MBIST_STATUS, 1'b1);
        busy = apb_last_rdata[0] === 1'b1;
        if (busy && clear_early) fail($sformatf("%s: STATUS.CLEARING seen while BUSY is still high", what));
        reads++;
        if (reads >= MBIST_POLL_LIMIT) abort_run($sformatf("%s: BUSY still high after %0d reads", what, reads));
      end
      mbist_running = 1'b0;
      expected_result(control, status, first);
      expect_result(status, first, what);
      wait_clear_done({what, ", clear after the result"});
      if (clearing_rises != 1) fail($sformatf("%s: %0d rises of STATUS.CLEARING, expected one", what, clearing_rises));
      check_registers({what, ", after the result"});
    end
  endtask

  // presetn in each clk cycle from the start write on. Once the select has risen a clear follows, and
  // before that none. The last point without one is run again, and the six-sensor case then finds the
  // memories as the clear before the test left them.
  task automatic test_owed_drain();
    bit loaded;
    logic [31:0] control;
    int steps;
    int first_clear;
    int cleared;
    bit done;
    string what;
    what = "presetn as a test starts";
    owed_load("six", 2.0, what, loaded);
    if (!loaded) return;
    restart();
    steps = int'($ceil(real'(MBIST_CROSSING_CYCLES) * (PCLK_PERIOD_NS + clk_period_ns) / clk_period_ns))
            + START_SWEEP_EXTRA_CYCLES;
    first_clear = -1;
    cleared = 0;
    for (int step = 0; step < steps && cleared < OWED_CLEARED_POINTS; step++) begin
      control = check_control(step % 8, 128 + step);
      crossing_point(KIND_APB, real'(step) * clk_period_ns + DRIVE_DELAY_NS + 0.25, control, 0, done);
      if (clearing_seen) begin
        if (first_clear < 0) first_clear = step;
        cleared++;
      end
      else if (first_clear >= 0) begin
        fail($sformatf("presetn %0d clk cycles after the start write is followed by no clear, but one at %0d is",
                       step, first_clear));
      end
    end
    current_step = what;
    if (first_clear < 0) begin
      fail($sformatf("no presetn in the %0d clk cycles after the start write is followed by a clear", steps));
      return;
    end
    if (first_clear == 0) begin
      fail("presetn just after the start write is followed by a clear");
      return;
    end
    $display("demod_tb: presetn from %0d clk cycles after the start write on is followed by a clear", first_clear);
    arm_watchdog(case_budget_ns() + 2.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, what);
    restart();
    crossing_point(KIND_APB, real'(first_clear - 1) * clk_period_ns + DRIVE_DELAY_NS + 0.25, control, 0, done);
    if (clearing_seen) fail($sformatf("presetn %0d clk cycles after the start write is followed by a clear when repeated",
                                      first_clear - 1));
    write_setup(1'b0);
    run_segment(segment_setup, $sformatf("presetn %0d clk cycles after the start write", first_clear - 1));
    if (words_received == 0) fail($sformatf("%s: no stream word", what));
  endtask

  task automatic run_owed_test(string name);
    case (name)
      "owed_march": test_owed_point(0);
      "owed_tail": test_owed_point(1);
      "owed_result": test_owed_point(2);
      "owed_drain": test_owed_drain();
      "owed_writes": test_owed_writes();
      "owed_twice": test_owed_twice();
      "owed_core_reset": test_owed_core_reset();
      default: test_owed_requests();
    endcase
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
      "mbist", "mbist_check", "mbist_registers", "mbist_refusals", "mbist_requests", "mbist_resets",
      "mbist_start_sweep", "mbist_result_sweep": begin
        mbist_test = name;
        test_running = TEST_MBIST;
      end
      "owed_march", "owed_tail", "owed_result", "owed_drain", "owed_writes", "owed_twice", "owed_core_reset",
      "owed_requests": begin
        owed_test = name;
        test_running = TEST_OWED;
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
    wait (test_running == TEST_MBIST);
    run_mbist_test(mbist_test);
    test_running = TEST_NONE;
  end

  initial forever begin
    wait (test_running == TEST_OWED);
    run_owed_test(owed_test);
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
    wait (clk_ready);
    $display("demod_tb: tests %s, clk period %0.3f ns", list, clk_period_ns);
    derive_windows();
    foreach (names[i]) begin
      run_test(names[i]);
    end
    finish_run();
  end

endmodule
