--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -30,7 +30,7 @@
   input  logic        pair_drop
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h474D_4502;
+  localparam logic [31:0] BLOCK_ID = 32'h474D_4503;
 
   localparam logic [2:0] ID_INDEX         = 3'd0;
   localparam logic [2:0] CONTROL_INDEX    = 3'd1;
@@ -143,6 +143,9 @@
   logic        soft_write;
   logic        events_clear;
   logic        events_dropped;
+  logic        queue_full;
+  logic        events_queue_clear;
+  logic        events_queue_full;
   logic        soft_pending;
   logic [6:0]  pulse_count;
   logic [31:0] pair_count;
@@ -234,6 +237,21 @@
       events_dropped <= 1'b0;
   end
 
+  // The queue counts up to 8 messages, so bit 3 of its count in status marks it full.
+  assign queue_full = status[8];
+  assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && access_write_bits[1];
+
+  // This flag is added by a metal-only change on spare cells, and a spare flop has no reset
+  // pin, so its reset is a synchronous term of the next state, as for every flop here.
+  always_ff @(posedge clk) begin
+    if (rst)
+      events_queue_full <= 1'b0;
+    else if (queue_full)
+      events_queue_full <= 1'b1;
+    else if (accept && events_queue_clear)
+      events_queue_full <= 1'b0;
+  end
+
   // Read capture
   always_comb begin
     case (access_index)
@@ -243,7 +261,7 @@
       PAIR_COUNT_INDEX: read_value = pair_count;
       DROP_COUNT_INDEX: read_value = drop_count;
       PARAMS_INDEX:     read_value = {28'd0, 4'(LANES)};
-      EVENTS_INDEX:     read_value = {31'd0, events_dropped && !access_error};
+      EVENTS_INDEX:     read_value = {23'd0, events_queue_full && !access_error, 7'd0, events_dropped && !access_error};
       default:          read_value = 32'd0;
     endcase
   end
