--- a/rtl/roa_regs.sv
+++ b/rtl/roa_regs.sv
@@ -93,7 +93,9 @@
         end
     end
 
-    assign lock_lost_set = locked_q & ~locked;
+    // A lock fall sets LOCK_LOST only while the link is enabled, by the enable as held before any write in
+    // this cycle, so that a masked readout IC is not reported again after every clear (release 1.1)
+    assign lock_lost_set = locked_q & ~locked & link_enable_q;
     assign overflow_set = flushing & ~flushing_q & flush_overflow;
     assign tag_error_set = pixel_valid & tag_error & {16{channel_done}};
 
