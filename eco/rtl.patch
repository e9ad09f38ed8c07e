--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -30,7 +30,7 @@
   input  logic        pair_drop
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h474D_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h474D_4502;
 
   localparam logic [2:0] ID_INDEX         = 3'd0;
   localparam logic [2:0] CONTROL_INDEX    = 3'd1;
@@ -39,6 +39,10 @@
   localparam logic [2:0] PAIR_COUNT_INDEX = 3'd4;
   localparam logic [2:0] DROP_COUNT_INDEX = 3'd5;
   localparam logic [2:0] PARAMS_INDEX     = 3'd6;
+  localparam logic [2:0] EVENTS_INDEX     = 3'd7;
+
+  // Other addresses take the EVENTS index with access_error set, which
+  // blocks the flag from their read data.
   localparam logic [2:0] UNMAPPED_INDEX   = 3'd7;
 
   // PCLK DOMAIN
@@ -88,8 +92,9 @@
   );
 
   // Address decode
-  assign address_mapped = (apb_paddr[11:5] == 7'd0) && (apb_paddr[4:2] != UNMAPPED_INDEX);
-  assign address_writable = (apb_paddr[4:2] == CONTROL_INDEX) || (apb_paddr[4:2] == SOFT_RESET_INDEX);
+  assign address_mapped = (apb_paddr[11:5] == 7'd0);
+  assign address_writable = (apb_paddr[4:2] == CONTROL_INDEX) || (apb_paddr[4:2] == SOFT_RESET_INDEX)
+                            || (apb_paddr[4:2] == EVENTS_INDEX);
 
   // Handshake, request side
   assign issue = apb_psel && apb_penable && !request && !ack_seen;
@@ -136,6 +141,8 @@
   logic        request_seen;
   logic        accept;
   logic        soft_write;
+  logic        events_clear;
+  logic        events_dropped;
   logic        soft_pending;
   logic [6:0]  pulse_count;
   logic [31:0] pair_count;
@@ -215,6 +222,18 @@
     end
   end
 
+  // Events
+  assign events_clear = (access_index == EVENTS_INDEX) && access_byte_write[0] && access_write_bits[0];
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      events_dropped <= 1'b0;
+    else if (pair_drop)
+      events_dropped <= 1'b1;
+    else if (accept && events_clear)
+      events_dropped <= 1'b0;
+  end
+
   // Read capture
   always_comb begin
     case (access_index)
@@ -224,6 +243,7 @@
       PAIR_COUNT_INDEX: read_value = pair_count;
       DROP_COUNT_INDEX: read_value = drop_count;
       PARAMS_INDEX:     read_value = {28'd0, 4'(LANES)};
+      EVENTS_INDEX:     read_value = {31'd0, events_dropped && !access_error};
       default:          read_value = 32'd0;
     endcase
   end
