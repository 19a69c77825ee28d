deliberate test bug: the clear that a self-test owes is held back by the
select alone, and not by the unit's busy flag and tail phase, so an image
that the core takes in the cycles between the select's fall and the result
starts a clear while the wrappers' select chains still hold the memories.

--- a/rtl/demod_core_ctrl.sv
+++ b/rtl/demod_core_ctrl.sv
@@ -159,7 +159,7 @@
     end
   end
 
-  assign clear_owed = clear_owed_q & ~mbist_busy & ~mbist_tail;
+  assign clear_owed = clear_owed_q & ~mbist_select;
   assign clear_image = cfg_hold[0] | clear_owed;
 
   // EVENT COUNTERS
