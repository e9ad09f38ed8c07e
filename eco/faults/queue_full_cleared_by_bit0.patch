diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-26 01:22:51.254669113 +0000
+++ b/rtl/apb_regs.sv	2026-12-26 01:22:51.257414994 +0000
@@ -248,7 +248,7 @@
       events_queue_full <= 1'b0;
     else if (queue_full)
       events_queue_full <= 1'b1;
-    else if (accept && events_queue_clear)
+    else if (accept && (events_queue_clear || events_clear))
       events_queue_full <= 1'b0;
   end
 
