--- a/rtl/demod_core_ctrl.sv
+++ b/rtl/demod_core_ctrl.sv
@@ -30,6 +30,8 @@
 
   input  logic         sample_valid,
   input  logic [6:0]   unit_idle,
+  input  logic         mbist_select,     // self-test holds the memories
+  input  logic         mbist_busy,       // self-test running in the core
   output logic         accept_enable,
   output logic         clearing,
   output logic         clear_active,
@@ -44,6 +46,9 @@
   logic [31:0] init_q;
   logic        clear_request;
   logic        init_load;
+  logic        clear_owed_q;
+  logic        clear_owed;
+  logic        clear_image;
 
   logic        snap_req_sync;
   logic        snap_take;
@@ -110,7 +115,7 @@
   // which is one that carries a clear request or the first one after a core
   // reset. A later image without a request then cannot change the values in
   // the middle of a sweep.
-  assign init_load = cfg_hold[0] | image_pending_q;
+  assign init_load = clear_image | image_pending_q;
 
   always_ff @(posedge cfg_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -134,7 +139,26 @@
   assign cfg_offset_en = ctrl_q[3:1];
   assign cfg_gain_en = ctrl_q[6:4];
   assign clear_word = init_q;
-  assign clear_request = cfg_take & cfg_hold[0];
+  assign clear_request = cfg_take & clear_image;
+
+  // CLEAR AFTER A SELF-TEST
+  // A test that has selected the memories owes a clear until one runs, so the
+  // first image after a presetn that ended the test starts it. The image's own
+  // request bit is taken as set only while the test is not running, because
+  // the wrappers still hold the memories for a few cycles after the select
+  // falls.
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
+  assign clear_owed = clear_owed_q & ~mbist_busy;
+  assign clear_image = cfg_hold[0] | clear_owed;
 
   // EVENT COUNTERS
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/demod.sv
+++ b/rtl/demod.sv
@@ -262,6 +262,8 @@
     .sat              (norm_sat),
     .sample_valid     (s_valid),
     .unit_idle        (unit_idle),
+    .mbist_select     (bist_select),
+    .mbist_busy       (mbist_accept_hold),
     .accept_enable    (accept_enable),
     .clearing         (clearing),
     .clear_active     (clear_active),
