diff -ruN '--exclude=*.stim' '--exclude=*.exp' a/model/demod_model.py b/model/demod_model.py
--- a/model/demod_model.py
+++ b/model/demod_model.py
@@ -196,9 +196,9 @@
         self.gap = True
         self.accepted_at = {}
         self.counters = dict.fromkeys(COUNTERS, 0)
-        # The clear after a core reset runs before the APB image arrives, so it
-        # writes the reset value of INIT.
-        self.clear_memories(REGISTER_RESET[INIT])
+        # The clear after a core reset waits for the first image, which carries
+        # the APB registers, so it writes the INIT that APB reads back.
+        self.clear_memories()
 
     def reset_apb(self):
         self.registers = dict(REGISTER_RESET)
diff -ruN '--exclude=*.stim' '--exclude=*.exp' a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,6 +15,7 @@
 ALL_SLICES = 0b111
 CLEAR_IDLE = 600   # drain, 256 clear cycles and the CLEARING synchronizer, with margin
 RESET_IDLE = 120   # lets every word in flight leave before rst_n falls
+INIT_RESET = 0x0C007400
 
 
 # COUPLER SIGNALS
@@ -397,6 +398,18 @@
     return stim
 
 
+def case_init(name, init):
+    # Both cases draw the same samples at the same times, so they differ only in the values of the clear.
+    stim = Stimulus(name, 2562, "256 sensors after a clear with INIT = 0x%08x" % init)
+    stim.couplers = mixed_couplers(stim.rng, 256, 256, fast_share=0.3)
+    stim.write(model.INIT, init)
+    stim.write(model.CMD, 1)
+    stim.idle(CLEAR_IDLE)
+    configure(stim, 256, 6, 8)
+    stim.frames(256, 9)
+    return stim
+
+
 CASES = [
     case_six,
     lambda: case_length(7, 7007, 6, 8),
@@ -413,6 +426,8 @@
     case_malformed,
     case_dither,
     case_resets,
+    lambda: case_init("init_reset", INIT_RESET),
+    lambda: case_init("init_default", model.REGISTER_RESET[model.INIT]),
 ]
 
 
@@ -516,6 +531,12 @@
     return "sensors 6 to 11 return in frame %d after 256 frames away, 2 settling words each" % returns[0]
 
 
+def check_init(trace):
+    fewest = min(len(trace.outputs_of(sensor)) for sensor in range(256))
+    require(fewest >= 1, "a sensor gives no word after the clear")
+    return "every sensor gives %d or more words" % fewest
+
+
 def check_dither(trace):
     gains = [gain for state in trace.model.sensors[:6] for gain in state.gain]
     require(min(gains) >= 4096 + 300, "dither gains rose only to %d" % min(gains))
@@ -541,6 +562,8 @@
     "ramp": check_ramp,
     "drop256": check_drop,
     "stop_restart": check_alias,
+    "init_reset": check_init,
+    "init_default": check_init,
 }
 
 
diff -ruN '--exclude=*.stim' '--exclude=*.exp' a/rtl/demod_core_ctrl.sv b/rtl/demod_core_ctrl.sv
--- a/rtl/demod_core_ctrl.sv
+++ b/rtl/demod_core_ctrl.sv
@@ -43,6 +43,7 @@
   logic [6:0]  ctrl_q;
   logic [31:0] init_q;
   logic        clear_request;
+  logic        init_load;
 
   logic        snap_req_sync;
   logic        snap_take;
@@ -60,6 +61,7 @@
   logic        active_q;
   logic [7:0]  addr_q;
   logic        drained_q;
+  logic        image_pending_q;
   logic        waiting;
   logic        sweep_last;
   logic        pipe_idle;
@@ -95,13 +97,36 @@
 
   always_ff @(posedge cfg_clk or negedge rst_n) begin
     if (!rst_n) begin
-      init_q <= 32'h1000_8000;
       cfg_gain_shift <= 4'd10;
       cfg_offset_shift <= 4'd8;
       cfg_frame_len <= 9'd256;
       ctrl_q <= 7'd0;
     end else begin
-      {init_q, cfg_gain_shift, cfg_offset_shift, cfg_frame_len, ctrl_q} <= cfg_hold[56:1];
+      {cfg_gain_shift, cfg_offset_shift, cfg_frame_len, ctrl_q} <= cfg_hold[24:1];
+    end
+  end
+
+  // The initial values are taken only from an image that starts a clear,
+  // which is one that carries a clear request or the first one after a core
+  // reset. A later image without a request then cannot change the values in
+  // the middle of a sweep.
+  assign init_load = cfg_hold[0] | image_pending_q;
+
+  always_ff @(posedge cfg_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      init_q <= 32'h1000_8000;
+    end else if (init_load) begin
+      init_q <= cfg_hold[56:25];
+    end
+  end
+
+  // The clear that follows a core reset waits for the first image, so that it
+  // writes the initial values that APB reads back.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      image_pending_q <= 1'b1;
+    end else if (cfg_take) begin
+      image_pending_q <= 1'b0;
     end
   end
 
@@ -180,12 +205,13 @@
   assign pipe_idle = ~sample_valid & (&unit_idle);
 
   // The drained flag is held low outside the wait, so its one-cycle lag never
-  // lets the sweep start on a view taken before acceptance stopped.
+  // lets the sweep start on a view taken before acceptance stopped. It also
+  // stays low until the first image after a core reset has been taken.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       drained_q <= 1'b0;
     end else begin
-      drained_q <= waiting & pipe_idle;
+      drained_q <= waiting & pipe_idle & ~image_pending_q;
     end
   end
 
diff -ruN '--exclude=*.stim' '--exclude=*.exp' a/tb/demod_tb.sv b/tb/demod_tb.sv
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -142,6 +142,35 @@
   localparam int MAX_PRINTED_MISMATCHES = 8;
   localparam int SWEEP_STEP_LIMIT = 48;
 
+  // clear after a core reset
+  localparam logic [31:0] INIT_PROGRAMMED = 32'h0C00_7400;   // init_reset
+  localparam logic [31:0] FIRST_FRAME_SAMPLES = 32'd256;
+  localparam int CLEAR_DRAIN_CYCLES = 2;
+  localparam int CLEAR_SWEEP_CYCLES = 256;
+  localparam int WAIT_MIN_CYCLES = 8;   // release to the core's take of the first image
+  localparam int WAIT_MAX_CYCLES = 11;
+  localparam int FIRST_ACCEPT_MIN_CYCLES = 266;
+  localparam int FIRST_ACCEPT_MAX_CYCLES = 269;
+  localparam int IMAGE_SEND_EDGE = 3;   // first pclk edge after the two-flop handshake reset releases
+  localparam int PROBE_FIRST = 200;
+  localparam int PROBE_LAST = 400;
+  localparam int BOUNDARY_STEPS = 4;
+  localparam int SWITCH_TOLERANCE_CYCLES = 2;
+  localparam int RELEASE_PHASES = 16;
+  localparam real RELEASE_PHASE_FIRST_NS = 2.0;
+  localparam real RELEASE_PHASE_STEP_NS = 3.75;
+  localparam real EVENT_PHASE_NS = 1.0;
+  localparam real END_TOLERANCE_NS = 80.0;
+  localparam real REQUEST_LATE_NS = 2400.0;
+  localparam int WATCH_QUIET_READS = 6;
+  localparam int WATCH_READ_LIMIT = 2000;
+  localparam int CLEAR_SAMPLES_FROM = 6;
+  localparam int CLEAR_SAMPLES = 40;
+  localparam int BURST_SAMPLES = 12;
+  localparam int BURST_AFTER_RESET_CYCLES = 6;
+  localparam int BURST_AFTER_REQUEST_CYCLES = 60;
+  localparam int BURST_MARGIN_CYCLES = 40;
+
   // CODES
 
   // apb requests
@@ -161,6 +190,7 @@
   localparam int STREAM_EXACT = 1;
   localparam int STREAM_LOSSY = 2;
   localparam int STREAM_ORDER = 3;
+  localparam int STREAM_RECORD = 4;
 
   // tready patterns
   localparam int READY_FOLLOW = 0;
@@ -182,6 +212,22 @@
   localparam int TEST_RESET_TRAFFIC = 5;
   localparam int TEST_RESET_SWEEP = 6;
   localparam int TEST_FRAME_LENGTHS = 7;
+  localparam int TEST_RESET_INIT = 8;
+  localparam int TEST_CLEAR_EVENTS = 9;
+  localparam int TEST_CLEAR_END = 10;
+  localparam int TEST_CLEAR_WAIT = 11;
+
+  // events during the clear after a core reset
+  localparam int EVENT_NONE = 0;
+  localparam int EVENT_REQUEST = 1;
+  localparam int EVENT_CORE_RESET = 2;
+  localparam int EVENT_APB_RESET = 3;
+  localparam int EVENT_INIT_WRITE = 4;
+
+  // memory states after a clear
+  localparam int OUTCOME_PROGRAMMED = 0;
+  localparam int OUTCOME_DEFAULTS = 1;
+  localparam int OUTCOME_NEITHER = 2;
 
   // BENCH STATE
 
@@ -300,6 +346,31 @@
   // resets across the handshakes
   logic [31:0] sweep_counts[6];
 
+  // clear after a core reset
+  logic [47:0] default_words[$];
+  logic [31:0] default_counters[6];
+  logic [47:0] recorded_words[$];
+  bit          release_armed = 1'b0;
+  real         release_at_ns = 0.0;
+  real         release_edge_ns = 0.0;
+  real         release_ns = 0.0;
+  real         last_release_ns = 0.0;
+  real         boundary_ns = 0.0;
+  longint      release_cycle = 0;
+  bit          event_armed = 1'b0;
+  int          event_kind = EVENT_NONE;
+  real         event_at_ns = 0.0;
+  int          clear_event = EVENT_REQUEST;
+  bit          burst_armed = 1'b0;
+  bit          burst_wanted = 1'b0;
+  real         burst_at_ns = 0.0;
+  int          burst_sent = 0;
+  int          probes = 0;
+  int          points = 0;
+  int          judged_words = 0;
+  int          dropped_judged = 0;
+  int          boundary_cycles = 0;
+
   // main sequence
   int    test_running = TEST_NONE;
   string test_case = "";
@@ -880,6 +951,7 @@
           end
         end
       end
+      STREAM_RECORD: recorded_words.push_back(word);
       STREAM_ORDER: begin
         if (stream_index >= stream_expected.size()) begin
           report_mismatch("extra", stream_index, 48'h0, word);
@@ -2100,6 +2172,650 @@
     end
   endtask
 
+  // CLEAR AFTER A CORE RESET
+
+  // Both init cases carry the same samples, so a segment can be judged against either memory state.
+  function automatic bit load_init_cases();
+    logic [63:0] default_stim[$];
+    int default_setup;
+    if (!load_case("init_default")) return 1'b0;
+    default_words = expected_words;
+    default_counters = expected_counters;
+    default_stim = stim;
+    default_setup = setup_length();
+    if (!load_case("init_reset")) return 1'b0;
+    segment_case = "init_reset";
+    segment_setup = setup_length();
+    if (default_stim.size() - default_setup != stim.size() - segment_setup) begin
+      fail("init_reset and init_default differ in length");
+      return 1'b0;
+    end
+    for (int i = segment_setup; i < stim.size(); i++) begin
+      if (stim[i] !== default_stim[i - segment_setup + default_setup]) begin
+        fail($sformatf("init_reset and init_default differ at stimulus line %0d", i));
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // The set-up writes of init_reset without its clear, and with or without its INIT write.
+  task automatic write_setup(bit with_init);
+    logic [63:0] word;
+    for (int i = 0; i < segment_setup; i++) begin
+      word = stim[i];
+      if (word[63:60] != OP_WRITE || word_address(word[39:32]) == ADDR_CMD) continue;
+      if (word_address(word[39:32]) == ADDR_INIT && !with_init) continue;
+      reg_write(word[39:32], word[31:0]);
+    end
+    wait_status_clear(STATUS_CFG_BUSY, "set-up writes");
+  endtask
+
+  // rst_n falls just after a pclk edge that lies 3.3 ns into the 60 ns period shared by both clocks, and a
+  // separate process releases it phase_ns after the fourth pclk edge. The caller may use APB meanwhile.
+  task automatic core_reset_at(real phase_ns);
+    drive_idle(1);
+    @(posedge pclk);
+    while (longint'(($realtime - PCLK_START_NS) / PCLK_PERIOD_NS) % 3 != 0) @(posedge pclk);
+    #(DRIVE_DELAY_NS);
+    rst_n = 1'b0;
+    monitor_on = 1'b1;
+    release_edge_ns = $realtime - DRIVE_DELAY_NS + real'(RESET_PCLK_CYCLES) * PCLK_PERIOD_NS;
+    release_at_ns = release_edge_ns + phase_ns;
+    last_release_ns = release_at_ns;
+    stream_reset();
+    release_armed = 1'b1;
+  endtask
+
+  initial forever begin
+    wait (release_armed);
+    #(release_at_ns - $realtime);
+    rst_n = 1'b1;
+    release_ns = $realtime;
+    release_cycle = clk_cycle;
+    release_armed = 1'b0;
+  end
+
+  // Returns 1 ns after the given clk edge, counted from the release of rst_n.
+  task automatic wait_edge(longint edge_number);
+    while (clk_cycle < release_cycle + edge_number) begin
+      @(posedge clk);
+      #(DRIVE_DELAY_NS);
+    end
+  endtask
+
+  // A frame start taken by the pins at the given clk edge after the release, alone in its frame.
+  task automatic probe_first_sample(real phase_ns, int edge_number, output bit accepted);
+    core_reset_at(phase_ns);
+    wait (!release_armed);
+    wait_edge(longint'(edge_number - 1));
+    fe_valid = 1'b1;
+    fe_frame_start = 1'b1;
+    fe_sensor = 8'h00;
+    fe_sample0 = quiet_sample();
+    fe_sample1 = quiet_sample();
+    fe_sample2 = quiet_sample();
+    drive_idle(1);
+    wait_status_clear(STATUS_CLEARING | STATUS_CFG_BUSY, "clear after a core reset");
+    drive_idle(20);
+    take_snapshot();
+    accepted = (counters[ACCEPTED] == 32'd1);
+    if (counters[ACCEPTED] + counters[DROPPED] != 32'd1 || counters[FRAME_ERRORS] != 0 || counters[OUTPUTS] != 0
+        || counters[SATURATIONS] != 0) begin
+      fail($sformatf("one frame start at clk edge %0d after rst_n rises gives counters %s", edge_number, counter_text()));
+    end
+    if (words_received != 0) fail($sformatf("%0d stream words for a lone frame start", words_received));
+    probes++;
+  endtask
+
+  // Finds the first clk edge after the release at which a frame start is accepted, then steps across it.
+  task automatic find_boundary(real phase_ns, output int boundary);
+    int low;
+    int high;
+    int middle;
+    bit accepted;
+    boundary = -1;
+    low = PROBE_FIRST;
+    high = PROBE_LAST;
+    probe_first_sample(phase_ns, low, accepted);
+    if (accepted) begin
+      fail($sformatf("a frame start %0d clk edges after rst_n rises is accepted", low));
+      return;
+    end
+    probe_first_sample(phase_ns, high, accepted);
+    if (!accepted) begin
+      fail($sformatf("a frame start %0d clk edges after rst_n rises is still dropped", high));
+      return;
+    end
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      probe_first_sample(phase_ns, middle, accepted);
+      if (accepted) high = middle;
+      else low = middle;
+    end
+    for (int edge_number = high - BOUNDARY_STEPS; edge_number <= high + BOUNDARY_STEPS; edge_number++) begin
+      probe_first_sample(phase_ns, edge_number, accepted);
+      if (accepted != (edge_number >= high)) begin
+        fail($sformatf("frame start %0d clk edges after rst_n rises is %s, but the first accepted one is at %0d",
+                       edge_number, accepted ? "accepted" : "dropped", high));
+      end
+    end
+    boundary = high;
+    boundary_ns = edge_time_ns(boundary);
+  endtask
+
+  // Time of the given clk edge after the release of rst_n.
+  function automatic real edge_time_ns(int edge_number);
+    real first;
+    first = clk_period_ns / 2.0 + clk_period_ns * $ceil((release_ns - clk_period_ns / 2.0) / clk_period_ns);
+    return first + real'(edge_number - 1) * clk_period_ns;
+  endfunction
+
+  // The init_reset samples with their first frame start at the given clk edge after the release.
+  task automatic segment_at(real phase_ns, int edge_number, bit in_time);
+    string what;
+    what = $sformatf("init_reset from clk edge %0d after rst_n rises", edge_number);
+    core_reset_at(phase_ns);
+    wait (!release_armed);
+    wait_edge(longint'(edge_number - 2));
+    if (in_time) begin
+      run_segment(segment_setup, what);
+      judged_words += words_received;
+      return;
+    end
+
+    // one cycle early, the first frame is dropped whole and the rest runs on
+    stream_mode = STREAM_FREE;
+    run_ops(segment_setup, stim.size() - 1);
+    drive_idle(longint'(END_IDLE_CYCLES));
+    take_snapshot();
+    expect_counter(ACCEPTED, expected_counters[ACCEPTED] - FIRST_FRAME_SAMPLES, what);
+    expect_counter(DROPPED, FIRST_FRAME_SAMPLES, what);
+    expect_counter(FRAME_ERRORS, 32'd0, what);
+    expect_counter(OUTPUTS, 32'(words_received), what);
+    expect_counter(LOST, 32'd0, what);
+    if (words_received == 0) fail($sformatf("%s: no stream word", what));
+  endtask
+
+  // With figure set, the first accepted frame start and the wait that it implies are held to the interface's
+  // figures. Otherwise each boundary is checked against the image's send time and the samples of init_reset
+  // run from either side of it.
+  task automatic test_clear_end(bit figure);
+    real phase_ns;
+    real image_sent_ns;
+    int boundary;
+    int wait_cycles;
+    int shortest;
+    int longest;
+    current_step = "first sample after the clear";
+    if (!load_init_cases()) return;
+    arm_watchdog(2.0e7, current_step);
+    apply_setup(1'b0);
+    shortest = 1 << 30;
+    longest = -1;
+    probes = 0;
+    judged_words = 0;
+    for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
+      phase_ns = RELEASE_PHASE_FIRST_NS + RELEASE_PHASE_STEP_NS * real'(phase);
+      current_step = $sformatf("first sample after the clear, release %0.2f ns after pclk", phase_ns);
+      find_boundary(phase_ns, boundary);
+      if (boundary < 0) continue;
+      wait_cycles = boundary - CLEAR_SWEEP_CYCLES - CLEAR_DRAIN_CYCLES;
+      $display("demod_tb: rst_n released %0.2f ns after a pclk edge, first frame start accepted at clk edge %0d, %0.1f ns after the release, a wait of %0d cycles",
+               phase_ns, boundary, boundary_ns - release_ns, wait_cycles);
+      if (boundary < shortest) shortest = boundary;
+      if (boundary > longest) longest = boundary;
+      if (figure) begin
+        if (boundary < FIRST_ACCEPT_MIN_CYCLES || boundary > FIRST_ACCEPT_MAX_CYCLES
+            || wait_cycles < WAIT_MIN_CYCLES || wait_cycles > WAIT_MAX_CYCLES) begin
+          fail($sformatf("first frame start accepted at clk edge %0d after rst_n rises, not %0d to %0d, so the core took the image after %0d cycles, not %0d to %0d",
+                         boundary, FIRST_ACCEPT_MIN_CYCLES, FIRST_ACCEPT_MAX_CYCLES, wait_cycles, WAIT_MIN_CYCLES,
+                         WAIT_MAX_CYCLES));
+        end
+        continue;
+      end
+
+      // the sweep and the drain start no earlier than the first image is sent
+      image_sent_ns = release_edge_ns + PCLK_PERIOD_NS * real'($ceil(phase_ns / PCLK_PERIOD_NS) + IMAGE_SEND_EDGE - 1);
+      if (boundary_ns < image_sent_ns + real'(CLEAR_SWEEP_CYCLES + CLEAR_DRAIN_CYCLES) * clk_period_ns) begin
+        fail($sformatf("first frame start accepted %0.1f ns after the first image is sent, before a drain and a sweep could end",
+                       boundary_ns - image_sent_ns));
+      end
+      segment_at(phase_ns, boundary - 1, 1'b0);
+      segment_at(phase_ns, boundary, 1'b1);
+    end
+    $display("demod_tb: first accepted frame start %0d to %0d clk edges after rst_n rises over %0d release phases, %0d probes",
+             shortest, longest, RELEASE_PHASES, probes);
+    if (longest < 0 || (!figure && judged_words == 0)) fail("first sample after the clear: nothing was judged");
+  endtask
+
+  // RESETS AND REQUESTS DURING THE CLEAR
+
+  function automatic string event_name(int kind);
+    case (kind)
+      EVENT_REQUEST: return "CMD.CLEAR";
+      EVENT_CORE_RESET: return "rst_n";
+      EVENT_APB_RESET: return "presetn";
+      EVENT_INIT_WRITE: return "INIT write";
+      default: return "no event";
+    endcase
+  endfunction
+
+  // A second reset of four pclk cycles, step clk cycles after the release of the first.
+  initial forever begin
+    wait (event_armed);
+    #(event_at_ns - $realtime);
+    if (event_kind == EVENT_CORE_RESET) rst_n = 1'b0;
+    else begin
+      presetn = 1'b0;
+      shadow_defaults();
+    end
+    #(real'(RESET_PCLK_CYCLES) * PCLK_PERIOD_NS);
+    rst_n = 1'b1;
+    presetn = 1'b1;
+    last_release_ns = $realtime;
+    if (burst_wanted && event_kind == EVENT_CORE_RESET) begin
+      burst_at_ns = $realtime + real'(BURST_AFTER_RESET_CYCLES) * clk_period_ns;
+      burst_armed = 1'b1;
+    end
+    event_armed = 1'b0;
+  end
+
+  // Samples sent while a clear runs, from the traffic drive time so that they never race the main sequence.
+  initial forever begin
+    wait (burst_armed);
+    #(burst_at_ns - $realtime);
+    for (int i = 0; i < BURST_SAMPLES; i++) begin
+      @(posedge clk);
+      #(TRAFFIC_DELAY_NS);
+      fe_valid = 1'b1;
+      fe_frame_start = (i % 6 == 0);
+      fe_sensor = 8'(i % 6);
+      fe_sample0 = quiet_sample();
+      fe_sample1 = quiet_sample();
+      fe_sample2 = quiet_sample();
+    end
+    @(posedge clk);
+    #(TRAFFIC_DELAY_NS);
+    fe_valid = 1'b0;
+    fe_frame_start = 1'b0;
+    burst_sent += BURST_SAMPLES;
+    burst_armed = 1'b0;
+  end
+
+  // STATUS is read back to back from the fall of rst_n until the clear has ended. The default INIT is
+  // written, followed for a request by CMD.CLEAR, so that the last access phase ends at pclk edge step
+  // after the release. Rises of CLEARING are counted only 5 pclk cycles after the last reset ends, once its
+  // synchronizer shows the core again.
+  task automatic watch_clear(int kind, int step, output real end_ns, output int rises, output real strobe_ns,
+                             output bit low_before);
+    bit high;
+    bit was_high;
+    bit seen_high;
+    real counted_from;
+    bit request_pending;
+    longint request_edges;
+    int quiet;
+    int reads;
+    longint edge_number;
+    end_ns = -1.0;
+    rises = 0;
+    strobe_ns = -1.0;
+    low_before = 1'b0;
+    was_high = 1'b0;
+    quiet = 0;
+    reads = 0;
+    request_pending = (kind == EVENT_REQUEST || kind == EVENT_INIT_WRITE);
+    request_edges = kind == EVENT_REQUEST ? 4 : 2;
+    counted_from = last_release_ns;
+    seen_high = 1'b0;
+    forever begin
+      if (request_pending) begin
+        edge_number = longint'(($realtime - DRIVE_DELAY_NS - release_edge_ns) / PCLK_PERIOD_NS);
+        if (edge_number + request_edges >= longint'(step) - 1) begin
+          if (edge_number + request_edges < longint'(step)) pclk_step();
+          reg_write(ADDR_INIT, INIT_DEFAULT, 1'b1);
+          if (kind == EVENT_REQUEST) reg_write(ADDR_CMD, CMD_CLEAR, 1'b1);
+          strobe_ns = apb_done_ns;
+          request_pending = 1'b0;
+          if (burst_wanted) begin
+            burst_at_ns = strobe_ns + real'(BURST_AFTER_REQUEST_CYCLES) * clk_period_ns;
+            burst_armed = 1'b1;
+          end
+          continue;
+        end
+      end
+      reg_read(ADDR_STATUS, 1'b1);
+      reads++;
+      high = (apb_last_rdata & STATUS_CLEARING) != 0;
+      if (high) begin
+        end_ns = -1.0;
+        seen_high = 1'b1;
+      end
+      else if (seen_high && end_ns < 0.0) begin
+        end_ns = apb_done_ns;
+      end
+      if (!high && seen_high && request_pending) low_before = 1'b1;
+
+      // a later reset starts the count again
+      if (last_release_ns != counted_from) begin
+        counted_from = last_release_ns;
+        rises = 0;
+        was_high = 1'b0;
+      end
+      if (!release_armed && !event_armed && apb_done_ns > last_release_ns + 5.0 * PCLK_PERIOD_NS) begin
+        if (high && !was_high) rises++;
+        was_high = high;
+      end
+      if (!high && (apb_last_rdata & STATUS_CFG_BUSY) == 0 && !release_armed && !event_armed && !request_pending
+          && !burst_armed && end_ns > 0.0) begin
+        quiet++;
+      end
+      else begin
+        quiet = 0;
+      end
+      if (quiet >= WATCH_QUIET_READS) break;
+      if (reads > WATCH_READ_LIMIT) begin
+        abort_run($sformatf("clear after a core reset not seen to end in %0d STATUS reads", reads));
+      end
+    end
+  endtask
+
+  // Records the init_reset samples as the block answers them, then names the memory state that they match.
+  task automatic classify_segment(string what, output int outcome);
+    int differs_reset;
+    int differs_default;
+    stream_reset();
+    recorded_words.delete();
+    stream_mode = STREAM_RECORD;
+    run_ops(segment_setup, stim.size() - 1);
+    drive_idle(longint'(END_IDLE_CYCLES));
+    take_snapshot();
+    stream_mode = STREAM_FREE;
+    differs_reset = -1;
+    differs_default = -1;
+    for (int i = 0; i < expected_words.size() || i < recorded_words.size(); i++) begin
+      if (differs_reset < 0 && (i >= expected_words.size() || i >= recorded_words.size()
+                                || recorded_words[i] !== expected_words[i])) differs_reset = i;
+      if (differs_default < 0 && (i >= default_words.size() || i >= recorded_words.size()
+                                  || recorded_words[i] !== default_words[i])) differs_default = i;
+    end
+    judged_words += recorded_words.size();
+    if (differs_reset < 0) begin
+      outcome = OUTCOME_PROGRAMMED;
+      for (int i = 0; i < 6; i++) expect_counter(i, expected_counters[i], what);
+    end
+    else if (differs_default < 0) begin
+      outcome = OUTCOME_DEFAULTS;
+      for (int i = 0; i < 6; i++) expect_counter(i, default_counters[i], what);
+    end
+    else begin
+      outcome = OUTCOME_NEITHER;
+      fail($sformatf("%s: %0d words match neither memory state, first differences at word %0d (INIT 0x%08h) and %0d (defaults)",
+                     what, recorded_words.size(), differs_reset, INIT_PROGRAMMED, differs_default));
+      if (differs_reset < recorded_words.size()) begin
+        fail($sformatf("%s: word %0d is %s", what, differs_reset, describe(recorded_words[differs_reset])));
+      end
+    end
+  endtask
+
+  task automatic event_point(int kind, int step, real reference_ns, output real end_after_ns, output int outcome);
+    real end_ns;
+    real strobe_ns;
+    real first_image_ns;
+    int rises;
+    bit low_before;
+    string what;
+    what = $sformatf("%s %0d %s after rst_n rises", event_name(kind), step,
+                     kind == EVENT_REQUEST || kind == EVENT_INIT_WRITE ? "pclk edges" : "clk cycles");
+    current_step = what;
+    arm_watchdog(1.0e6, what);
+    outcome = OUTCOME_PROGRAMMED;
+    if (shadow_init !== INIT_PROGRAMMED) write_setup(1'b1);
+
+    // A burst of samples is sent into the clear, except where presetn or an INIT write falls so late in the
+    // sweep that the burst could outlast it.
+    burst_sent = 0;
+    burst_wanted = kind == EVENT_REQUEST || kind == EVENT_CORE_RESET
+                   || (kind == EVENT_APB_RESET && step + BURST_MARGIN_CYCLES < boundary_cycles)
+                   || (kind == EVENT_INIT_WRITE
+                       && real'(step) * PCLK_PERIOD_NS + real'(BURST_AFTER_REQUEST_CYCLES + BURST_SAMPLES
+                                                              + BURST_MARGIN_CYCLES) * clk_period_ns
+                          < real'(boundary_cycles) * clk_period_ns);
+    core_reset_at(EVENT_PHASE_NS);
+    if (kind == EVENT_CORE_RESET || kind == EVENT_APB_RESET) begin
+      event_kind = kind;
+      event_at_ns = release_at_ns + real'(step) * clk_period_ns;
+      event_armed = 1'b1;
+      if (kind == EVENT_APB_RESET && burst_wanted) begin
+        burst_at_ns = event_at_ns;
+        burst_armed = 1'b1;
+      end
+    end
+    watch_clear(kind, step, end_ns, rises, strobe_ns, low_before);
+    end_after_ns = end_ns - last_release_ns;
+    if (burst_wanted && burst_sent != BURST_SAMPLES) fail($sformatf("%s: sample burst not sent", what));
+
+    // the burst is dropped and counted, and the stream stays empty
+    check_status(32'hFFFF_FFFF, 32'h0, what);
+    check_registers(what);
+    take_snapshot();
+    for (int i = 0; i < 6; i++) expect_counter(i, i == DROPPED ? 32'(burst_sent) : 32'h0, what);
+    if (words_received != 0) fail($sformatf("%s: %0d stream words before any accepted sample", what, words_received));
+    expected_counters[DROPPED] += 32'(burst_sent);
+    default_counters[DROPPED] += 32'(burst_sent);
+
+    // how many clears ran, from the end of CLEARING
+    first_image_ns = release_edge_ns + real'(IMAGE_SEND_EDGE) * PCLK_PERIOD_NS;
+    case (kind)
+      EVENT_NONE: ;
+      EVENT_CORE_RESET: begin
+        if (rises != 1) fail($sformatf("%s: %0d clears after the second reset, expected one", what, rises));
+        if (end_after_ns < reference_ns - END_TOLERANCE_NS || end_after_ns > reference_ns + END_TOLERANCE_NS) begin
+          fail($sformatf("%s: clear ends %0.1f ns after the second reset, one clear ends %0.1f ns after a reset", what,
+                         end_after_ns, reference_ns));
+        end
+      end
+      EVENT_REQUEST: begin
+        if (strobe_ns < first_image_ns) begin
+          if (rises != 1 || end_ns - release_ns > reference_ns + END_TOLERANCE_NS) begin
+            fail($sformatf("%s: written before the first image, but %0d clears seen and the clear ends %0.1f ns after the release (one clear: %0.1f ns)",
+                           what, rises, end_ns - release_ns, reference_ns));
+          end
+        end
+        else begin
+          if (end_ns < strobe_ns + real'(CLEAR_SWEEP_CYCLES + CLEAR_DRAIN_CYCLES) * clk_period_ns) begin
+            fail($sformatf("%s: clear ends %0.1f ns after the request, shorter than a clear", what,
+                           end_ns - strobe_ns));
+          end
+          if (end_ns > strobe_ns + REQUEST_LATE_NS) begin
+            fail($sformatf("%s: clear ends %0.1f ns after the request", what, end_ns - strobe_ns));
+          end
+          if (low_before && rises != 2) begin
+            fail($sformatf("%s: the first clear had ended, but %0d clears seen", what, rises));
+          end
+          if (!low_before && rises > 2) fail($sformatf("%s: %0d clears seen", what, rises));
+        end
+      end
+      EVENT_APB_RESET: begin
+        if (rises > 1) fail($sformatf("%s: %0d clears seen after presetn", what, rises));
+      end
+      EVENT_INIT_WRITE: begin
+        if (rises != 1 || end_after_ns < reference_ns - END_TOLERANCE_NS
+            || end_after_ns > reference_ns + END_TOLERANCE_NS) begin
+          fail($sformatf("%s: %0d clears seen, ending %0.1f ns after the release (one clear: %0.1f ns)", what, rises,
+                         end_after_ns, reference_ns));
+        end
+      end
+      default: ;
+    endcase
+
+    // the memories, bit for bit against the model
+    if (kind == EVENT_APB_RESET) begin
+      write_setup(1'b0);
+      classify_segment(what, outcome);
+      if (outcome == OUTCOME_DEFAULTS
+          && (end_after_ns < reference_ns - END_TOLERANCE_NS || end_after_ns > reference_ns + END_TOLERANCE_NS)) begin
+        fail($sformatf("%s: the clear with the defaults ends %0.1f ns after presetn rises, one clear ends %0.1f ns after a reset",
+                       what, end_after_ns, reference_ns));
+      end
+      if (outcome == OUTCOME_PROGRAMMED && end_ns - release_ns > reference_ns + END_TOLERANCE_NS
+          && end_ns > last_release_ns + 6.0 * PCLK_PERIOD_NS) begin
+        fail($sformatf("%s: the clear with the programmed values ends %0.1f ns after rst_n rises, later than one clear",
+                       what, end_ns - release_ns));
+      end
+    end
+    else if (kind == EVENT_REQUEST) begin
+      classify_segment(what, outcome);
+      if (outcome != OUTCOME_DEFAULTS) fail($sformatf("%s: the memories do not hold the INIT of the request", what));
+    end
+    else if (kind == EVENT_INIT_WRITE) begin
+      classify_segment(what, outcome);
+      if (outcome != (strobe_ns < first_image_ns ? OUTCOME_DEFAULTS : OUTCOME_PROGRAMMED)) begin
+        fail($sformatf("%s: INIT written %0.1f ns after the first image is sent, but the memories hold %s", what,
+                       strobe_ns - first_image_ns, outcome == OUTCOME_DEFAULTS ? "the new INIT" : "the old INIT"));
+      end
+    end
+    else begin
+      run_segment(segment_setup, what);
+      judged_words += words_received;
+    end
+    expected_counters[DROPPED] -= 32'(burst_sent);
+    default_counters[DROPPED] -= 32'(burst_sent);
+    dropped_judged += burst_sent;
+    points++;
+  endtask
+
+  task automatic test_clear_events(int kind);
+    real reference_ns;
+    real end_after_ns;
+    int boundary;
+    int last_step;
+    int dense_from;
+    int outcome;
+    int first_programmed;
+    int steps[$];
+    current_step = $sformatf("%s during the clear after a core reset", event_name(kind));
+    if (!load_init_cases()) return;
+    arm_watchdog(2.0e6, current_step);
+    apply_setup(1'b0);
+    points = 0;
+    probes = 0;
+    judged_words = 0;
+    find_boundary(EVENT_PHASE_NS, boundary);
+    if (boundary < 0) return;
+    boundary_cycles = boundary;
+    dropped_judged = 0;
+    event_point(EVENT_NONE, 0, 0.0, reference_ns, outcome);
+    $display("demod_tb: with no event the clear ends %0d clk edges after rst_n rises and is seen to end in STATUS %0.1f ns after",
+             boundary, reference_ns);
+
+    // every cycle through the wait, the drain and the start of the sweep, sparse through the sweep, every
+    // cycle through its last cycles and just past its end
+    if (kind == EVENT_REQUEST || kind == EVENT_INIT_WRITE) begin
+      last_step = int'(real'(boundary) * clk_period_ns / PCLK_PERIOD_NS) + 4;
+      dense_from = last_step - 10;
+      for (int step = kind == EVENT_REQUEST ? 0 : -2; step <= 14; step++) steps.push_back(step);
+      for (int step = 17; step < dense_from; step += 5) steps.push_back(step);
+    end
+    else begin
+      last_step = boundary + 4;
+      dense_from = boundary - 16;
+      for (int step = 1; step <= 36; step++) steps.push_back(step);
+      for (int step = 44; step < dense_from; step += 12) steps.push_back(step);
+    end
+    for (int step = dense_from; step <= last_step; step++) steps.push_back(step);
+
+    first_programmed = -1;
+    foreach (steps[i]) begin
+      event_point(kind, steps[i], reference_ns, end_after_ns, outcome);
+      if (kind == EVENT_APB_RESET) begin
+        if (outcome == OUTCOME_PROGRAMMED && first_programmed < 0) first_programmed = steps[i];
+        if (outcome == OUTCOME_DEFAULTS && first_programmed >= 0) begin
+          fail($sformatf("presetn %0d clk cycles after rst_n rises ends with the defaults, but at %0d it kept INIT",
+                         steps[i], first_programmed));
+        end
+      end
+    end
+    if (kind == EVENT_APB_RESET) begin
+      // The wait ends when the image reaches the core, which the first accepted frame start places
+      // exactly a drain and a sweep earlier.
+      $display("demod_tb: presetn from %0d clk cycles after rst_n rises keeps the programmed INIT, the wait ends %0d cycles after",
+               first_programmed, boundary - CLEAR_SWEEP_CYCLES - CLEAR_DRAIN_CYCLES);
+      if (first_programmed <= steps[0]) fail("presetn never fell in the wait for the image");
+      else if (first_programmed < boundary - CLEAR_SWEEP_CYCLES - CLEAR_DRAIN_CYCLES - SWITCH_TOLERANCE_CYCLES
+               || first_programmed > boundary - CLEAR_SWEEP_CYCLES - CLEAR_DRAIN_CYCLES + SWITCH_TOLERANCE_CYCLES) begin
+        fail($sformatf("presetn %0d clk cycles after rst_n rises is the first to keep INIT, but the wait ends after %0d",
+                       first_programmed, boundary - CLEAR_SWEEP_CYCLES - CLEAR_DRAIN_CYCLES));
+      end
+    end
+    $display("demod_tb: %s at %0d points, %0d words judged, %0d samples dropped in the clear", event_name(kind), points,
+             judged_words, dropped_judged);
+    if (points != steps.size() + 1 || judged_words == 0 || dropped_judged == 0) begin
+      fail($sformatf("%s: nothing was judged", current_step));
+    end
+  endtask
+
+  // RST_N ALONE WITH A PROGRAMMED INIT
+
+  task automatic test_reset_init();
+    logic [31:0] saved[6];
+    current_step = "rst_n alone with a programmed INIT";
+    if (!load_init_cases()) return;
+    arm_watchdog(5.0e6, current_step);
+    apply_setup(1'b0);
+    check_registers("INIT applied");
+    if (shadow_init !== INIT_PROGRAMMED) fail($sformatf("init_reset programs INIT 0x%08h", shadow_init));
+    start_traffic(int'(shadow_frame_len));
+    wait_samples(longint'(3 * shadow_frame_len));
+    take_snapshot();
+    saved = counters;
+    if (saved[ACCEPTED] == 0) fail("no sample accepted before the core reset");
+    wait_samples(longint'(shadow_frame_len / 2));
+
+    // reset with traffic running, stopped before the release
+    core_reset_at(DRIVE_DELAY_NS);
+    reg_read(ADDR_STATUS, 1'b1);
+    traffic_stop_now = 1'b1;
+    wait (!traffic_active);
+    wait (!release_armed);
+
+    // samples in the wait and the sweep are dropped and counted
+    clearing_seen = 1'b0;
+    wait_edge(longint'(CLEAR_SAMPLES_FROM - 1));
+    for (int i = 0; i < CLEAR_SAMPLES; i++) begin
+      fe_valid = 1'b1;
+      fe_frame_start = (i % 6 == 0);
+      fe_sensor = 8'(i % 6);
+      fe_sample0 = quiet_sample();
+      fe_sample1 = quiet_sample();
+      fe_sample2 = quiet_sample();
+      clk_step();
+    end
+    fe_valid = 1'b0;
+    fe_frame_start = 1'b0;
+    take_snapshot();
+    for (int i = 0; i < 6; i++) begin
+      expect_counter(i, i == DROPPED ? 32'(CLEAR_SAMPLES) : 32'h0, "snapshot during the clear");
+    end
+    check_status(STATUS_CLEARING, STATUS_CLEARING, "after the snapshot during the clear");
+    if (!clearing_seen) fail("STATUS.CLEARING not seen high after the core reset");
+    wait_status_clear(STATUS_CLEARING | STATUS_CFG_BUSY, "clear after the core reset");
+    check_status(32'hFFFF_FFFF, 32'h0, "after the clear");
+    check_registers("after rst_n alone");
+    take_snapshot();
+    for (int i = 0; i < 6; i++) begin
+      expect_counter(i, i == DROPPED ? 32'(CLEAR_SAMPLES) : 32'h0, "counters after the clear");
+    end
+    if (words_received != 0) fail($sformatf("%0d stream words after the core reset before any accepted sample",
+                                            words_received));
+
+    // the samples of init_reset, bit for bit, with the dropped ones added to the model's count
+    expected_counters[DROPPED] += 32'(CLEAR_SAMPLES);
+    run_segment(segment_setup, current_step);
+    if (words_received == 0 || words_received != expected_words.size()) fail("rst_n alone: segment not judged");
+  endtask
+
   // MAIN SEQUENCE
 
   // Each test runs in a process of its own, which keeps every compiled coroutine to a moderate size.
@@ -2111,6 +2827,18 @@
       "reset_traffic": test_running = TEST_RESET_TRAFFIC;
       "reset_sweep": test_running = TEST_RESET_SWEEP;
       "frame_lengths": test_running = TEST_FRAME_LENGTHS;
+      "reset_init": test_running = TEST_RESET_INIT;
+      "clear_end": test_running = TEST_CLEAR_END;
+      "clear_wait": test_running = TEST_CLEAR_WAIT;
+      "clear_request", "clear_init_write", "clear_core_reset", "clear_apb_reset": begin
+        case (name)
+          "clear_request": clear_event = EVENT_REQUEST;
+          "clear_init_write": clear_event = EVENT_INIT_WRITE;
+          "clear_core_reset": clear_event = EVENT_CORE_RESET;
+          default: clear_event = EVENT_APB_RESET;
+        endcase
+        test_running = TEST_CLEAR_EVENTS;
+      end
       "backpressure": begin
         test_case = "dither";
         void'($value$plusargs("pressure=%s", test_case));
@@ -2157,6 +2885,24 @@
     test_running = TEST_NONE;
   end
 
+  initial forever begin
+    wait (test_running == TEST_RESET_INIT);
+    test_reset_init();
+    test_running = TEST_NONE;
+  end
+
+  initial forever begin
+    wait (test_running == TEST_CLEAR_EVENTS);
+    test_clear_events(clear_event);
+    test_running = TEST_NONE;
+  end
+
+  initial forever begin
+    wait (test_running == TEST_CLEAR_END || test_running == TEST_CLEAR_WAIT);
+    test_clear_end(test_running == TEST_CLEAR_WAIT);
+    test_running = TEST_NONE;
+  end
+
   initial begin
     string list;
     string ready;
diff -ruN '--exclude=*.stim' '--exclude=*.exp' a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -92,7 +92,7 @@
 
 Sizes are those printed by ``python3 model/gen_cases.py`` (cycles count SAMPLE,
 IDLE and END, without the time taken by writes and resets). The cases add up to
-about 66,000 cycles.
+about 73,000 cycles.
 
 ============== ========== ======== ===================================================
 case           cycles     outputs  content
@@ -134,4 +134,14 @@
 resets         1,366      90       A CORE_RESET and an APB_RESET between frames. The
                                    first frame after the APB reset is dropped, since
                                    ``RUN`` is 0.
+init_reset     3,304      288      ``INIT`` = 0x0C007400 applied by ``CMD.CLEAR``, then
+                                   9 frames at 256 sensors, tracking on.
+init_default   3,304      288      The same with ``INIT`` written to its reset value.
 ============== ========== ======== ===================================================
+
+The two init cases carry identical samples at identical times, so the testbench
+can run their samples after any clear and tell from the words which of the two
+memory states the clear left. Sensor 101 gives the same words in both and is the
+one sensor whose cleared values they do not tell apart. The testbench uses them as
+segments after its own resets and clears, which the cases themselves do not
+contain.
diff -ruN '--exclude=*.stim' '--exclude=*.exp' a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -136,6 +136,14 @@
         self.lfsr = model.LFSR_RESET
 
 
+class ClearAtResetValues(model.Demod):
+    """Release 1.0: the clear after a core reset writes the reset value of INIT."""
+
+    def reset_core(self):
+        super().reset_core()
+        self.clear_memories(model.REGISTER_RESET[model.INIT])
+
+
 # TRAFFIC
 
 def coupler(phase):
@@ -551,6 +559,23 @@
     return True, "clear values, reset values and register write rules"
 
 
+def check_core_reset_clear(cls):
+    traffic = Traffic(cls)
+    traffic.frames(6, 20)
+    demod = traffic.model
+    demod.write(model.INIT, 0x0E007C00)
+    demod.reset_core()
+    state = demod.sensors[5]
+    if (state.offset, state.gain) != ([0x7C00] * 3, [0x0E00] * 3):
+        return False, "clear after rst_n alone wrote offset %s gain %s" % (state.offset, state.gain)
+    demod.reset_apb()
+    demod.reset_core()
+    state = demod.sensors[5]
+    if (state.offset, state.gain) != ([0x8000] * 3, [0x1000] * 3):
+        return False, "clear after both resets wrote offset %s gain %s" % (state.offset, state.gain)
+    return True, "programmed INIT after rst_n alone, defaults after both resets"
+
+
 def check_stall_limit(outputs_wanted):
     demod = model.Demod()
     demod.write(model.FRAME_LEN, 6)
@@ -601,6 +626,8 @@
     expect("frame checker counters", check_checker, model.Demod, ShortGuard, "a four-cycle guard")
     expect("clear and reset values", check_clear_and_resets, model.Demod, ClearResetsLfsr,
            "a clear that reloads the LFSR")
+    expect("clear after a core reset", check_core_reset_clear, model.Demod, ClearAtResetValues,
+           "the clear at the reset value of INIT")
     expect("outputs during a stall", check_stall_limit, 3, 10, "ten outputs with m_axis_tready low")
 
     passed = results.count(True)
