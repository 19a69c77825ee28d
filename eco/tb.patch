--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -253,6 +253,16 @@
   localparam int CLEAR_HANDOVER_LAST = 3;
   localparam int RESULT_SWEEP_MARGIN_CYCLES = 1;
 
+  // clear after a test that presetn ends
+  localparam int MBIST_RESULT_CYCLES = 5137;   // take to result on an idle core
+  localparam int SELECT_TO_RESULT_CYCLES = 5;
+  localparam int OWED_MIDDLE_CYCLES = 600;   // M1 of the solid background
+  localparam int OWED_BURST_SAMPLES = 12;
+  localparam int OWED_SWEEP_CYCLES = 100;
+  localparam int OWED_CLEARED_POINTS = 3;
+  localparam int OWED_END_PCLK_CYCLES = 6;   // STATUS synchronizer and the reads beside it
+  localparam int WINDOW_PHASES = 8;
+
   // CODES
 
   // apb requests
@@ -300,6 +310,7 @@
   localparam int TEST_CLEAR_END = 10;
   localparam int TEST_CLEAR_WAIT = 11;
   localparam int TEST_MBIST = 12;
+  localparam int TEST_OWED = 13;
 
   // events during the clear after a core reset
   localparam int EVENT_NONE = 0;
@@ -482,6 +493,10 @@
   string       mbist_test = "";
   logic [31:0] setup_ctrl = 32'h0;
 
+  // clear after a test that presetn ends
+  string       owed_test = "";
+  longint      reset_release_ps = 0;
+
   // ERRORS
 
   function automatic void fail(string message);
@@ -3750,8 +3765,8 @@
     if (kind == KIND_CORE && apb_last_waits != 0) fail($sformatf("%s: first access after rst_n has wait states", what));
     wait_after_reset();
     for (int i = 0; i < MBIST_QUIET_READS; i++) reg_read(ADDR_STATUS);
-    if (clearing_seen != (kind != KIND_APB)) begin
-      fail($sformatf("%s: memory clear %s", what, clearing_seen ? "seen after presetn alone" : "not seen after rst_n"));
+    if (!clearing_seen) begin
+      fail($sformatf("%s: no memory clear seen after the reset", what));
     end
     reg_read(ADDR_MBIST_CTRL);
     expect_result(32'h0, 32'h0, {what, ", after the release"});
@@ -3961,6 +3976,520 @@
     endcase
   endtask
 
+  // CLEAR AFTER A TEST THAT PRESETN ENDS
+
+  // clk edge at which the core takes a request that APB sends at the given pclk edge
+  function automatic longint take_edge_ps(longint sent_ps);
+    longint at_ps;
+    at_ps = sent_ps;
+    repeat (3) at_ps = next_clk_rise_ps(at_ps);
+    return at_ps;
+  endfunction
+
+  // Edge at which the core sends the result of a test on an idle core whose start write ended at start_ps.
+  // The cycle in which the core takes the request ends at the take edge, which is the first of the test's
+  // cycles.
+  function automatic longint result_edge_ps(longint start_ps);
+    return take_edge_ps(start_ps) + longint'(MBIST_RESULT_CYCLES - 1) * clk_period_ps;
+  endfunction
+
+  // The first pclk edge at which a write can end so that the core takes its image at least from_cycles after
+  // the select's fall in a test that started at start_ps. A write's image leaves one pclk edge after the
+  // write ends. Returns the cycles from the select's fall to the take.
+  function automatic int window_cycles(longint start_ps, int from_cycles, output longint end_ps);
+    longint fall_ps;
+    fall_ps = result_edge_ps(start_ps) - longint'(SELECT_TO_RESULT_CYCLES) * clk_period_ps;
+    end_ps = next_pclk_rise_ps(fall_ps - 5 * PCLK_PERIOD_PS);
+    while (take_edge_ps(end_ps + PCLK_PERIOD_PS) < fall_ps + longint'(from_cycles) * clk_period_ps) end_ps += PCLK_PERIOD_PS;
+    return int'((take_edge_ps(end_ps + PCLK_PERIOD_PS) - fall_ps) / clk_period_ps);
+  endfunction
+
+  // Time of the clk edge counted as the given clk_cycle, for an edge after the last release.
+  function automatic longint cycle_edge_ps(longint cycle);
+    return next_clk_rise_ps(longint'(release_ns * 1000.0)) + clk_period_ps * (cycle - release_cycle - 1);
+  endfunction
+
+  // clk_cycle at which the core takes the image that APB sends after the last release
+  function automatic longint image_take_cycle();
+    return release_cycle + longint'(rule_wait_cycles(release_ns));
+  endfunction
+
+  task automatic wait_cycle(longint cycle);
+    while (clk_cycle < cycle) begin
+      @(posedge clk);
+      #(DRIVE_DELAY_NS);
+    end
+  endtask
+
+  // Either reset or both from the given time, kept off every clock edge. The release follows four pclk
+  // cycles later in release_resets, so the caller may use APB in between.
+  task automatic assert_resets_at(longint at_ps, bit core, bit apb);
+    at_ps = off_edges(at_ps);
+    if (at_ps <= now_ps()) fail($sformatf("a reset planned for %0.3f ns comes too late", real'(at_ps) / 1000.0));
+    else #(real'(at_ps - now_ps()) / 1000.0);
+    if (core) rst_n = 1'b0;
+    if (apb) begin
+      presetn = 1'b0;
+      shadow_defaults();
+    end
+    monitor_on = 1'b1;
+    mbist_running = 1'b0;
+    reset_release_ps = off_edges(now_ps() + longint'(RESET_PCLK_CYCLES) * PCLK_PERIOD_PS);
+  endtask
+
+  task automatic release_resets();
+    if (reset_release_ps <= now_ps()) fail("the reset lasted longer than four pclk cycles");
+    else #(real'(reset_release_ps - now_ps()) / 1000.0);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    release_ns = $realtime;
+    release_cycle = clk_cycle;
+  endtask
+
+  task automatic resets_at(longint at_ps, bit core, bit apb);
+    assert_resets_at(at_ps, core, apb);
+    release_resets();
+  endtask
+
+  function automatic void count_clears();
+    clearing_seen = 1'b0;
+    clearing_rises = 0;
+    last_status = 32'h0;
+  endfunction
+
+  // A clear with INIT_PROGRAMMED leaves that value in the core's own copy, so that a later clear with the
+  // reset values is told apart from one with the copy. The test then starts on a stopped, idle core.
+  task automatic owed_prepare(string what);
+    restart();
+    reg_write(ADDR_INIT, INIT_PROGRAMMED);
+    reg_write(ADDR_CMD, CMD_CLEAR);
+    wait_clear_done({what, ", clear with the programmed INIT"});
+    wait_status_clear(STATUS_NO_START | STATUS_SNAP_BUSY, {what, ", core stopped"});
+  endtask
+
+  task automatic owed_start(logic [31:0] control, bit aligned, string what);
+    if (aligned) begin
+      align_clocks();
+      start_test(control, 1'b1, what, 1'b1);
+    end
+    else begin
+      start_test(control, 1'b1, what);
+    end
+    reg_read(ADDR_MBIST_STATUS);
+    if (apb_last_rdata !== MBIST_BUSY) fail($sformatf("%s: MBIST_STATUS reads 0x%08h after the start", what, apb_last_rdata));
+  endtask
+
+  // presetn alone in M1 of the solid background
+  task automatic owed_start_and_reset(logic [31:0] control, string what);
+    owed_start(control, 1'b0, what);
+    #(real'(OWED_MIDDLE_CYCLES) * clk_period_ns);
+    count_clears();
+    resets_at(now_ps() + 1000, 1'b0, 1'b1);
+  endtask
+
+  task automatic owed_load(string name, real test_lengths, string what, output bit loaded);
+    current_step = what;
+    segment_case = name;
+    loaded = load_case(segment_case);
+    segment_setup = setup_length();
+    arm_watchdog(case_budget_ns() + test_lengths * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, what);
+  endtask
+
+  task automatic owed_registers(string what);
+    reg_read(ADDR_MBIST_CTRL);
+    expect_result(32'h0, 32'h0, {what, ", result after presetn"});
+    check_registers(what);
+  endtask
+
+  // The six-sensor case after a presetn that ended a test: its set-up with RUN and no CMD.CLEAR, samples
+  // during the clear, a lone frame start one edge before the first acceptance, then the case from that
+  // edge on, bit for bit. With refusals set, a start is tried in the first access after the release and
+  // again while the clear runs.
+  task automatic owed_six(longint first_cycle, bit refusals, string what);
+    logic [31:0] control;
+    int dropped;
+    control = check_control(3, 77);
+    if (refusals) begin
+      start_test(control, 1'b0, {what, ", start in the first access after presetn"}, 1'b1);
+      write_stopped_setup(1'b0);
+      for (int i = 0; i < 40 && !clearing_seen; i++) reg_read(ADDR_STATUS, 1'b1);
+      if (!clearing_seen) fail($sformatf("%s: STATUS.CLEARING not seen after presetn", what));
+      start_test(control, 1'b0, {what, ", start while the clear runs"}, 1'b1);
+      check_status_next(STATUS_CLEARING, STATUS_CLEARING, {what, ", start while the clear runs"});
+      reg_write(ADDR_CTRL, setup_ctrl);
+      wait_status_clear(STATUS_CFG_BUSY, {what, ", RUN"});
+    end
+    else begin
+      write_setup(1'b0);
+    end
+    check_status(STATUS_CLEARING | STATUS_CFG_BUSY, STATUS_CLEARING, {what, ", RUN in the core"});
+
+    // dropped samples, the last one edge before the first acceptance
+    for (int i = 0; i < OWED_BURST_SAMPLES; i++) send(i % 6 == 0, 8'(i % 6));
+    drive_idle(1);
+    if (clk_cycle >= first_cycle - 2) begin
+      fail($sformatf("%s: the set-up ends %0d clk cycles too late for a frame start before the first acceptance",
+                     what, clk_cycle - first_cycle + 3));
+    end
+    wait_cycle(first_cycle - 2);
+    fe_valid = 1'b1;
+    fe_frame_start = 1'b1;
+    fe_sensor = 8'h00;
+    fe_sample0 = quiet_sample();
+    fe_sample1 = quiet_sample();
+    fe_sample2 = quiet_sample();
+    dropped = OWED_BURST_SAMPLES + 1;
+
+    expected_counters[DROPPED] += 32'(dropped);
+    run_segment(segment_setup, what);
+    expected_counters[DROPPED] -= 32'(dropped);
+    if (words_received == 0) fail($sformatf("%s: no stream word", what));
+    current_step = what;
+    check_status(STATUS_CLEARING, 32'h0, {what, ", after the case"});
+    if (clearing_rises != 1) fail($sformatf("%s: %0d rises of STATUS.CLEARING, expected one", what, clearing_rises));
+  endtask
+
+  // presetn at a given point of a test, then the six-sensor case on memories cleared with the reset INIT
+  task automatic test_owed_point(int point);
+    bit loaded;
+    logic [31:0] control;
+    longint start_ps;
+    string what;
+    case (point)
+      0: what = "presetn in the March elements";
+      1: what = "presetn between the select's fall and the result";
+      default: what = "presetn while the result crosses to APB";
+    endcase
+    owed_load("six", 2.0, what, loaded);
+    if (!loaded) return;
+    owed_prepare(what);
+    control = check_control(2 + point, 60 + point);
+    if (point == 0) begin
+      owed_start_and_reset(control, what);
+    end
+    else begin
+      owed_start(control, 1'b1, what);
+      start_ps = longint'(mbist_start_ns * 1000.0);
+      count_clears();
+      if (point == 1) resets_at(result_edge_ps(start_ps) - clk_period_ps * 5 / 2, 1'b0, 1'b1);
+      else resets_at(result_edge_ps(start_ps) + PCLK_PERIOD_PS, 1'b0, 1'b1);
+    end
+    owed_six(image_take_cycle() + CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES, 1'b1, what);
+    owed_registers(what);
+  endtask
+
+  // A second presetn with the first one's image in flight, after it has been taken in the drain, and far
+  // into the sweep. The clear follows the second reset in the first case, and the first one in the others.
+  task automatic test_owed_twice();
+    bit loaded;
+    logic [31:0] control;
+    longint send_ps;
+    longint take_ps;
+    longint first_cycle;
+    string what;
+    int after_cycles[2] = '{1, OWED_SWEEP_CYCLES};
+    owed_load("six", 4.0, "presetn twice", loaded);
+    if (!loaded) return;
+    what = "second presetn with the image in flight";
+    current_step = what;
+    owed_prepare(what);
+    control = check_control(4, 99);
+    owed_start_and_reset(control, what);
+    send_ps = next_pclk_rise_ps(longint'(release_ns * 1000.0)) + longint'(IMAGE_SEND_EDGE - 1) * PCLK_PERIOD_PS;
+    resets_at(next_clk_rise_ps(send_ps) + clk_period_ps / 2, 1'b0, 1'b1);
+    owed_six(image_take_cycle() + CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES, 1'b1, what);
+    owed_registers(what);
+
+    foreach (after_cycles[i]) begin
+      what = $sformatf("second presetn %0d clk cycles after the image is taken", after_cycles[i]);
+      current_step = what;
+      owed_prepare(what);
+      owed_start_and_reset(control, what);
+      first_cycle = image_take_cycle() + CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES;
+      take_ps = cycle_edge_ps(image_take_cycle());
+      resets_at(take_ps + longint'(after_cycles[i]) * clk_period_ps + clk_period_ps / 2, 1'b0, 1'b1);
+      owed_six(first_cycle, 1'b0, what);
+      owed_registers(what);
+    end
+  endtask
+
+  // rst_n in the clear after presetn, rst_n with its image in flight, and both resets together in a test. The
+  // first two write INIT before the core reset, so its clear writes the programmed values.
+  task automatic test_owed_core_reset();
+    logic [31:0] control;
+    longint send_ps;
+    longint take_ps;
+    int outcome;
+    string what;
+    current_step = "core resets after a test";
+    if (!load_init_cases()) return;
+    arm_watchdog(8.0 * case_budget_ns() + 4.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, current_step);
+    for (int point = 0; point < 3; point++) begin
+      case (point)
+        0: what = "rst_n in the clear after presetn";
+        1: what = "rst_n with the image after presetn in flight";
+        default: what = "both resets together in a test";
+      endcase
+      current_step = what;
+      owed_prepare(what);
+      control = check_control(5 + point, 30 + point);
+      owed_start(control, 1'b0, what);
+      #(real'(OWED_MIDDLE_CYCLES) * clk_period_ns);
+      if (point == 2) begin
+        resets_at(now_ps() + 1000, 1'b1, 1'b1);
+        start_test(32'h0, 1'b0, {what, ", start in the first access after the resets"}, 1'b1);
+      end
+      else begin
+        resets_at(now_ps() + 1000, 1'b0, 1'b1);
+        if (point == 0) begin
+          take_ps = cycle_edge_ps(image_take_cycle());
+          reg_write(ADDR_INIT, INIT_PROGRAMMED);
+          assert_resets_at(take_ps + longint'(OWED_SWEEP_CYCLES) * clk_period_ps + clk_period_ps / 2, 1'b1, 1'b0);
+        end
+        else begin
+          send_ps = next_pclk_rise_ps(longint'(release_ns * 1000.0)) + longint'(IMAGE_SEND_EDGE - 1) * PCLK_PERIOD_PS;
+          assert_resets_at(next_clk_rise_ps(send_ps) + clk_period_ps / 2, 1'b1, 1'b0);
+          reg_write(ADDR_INIT, INIT_PROGRAMMED, 1'b1);
+        end
+        release_resets();
+        reg_read(ADDR_STATUS, 1'b1);
+        if (apb_last_waits != 0) fail($sformatf("%s: first access after rst_n has wait states", what));
+      end
+
+      // one clear, counted once the STATUS synchronizer shows the core again
+      repeat (5) pclk_step();
+      count_clears();
+      wait_after_reset();
+      for (int i = 0; i < WATCH_QUIET_READS; i++) reg_read(ADDR_STATUS);
+      if (clearing_rises != 1) fail($sformatf("%s: %0d clears seen after the core reset, expected one", what, clearing_rises));
+      owed_registers(what);
+      write_setup(1'b0);
+      classify_segment(what, outcome);
+      if (outcome != (point == 2 ? OUTCOME_DEFAULTS : OUTCOME_PROGRAMMED)) begin
+        fail($sformatf("%s: the memories do not hold the INIT of the image after the core reset", what));
+      end
+    end
+  endtask
+
+  // STATUS is read back to back until the clear has been seen to end.
+  task automatic watch_clear_end(string what, output real end_ns);
+    int reads;
+    end_ns = -1.0;
+    reads = 0;
+    while (end_ns < 0.0) begin
+      reg_read(ADDR_STATUS, 1'b1);
+      reads++;
+      if (clearing_seen && (apb_last_rdata & (STATUS_CLEARING | STATUS_CFG_BUSY)) == 0) end_ns = apb_done_ns;
+      if (!clearing_seen && reads >= 40) begin
+        fail($sformatf("%s: STATUS.CLEARING not seen after presetn", what));
+        end_ns = apb_done_ns;
+      end
+      if (reads > WATCH_READ_LIMIT) abort_run($sformatf("%s: the clear is not seen to end", what));
+    end
+  endtask
+
+  // CMD.CLEAR with a new INIT in the clear after presetn restarts it with the new values, and an INIT write
+  // alone leaves it as it started.
+  task automatic test_owed_requests();
+    logic [31:0] control;
+    real strobe_ns;
+    real end_ns;
+    real first_ns;
+    int outcome;
+    string what;
+    current_step = "requests in the clear after a test";
+    if (!load_init_cases()) return;
+    arm_watchdog(6.0 * case_budget_ns() + 3.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, current_step);
+    for (int point = 0; point < 2; point++) begin
+      what = point == 0 ? "CMD.CLEAR in the clear after presetn" : "INIT write in the clear after presetn";
+      current_step = what;
+      owed_prepare(what);
+      control = check_control(point, 140 + point);
+      owed_start_and_reset(control, what);
+      first_ns = real'(cycle_edge_ps(image_take_cycle() + CLEAR_DRAIN_CYCLES + CLEAR_SWEEP_CYCLES)) / 1000.0;
+      if (point == 0) begin
+        reg_write(ADDR_INIT, INIT_PROGRAMMED);
+        reg_write(ADDR_CMD, CMD_CLEAR);
+        strobe_ns = apb_done_ns;
+        watch_clear_end(what, end_ns);
+        if (end_ns < strobe_ns + real'(CLEAR_SWEEP_CYCLES + CLEAR_DRAIN_CYCLES) * clk_period_ns) begin
+          fail($sformatf("%s: the clear ends %0.1f ns after the request, shorter than a clear", what, end_ns - strobe_ns));
+        end
+        write_setup(1'b0);
+      end
+      else begin
+        write_setup(1'b1);
+        watch_clear_end(what, end_ns);
+        if (end_ns > first_ns + real'(OWED_END_PCLK_CYCLES) * PCLK_PERIOD_NS) begin
+          fail($sformatf("%s: the clear is seen to end %0.1f ns after the edge of the first acceptance", what,
+                         end_ns - first_ns));
+        end
+      end
+      if (clearing_rises != 1) fail($sformatf("%s: %0d rises of STATUS.CLEARING, expected one", what, clearing_rises));
+      owed_registers(what);
+      classify_segment(what, outcome);
+      if (outcome != (point == 0 ? OUTCOME_PROGRAMMED : OUTCOME_DEFAULTS)) begin
+        fail($sformatf("%s: the memories hold %s", what, outcome == OUTCOME_DEFAULTS ? "the reset INIT" : "the new INIT"));
+      end
+    end
+  endtask
+
+  // Writes during a test send their images and start no clear. The last one is timed so that the core
+  // takes its image between the select's fall and the result, in a first test, and after the result but
+  // before the register file's clear image in a second. No clear is seen before BUSY falls, and one after.
+  task automatic test_owed_writes();
+    logic [31:0] control;
+    logic [31:0] status;
+    logic [31:0] first;
+    longint start_ps;
+    longint end_ps;
+    bit clear_early;
+    bit busy;
+    int reads;
+    int cycles;
+    int best_cycles;
+    int best_phase;
+    int from_cycles;
+    string what;
+    current_step = "writes during a test";
+    arm_watchdog(3.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 6.0e5, current_step);
+    for (int point = 0; point < 2; point++) begin
+      what = point == 0 ? "writes during a test, the last after the select's fall"
+                        : "writes during a test, the last after the result";
+      current_step = what;
+      restart();
+      wait_status_clear(STATUS_NO_START, {what, ", core stopped"});
+
+      // the phase of the clocks that brings the last image closest behind the select's fall or the result
+      from_cycles = point == 0 ? 1 : SELECT_TO_RESULT_CYCLES + 1;
+      best_cycles = 1 << 30;
+      best_phase = 0;
+      for (int phase = 0; phase < WINDOW_PHASES; phase++) begin
+        align_clocks(0.9 + real'(phase) * clk_period_ns / real'(WINDOW_PHASES));
+        start_ps = now_ps() - longint'(DRIVE_DELAY_NS * 1000.0) + 2 * PCLK_PERIOD_PS;
+        cycles = window_cycles(start_ps, from_cycles, end_ps);
+        if (cycles < best_cycles) begin
+          best_cycles = cycles;
+          best_phase = phase;
+        end
+      end
+      align_clocks(0.9 + real'(best_phase) * clk_period_ns / real'(WINDOW_PHASES));
+      start_ps = now_ps() - longint'(DRIVE_DELAY_NS * 1000.0) + 2 * PCLK_PERIOD_PS;
+      cycles = window_cycles(start_ps, from_cycles, end_ps);
+      if (point == 0 && cycles >= SELECT_TO_RESULT_CYCLES) begin
+        fail($sformatf("%s: no phase of the clocks lets the image arrive before the result", what));
+      end
+      $display("demod_tb: %s: the last image is taken %0d clk cycles after the select falls", what, cycles);
+      control = check_control(6, 200 + point);
+      start_test(control, 1'b1, what, 1'b1);
+      if (longint'(mbist_start_ns * 1000.0) != start_ps) fail($sformatf("%s: the start write ends at %0.1f ns", what, mbist_start_ns));
+      count_clears();
+
+      // each configuration register once the select has risen, then a refused CMD.CLEAR
+      #(real'(OWED_MIDDLE_CYCLES) * clk_period_ns);
+      reg_write(ADDR_CTRL, 32'h0000_007E);
+      reg_write(ADDR_FRAME_LEN, 32'd9);
+      reg_write(ADDR_SHIFTS, 32'h0000_0305);
+      reg_write(ADDR_INIT, INIT_PROGRAMMED);
+      wait_status_clear(STATUS_CFG_BUSY, {what, ", images"});
+      reg_write(ADDR_CMD, CMD_CLEAR);
+      check_status_next(STATUS_CFG_BUSY | STATUS_CLEARING, 32'h0, {what, ", CMD.CLEAR"});
+      check_registers(what);
+      for (int i = 0; i < WATCH_QUIET_READS; i++) reg_read(ADDR_STATUS);
+      if (clearing_seen) fail($sformatf("%s: STATUS.CLEARING seen after the images", what));
+
+      // the write that ends at end_ps
+      #(real'(end_ps - 2 * PCLK_PERIOD_PS - now_ps()) / 1000.0 + DRIVE_DELAY_NS);
+      if (point == 0) reg_write(ADDR_CTRL, 32'h0000_000E, 1'b1);
+      else reg_write(ADDR_SHIFTS, 32'h0000_0A08, 1'b1);
+      if (longint'(apb_done_ns * 1000.0) != end_ps) fail($sformatf("%s: the last write ends at %0.1f ns", what, apb_done_ns));
+
+      // STATUS and MBIST_STATUS in turn until BUSY falls
+      clear_early = 1'b0;
+      busy = 1'b1;
+      reads = 0;
+      while (busy) begin
+        reg_read(ADDR_STATUS, 1'b1);
+        if ((apb_last_rdata & STATUS_CLEARING) != 0) clear_early = 1'b1;
+        reg_read(ADDR_MBIST_STATUS, 1'b1);
+        busy = apb_last_rdata[0] === 1'b1;
+        if (busy && clear_early) fail($sformatf("%s: STATUS.CLEARING seen while BUSY is still high", what));
+        reads++;
+        if (reads >= MBIST_POLL_LIMIT) abort_run($sformatf("%s: BUSY still high after %0d reads", what, reads));
+      end
+      mbist_running = 1'b0;
+      expected_result(control, status, first);
+      expect_result(status, first, what);
+      wait_clear_done({what, ", clear after the result"});
+      if (clearing_rises != 1) fail($sformatf("%s: %0d rises of STATUS.CLEARING, expected one", what, clearing_rises));
+      check_registers({what, ", after the result"});
+    end
+  endtask
+
+  // presetn in each clk cycle from the start write on. Once the select has risen a clear follows, and
+  // before that none. The last point without one is run again, and the six-sensor case then finds the
+  // memories as the clear before the test left them.
+  task automatic test_owed_drain();
+    bit loaded;
+    logic [31:0] control;
+    int steps;
+    int first_clear;
+    int cleared;
+    bit done;
+    string what;
+    what = "presetn as a test starts";
+    owed_load("six", 2.0, what, loaded);
+    if (!loaded) return;
+    restart();
+    steps = int'($ceil(real'(MBIST_CROSSING_CYCLES) * (PCLK_PERIOD_NS + clk_period_ns) / clk_period_ns))
+            + START_SWEEP_EXTRA_CYCLES;
+    first_clear = -1;
+    cleared = 0;
+    for (int step = 0; step < steps && cleared < OWED_CLEARED_POINTS; step++) begin
+      control = check_control(step % 8, 128 + step);
+      crossing_point(KIND_APB, real'(step) * clk_period_ns + DRIVE_DELAY_NS + 0.25, control, 0, done);
+      if (clearing_seen) begin
+        if (first_clear < 0) first_clear = step;
+        cleared++;
+      end
+      else if (first_clear >= 0) begin
+        fail($sformatf("presetn %0d clk cycles after the start write is followed by no clear, but one at %0d is",
+                       step, first_clear));
+      end
+    end
+    current_step = what;
+    if (first_clear < 0) begin
+      fail($sformatf("no presetn in the %0d clk cycles after the start write is followed by a clear", steps));
+      return;
+    end
+    if (first_clear == 0) begin
+      fail("presetn just after the start write is followed by a clear");
+      return;
+    end
+    $display("demod_tb: presetn from %0d clk cycles after the start write on is followed by a clear", first_clear);
+    arm_watchdog(case_budget_ns() + 2.0 * real'(MBIST_TEST_CYCLES) * clk_period_ns + 4.0e5, what);
+    restart();
+    crossing_point(KIND_APB, real'(first_clear - 1) * clk_period_ns + DRIVE_DELAY_NS + 0.25, control, 0, done);
+    if (clearing_seen) fail($sformatf("presetn %0d clk cycles after the start write is followed by a clear when repeated",
+                                      first_clear - 1));
+    write_setup(1'b0);
+    run_segment(segment_setup, $sformatf("presetn %0d clk cycles after the start write", first_clear - 1));
+    if (words_received == 0) fail($sformatf("%s: no stream word", what));
+  endtask
+
+  task automatic run_owed_test(string name);
+    case (name)
+      "owed_march": test_owed_point(0);
+      "owed_tail": test_owed_point(1);
+      "owed_result": test_owed_point(2);
+      "owed_drain": test_owed_drain();
+      "owed_writes": test_owed_writes();
+      "owed_twice": test_owed_twice();
+      "owed_core_reset": test_owed_core_reset();
+      default: test_owed_requests();
+    endcase
+  endtask
+
   // MAIN SEQUENCE
 
   // Each test runs in a process of its own, which keeps every compiled coroutine to a moderate size.
@@ -3989,6 +4518,11 @@
         mbist_test = name;
         test_running = TEST_MBIST;
       end
+      "owed_march", "owed_tail", "owed_result", "owed_drain", "owed_writes", "owed_twice", "owed_core_reset",
+      "owed_requests": begin
+        owed_test = name;
+        test_running = TEST_OWED;
+      end
       "backpressure": begin
         test_case = "dither";
         void'($value$plusargs("pressure=%s", test_case));
@@ -4053,6 +4587,12 @@
     test_running = TEST_NONE;
   end
 
+  initial forever begin
+    wait (test_running == TEST_OWED);
+    run_owed_test(owed_test);
+    test_running = TEST_NONE;
+  end
+
   initial forever begin
     wait (test_running == TEST_CLEAR_END || test_running == TEST_CLEAR_WAIT);
     test_clear_end(test_running == TEST_CLEAR_WAIT);
--- /dev/null
+++ b/tb/clear_hold_tb.sv
@@ -0,0 +1,125 @@
+module clear_hold_tb;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  demod_tb bench ();
+
+  // SELECT CHAINS
+  logic [7:0] hold;
+
+  assign hold = {bench.dut.u_mem_comb.bist_hold, bench.dut.u_mem_integ2.bist_hold, bench.dut.u_mem_integ1.bist_hold,
+                 bench.dut.u_mem_run.bist_hold, bench.dut.u_mem_prev.bist_hold, bench.dut.u_mem_norm2.bist_hold,
+                 bench.dut.u_mem_norm1.bist_hold, bench.dut.u_mem_norm0.bist_hold};
+
+  function automatic void hold_fail(string message);
+    $display("BENCH FAIL: %s [%0.1f ns]", message, $realtime);
+    bench.errors++;
+  endfunction
+
+  // CORE SIDE, AT EACH FALLING EDGE OF CLK
+  // A clear write is judged for the rising edge that follows, where a set select chain would keep it from
+  // its memory. A clear may start only at an image with CMD.CLEAR, or at the first image after a presetn
+  // that ended a test whose select the wrappers had taken.
+  longint clear_writes = 0;
+  longint held_cycles = 0;
+  longint conflicts = 0;
+  longint window_images = 0;
+  longint late_images = 0;
+  longint owed_clears = 0;
+  bit     busy_now = 1'b0;
+  bit     select_now = 1'b0;
+  bit     selected = 1'b0;
+  bit     held = 1'b0;
+  bit     result_sent = 1'b0;
+  bit     clearing_now = 1'b0;
+  bit     take_now = 1'b0;
+  bit     request_now = 1'b0;
+  bit     owed = 1'b0;
+  bit     judge = 1'b0;
+  bit     presetn_released = 1'b1;
+
+  always @(negedge bench.clk) begin
+    if (bench.rst_n === 1'b1) begin
+      if (bench.dut.clear_active === 1'b1) clear_writes++;
+      if (hold !== 8'h00) held_cycles++;
+      if (bench.dut.clear_active === 1'b1 && hold !== 8'h00) begin
+        conflicts++;
+        if (conflicts <= 8) begin
+          hold_fail($sformatf("clear write to entry %0d while select chains 0x%02h hold their memories",
+                              bench.dut.clear_addr, hold));
+        end
+      end
+      if (bench.dut.u_ctrl.cfg_take === 1'b1 && bench.dut.bist_select === 1'b0 && bench.dut.mbist_accept_hold === 1'b1
+          && selected) begin
+        window_images++;
+      end
+      if (bench.dut.u_ctrl.cfg_take === 1'b1 && result_sent && bench.dut.u_ctrl.cfg_hold[0] !== 1'b1) late_images++;
+
+      // the image taken at the last rising edge
+      if (bench.dut.clearing === 1'b1 && !clearing_now) begin
+        if (!take_now || !(request_now || owed)) hold_fail("a clear starts at an image that neither requests nor owes one");
+        if (owed && !request_now) owed_clears++;
+        owed = 1'b0;
+      end
+      if (take_now && judge && presetn_released) begin
+        if (owed && bench.dut.clearing !== 1'b1) hold_fail("the first image after presetn ended a test that had selected the memories starts no clear");
+        judge = 1'b0;
+      end
+    end
+    else begin
+      owed = 1'b0;
+      judge = 1'b0;
+    end
+
+    // where the last test stands
+    if (bench.dut.mbist_accept_hold === 1'b1 && !busy_now) begin
+      selected = 1'b0;
+      held = 1'b0;
+    end
+    if (bench.dut.bist_select === 1'b1) selected = 1'b1;
+    if (hold !== 8'h00) held = 1'b1;
+    if (busy_now && bench.dut.mbist_accept_hold !== 1'b1 && bench.presetn === 1'b1 && bench.rst_n === 1'b1) begin
+      result_sent = 1'b1;
+    end
+    if (bench.dut.clearing === 1'b1 || bench.rst_n !== 1'b1) result_sent = 1'b0;
+    busy_now = bench.dut.mbist_accept_hold === 1'b1;
+    select_now = bench.dut.bist_select === 1'b1;
+    clearing_now = bench.dut.clearing === 1'b1;
+    take_now = bench.dut.u_ctrl.cfg_take === 1'b1;
+    request_now = bench.dut.u_ctrl.cfg_hold[0] === 1'b1;
+  end
+
+  // PRESETN DURING A TEST
+  // Placed by the state seen at the last falling edge of clk. Once the wrappers have taken the select, the
+  // first image after the release must start a clear, and before that it must not.
+  longint drain_resets = 0;
+  longint march_resets = 0;
+  longint tail_resets = 0;
+  longint result_resets = 0;
+
+  always @(negedge bench.presetn) begin
+    presetn_released = 1'b0;
+    if (busy_now && !select_now && !selected) drain_resets++;
+    else if (busy_now && select_now) march_resets++;
+    else if (busy_now && selected) tail_resets++;
+    else if (result_sent) result_resets++;
+    if (busy_now || result_sent) begin
+      owed = held;
+      judge = 1'b1;
+    end
+    result_sent = 1'b0;
+  end
+
+  always @(posedge bench.presetn) presetn_released = 1'b1;
+
+  final begin
+    $display("clear_hold_tb: %0d clear writes, %0d cycles with a select chain set, %0d clear writes under one, %0d owed clears",
+             clear_writes, held_cycles, conflicts, owed_clears);
+    $display("clear_hold_tb: images taken %0d after the select's fall and %0d after the result", window_images,
+             late_images);
+    $display("clear_hold_tb: presetn %0d times in the drain, %0d in the March elements, %0d after the select's fall, %0d with the result in flight",
+             drain_resets, march_resets, tail_resets, result_resets);
+  end
+
+endmodule
