--- a/rtl/demod_core_ctrl.sv
+++ b/rtl/demod_core_ctrl.sv
@@ -30,6 +30,9 @@
 
   input  logic         sample_valid,
   input  logic [6:0]   unit_idle,
+  input  logic         mbist_select,     // self-test holds the memories
+  input  logic         mbist_busy,       // self-test running in the core
+  input  logic         mbist_tail,       // self-test in its last phase or ended with its result
   output logic         accept_enable,
   output logic         clearing,
   output logic         clear_active,
@@ -44,6 +47,9 @@
   logic [31:0] init_q;
   logic        clear_request;
   logic        init_load;
+  logic        clear_owed_q;
+  logic        clear_owed;
+  logic        clear_image;
 
   logic        snap_req_sync;
   logic        snap_take;
@@ -110,7 +116,7 @@
   // which is one that carries a clear request or the first one after a core
   // reset. A later image without a request then cannot change the values in
   // the middle of a sweep.
-  assign init_load = cfg_hold[0] | image_pending_q;
+  assign init_load = clear_image | image_pending_q;
 
   always_ff @(posedge cfg_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -134,7 +140,27 @@
   assign cfg_offset_en = ctrl_q[3:1];
   assign cfg_gain_en = ctrl_q[6:4];
   assign clear_word = init_q;
-  assign clear_request = cfg_take & cfg_hold[0];
+  assign clear_request = cfg_take & clear_image;
+
+  // CLEAR AFTER A SELF-TEST
+  // A test that has selected the memories owes a clear until one runs, so the
+  // first image after a presetn that ended the test starts it. The image's own
+  // request bit is taken as set only once the unit is idle and out of its
+  // last phase, which it leaves only at a handshake reset or the next start.
+  // The wrappers hold the memories for a few cycles after the select falls,
+  // and after a result the register file's own image carries the request.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clear_owed_q <= 1'b0;
+    end else if (clearing_q & ~mbist_busy) begin
+      clear_owed_q <= 1'b0;
+    end else if (mbist_select) begin
+      clear_owed_q <= 1'b1;
+    end
+  end
+
+  assign clear_owed = clear_owed_q & ~mbist_busy & ~mbist_tail;
+  assign clear_image = cfg_hold[0] | clear_owed;
 
   // EVENT COUNTERS
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/demod_mbist.sv
+++ b/rtl/demod_mbist.sv
@@ -13,6 +13,7 @@
   input  logic        sample_valid,
   input  logic [6:0]  unit_idle,
   output logic        accept_hold,
+  output logic        tail_phase,       // last phase of a test, kept after the result
 
   output logic        bist_select,
   output logic        bist_read,
@@ -171,6 +172,7 @@
   end
 
   assign accept_hold = busy_q;
+  assign tail_phase = (phase_q == PHASE_TAIL);
 
   // MARCH SEQUENCE
   // Elements 1 to 4 read an address and write it in the next cycle. Elements
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -161,6 +161,7 @@
   logic              mbist_ack;
   logic [23:0]       mbist_result;
   logic              mbist_accept_hold;
+  logic              mbist_tail_phase;
   logic              bist_select;
   logic              bist_read;
   logic              bist_write;
@@ -262,6 +263,9 @@
     .sat              (norm_sat),
     .sample_valid     (s_valid),
     .unit_idle        (unit_idle),
+    .mbist_select     (bist_select),
+    .mbist_busy       (mbist_accept_hold),
+    .mbist_tail       (mbist_tail_phase),
     .accept_enable    (accept_enable),
     .clearing         (clearing),
     .clear_active     (clear_active),
@@ -281,6 +285,7 @@
     .sample_valid    (s_valid),
     .unit_idle       (unit_idle),
     .accept_hold     (mbist_accept_hold),
+    .tail_phase      (mbist_tail_phase),
     .bist_select     (bist_select),
     .bist_read       (bist_read),
     .bist_write      (bist_write),
