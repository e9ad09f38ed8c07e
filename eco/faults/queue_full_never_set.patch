diff -ru a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-26 01:22:51.259918390 +0000
+++ b/rtl/apb_regs.sv	2026-12-26 01:22:51.262432706 +0000
@@ -247,7 +247,7 @@
     if (rst)
       events_queue_full <= 1'b0;
     else if (queue_full)
-      events_queue_full <= 1'b1;
+      events_queue_full <= 1'b0;
     else if (accept && events_queue_clear)
       events_queue_full <= 1'b0;
   end
