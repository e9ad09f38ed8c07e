--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -246,10 +246,10 @@
   always_ff @(posedge clk) begin
     if (rst)
       events_queue_full <= 1'b0;
-    else if (queue_full)
-      events_queue_full <= 1'b1;
     else if (accept && events_queue_clear)
       events_queue_full <= 1'b0;
+    else if (queue_full)
+      events_queue_full <= 1'b1;
   end
 
   // Read capture
