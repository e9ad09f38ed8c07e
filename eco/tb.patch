diff -ru a/tb/gme_tb.sv b/tb/gme_tb.sv
--- a/tb/gme_tb.sv
+++ b/tb/gme_tb.sv
@@ -16,7 +16,11 @@
   localparam logic [11:0] ADDR_DROP_COUNT = 12'h014;
   localparam logic [11:0] ADDR_PARAMS     = 12'h018;
   localparam logic [11:0] ADDR_EVENTS     = 12'h01C;
-  localparam logic [31:0] ID_VALUE        = 32'h474D_4502;
+  localparam logic [31:0] ID_VALUE        = 32'h474D_4503;
+
+  // EVENTS FLAGS
+  localparam logic [31:0] DROPPED         = 32'h0000_0001;
+  localparam logic [31:0] QUEUE_FULL      = 32'h0000_0100;
 
   // LIMITS
   localparam int STREAM_DEPTH     = 8192;
@@ -650,11 +654,26 @@
       fail($sformatf("read of %03h completed with apb_pslverr", address));
   endtask
 
+  // A read of EVENTS that differs names each flag that differs
+  function automatic string events_difference(input logic [11:0] address, input logic [31:0] value,
+                                              input logic [31:0] expected);
+    string text;
+    text = "";
+    if (address[11:5] != 7'd0 || address[4:2] != ADDR_EVENTS[4:2])
+      return text;
+    if (value[8] !== expected[8])
+      text = $sformatf(" (QUEUE_FULL %0d, expected %0d)", value[8], expected[8]);
+    if (value[0] !== expected[0])
+      text = {text, $sformatf(" (DROPPED %0d, expected %0d)", value[0], expected[0])};
+    return text;
+  endfunction
+
   task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string what);
     logic [31:0] value;
     read_register(address, 1'b0, value);
     if (value !== expected)
-      fail($sformatf("%s: read %03h gave %08h, expected %08h", what, address, value, expected));
+      fail($sformatf("%s: read %03h gave %08h, expected %08h%s", what, address, value, expected,
+                     events_difference(address, value, expected)));
   endtask
 
   task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
@@ -779,6 +798,38 @@
     $display("NOTE an APB read takes %0d clk cycles (%0d pclk cycles)", clk_cycles, pclk_cycles);
   endtask
 
+  // QUEUE FILL
+  // Called with every ring slot taken, so no message leaves and the queue count can only rise.
+  // EVENTS and STATUS are read in turn until STATUS shows 8 messages. QUEUE_FULL must be clear
+  // in a read that a STATUS read below 8 follows, and set in the first read after STATUS showed 8.
+  task automatic watch_queue_fill(input int limit, output logic [31:0] status);
+    longint      start;
+    logic [31:0] events;
+    int          rounds;
+    start = cycle;
+    rounds = 0;
+    status = '0;
+    while (status[8:5] != 4'd8 && cycle - start < limit) begin
+      read_register(ADDR_EVENTS, 1'b0, events);
+      read_register(ADDR_STATUS, 1'b0, status);
+      rounds++;
+      if (status[8:5] > 4'd8)
+        fail($sformatf("STATUS %08h: a queue count above 8", status));
+      if ((events & QUEUE_FULL) != 0 && status[8:5] != 4'd8)
+        fail($sformatf("EVENTS %08h: QUEUE_FULL set before the queue held 8 messages (STATUS %08h read after it)",
+                       events, status));
+    end
+    if (status[8:5] != 4'd8) begin
+      fail($sformatf("STATUS %08h: the queue never held 8 messages on a full ring", status));
+      return;
+    end
+    $display("NOTE cycle %0d: STATUS %08h, the queue full after %0d reads of EVENTS and STATUS", cycle, status,
+             rounds);
+    read_register(ADDR_EVENTS, 1'b0, events);
+    if ((events & QUEUE_FULL) == 0)
+      fail($sformatf("EVENTS %08h: QUEUE_FULL clear after STATUS showed 8 messages", events));
+  endtask
+
   // RESETS
   // Resets are asserted between clk edges, off any pclk edge, so that the
   // bench itself has no race with the sampling of either clock.
@@ -1027,6 +1078,7 @@
     check_read(ADDR_STATUS, 32'h0, "STATUS after reset");
     check_read(ADDR_PAIR_COUNT, 32'h0, "PAIR_COUNT after reset");
     check_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after reset");
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS after reset");
     read_register(ADDR_PARAMS, 1'b0, params);
     $display("NOTE PARAMS %08h", params);
     if (params[31:4] != 0 || params[3:0] < 3 || params[3:0] > 9)
@@ -1128,7 +1180,9 @@
     if (value !== 32'h0000_0007)
       fail($sformatf("STATUS %08h during the first pair's passes, expected both slots full and the FFT running", value));
 
+    // The ring is free, so the queue never holds 8 messages.
     wait_results(case_pairs * 30000 + 10000);
+    check_read(ADDR_EVENTS, (pairs_dropped != 0) ? DROPPED : 32'h0, "EVENTS after the pairs on a free ring");
     end_checks();
   endtask
 
@@ -1557,6 +1611,10 @@
     for (int pair = 0; pair < case_pairs; pair++)
       send_pair(pair, 1'b1);
 
+    // QUEUE_FULL clear until the queue has held 8 messages, then set
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS before the queue fills");
+    watch_queue_fill(150000, status);
+
     held = -1;
     while (held < 0 && cycle - start < 150000) begin
       wait_cycles(500);
@@ -1568,6 +1626,10 @@
       fail($sformatf("STATUS %08h: never eight queued messages with the verifier held, the job pending and both slots full", status));
     end else begin
       $display("NOTE cycle %0d: STATUS %08h, queue full and verifier held", held, status);
+
+      // a clearing write while the full ring holds the queue at 8
+      check_write(ADDR_EVENTS, QUEUE_FULL, 4'h2, 1'b0);
+      check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after a clearing write with the queue full");
       wait_cycles(20000);
       read_register(ADDR_STATUS, 1'b0, status);
       if (status[8:5] != 8 || status[4:3] != 2'b11 || status[1:0] != 2'b11)
@@ -1583,6 +1645,17 @@
     ring_percent = 40;
     wait_results(150000);
     end_checks();
+
+    // QUEUE_FULL outlasts the full queue, and rst_n clears it, also under a held read
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS once the queue has emptied");
+    apb_background(1'b0, ADDR_EVENTS, '0, 1'b0);
+    core_reset_assert();
+    core_reset_release();
+    wait_background();
+    if (background_aborted || background_slverr || background_data !== 32'h0)
+      fail($sformatf("EVENTS read held across rst_n with QUEUE_FULL set: %08h error %0d aborted %0d",
+                     background_data, background_slverr, background_aborted));
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS after rst_n");
   endtask
 
   // RUN: EDGES
@@ -1775,6 +1848,7 @@
     logic [31:0] count_read;
     logic [31:0] flag_after;
     logic [31:0] unused;
+    logic [31:0] status;
     watchdog_limit = 150000;
     load_case("short");
     drops = serials;
@@ -1792,19 +1866,61 @@
     check_read(ADDR_EVENTS, 32'h0, "EVENTS after writing all ones with no drop");
     write_control(1'b1, case_channel);
 
-    // a whole pair is no drop
+    // Whole pairs are no drop. On a full ring the four messages of each of the two pairs stay
+    // in the queue, which then holds 8.
+    ring_mode = 2;
     send_pair(0, 1'b0);
-    wait_results(40000);
-    check_read(ADDR_PAIR_COUNT, 32'h1, "PAIR_COUNT after a whole pair");
-    check_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a whole pair");
-    check_read(ADDR_EVENTS, 32'h0, "EVENTS after a whole pair");
+    send_pair(1, 1'b0);
+    watch_queue_fill(80000, status);
+    check_read(ADDR_PAIR_COUNT, 32'h2, "PAIR_COUNT after two whole pairs");
+    check_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after two whole pairs");
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS with the queue full");
+
+    // clearing writes while the queue is full leave QUEUE_FULL
+    check_write(ADDR_EVENTS, QUEUE_FULL, 4'h2, 1'b0);
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 100 with pstrb 0010 and the queue full");
+    check_write(ADDR_EVENTS, QUEUE_FULL | DROPPED, 4'h3, 1'b0);
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 101 with pstrb 0011 and the queue full");
+    read_register(ADDR_STATUS, 1'b0, status);
+    if (status[8:5] != 4'd8)
+      fail($sformatf("STATUS %08h: the queue no longer full after the clearing writes on a full ring", status));
+
+    // A soft reset empties the queue and leaves QUEUE_FULL. Its messages are lost.
+    soft_reset(1'b0, 0, -1);
+    ring_mode = 0;
+    check_read(ADDR_STATUS, 32'h0, "STATUS after a soft reset with the queue full");
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after a soft reset with the queue full");
+
+    // writes that leave QUEUE_FULL: bit 8 written 0 or without pstrb[1]
+    check_write(ADDR_EVENTS, 32'h0, 4'h2, 1'b0);
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 0 with pstrb 0010");
+    check_write(ADDR_EVENTS, 32'hFFFF_FEFF, 4'hF, 1'b0);
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 0 to bit 8");
+    check_write(ADDR_EVENTS, 32'hFFFF_FFFF, 4'hD, 1'b0);
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 1 without pstrb[1]");
+    check_write(ADDR_EVENTS, QUEUE_FULL | DROPPED, 4'h1, 1'b0);
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 101 with pstrb 0001");
+    check_write(12'h11C, 32'h0000_0101, 4'hF, 1'b1);
+    check_unmapped_read(12'h11C);
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 101 to 11C");
+    apb_reset_assert(1'b0);
+    apb_reset_release();
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after presetn with QUEUE_FULL set");
 
     // early s_axis_tlast
     drop_frame(drops, 100);
     check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after an early s_axis_tlast");
-    check_read(ADDR_EVENTS, 32'h1, "EVENTS after an early s_axis_tlast");
-    check_read(12'h01F, 32'h1, "EVENTS at 01F");
-    check_read(ADDR_EVENTS, 32'h1, "EVENTS read twice");
+    check_read(ADDR_EVENTS, QUEUE_FULL | DROPPED, "EVENTS after an early s_axis_tlast");
+    check_read(12'h01F, QUEUE_FULL | DROPPED, "EVENTS at 01F");
+    check_read(ADDR_EVENTS, QUEUE_FULL | DROPPED, "EVENTS read twice");
+
+    // a write that clears one flag leaves the other
+    check_write(ADDR_EVENTS, QUEUE_FULL | DROPPED, 4'h1, 1'b0);
+    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 101 with pstrb 0001, both flags set");
+    drop_frame(drops, 1);
+    check_read(ADDR_EVENTS, QUEUE_FULL | DROPPED, "EVENTS after a drop with QUEUE_FULL set");
+    check_write(ADDR_EVENTS, QUEUE_FULL | DROPPED, 4'h2, 1'b0);
+    check_read(ADDR_EVENTS, DROPPED, "EVENTS after writing 101 with pstrb 0010, both flags set");
 
     // writes that leave the flag
     check_write(ADDR_EVENTS, 32'hFFFF_FFFE, 4'hF, 1'b0);
diff -ru a/tb/unit/apb_regs_tb.sv b/tb/unit/apb_regs_tb.sv
--- a/tb/unit/apb_regs_tb.sv
+++ b/tb/unit/apb_regs_tb.sv
@@ -3,7 +3,7 @@
 module apb_regs_tb;
 
   localparam int LANES = 5;
-  localparam logic [31:0] BLOCK_ID = 32'h474D_4502;
+  localparam logic [31:0] BLOCK_ID = 32'h474D_4503;
 
   int pclk_ps = 10000;
   int clk_ps = 943;
@@ -118,6 +118,8 @@
   bit          pulses_on = 1'b0;
   bit          drops_held = 1'b0;          // no random drops
   longint      drop_cycle = -1;            // one drop sampled at this clk edge
+  longint      full_cycle = -1;            // one cycle with 8 queued messages, sampled at this clk edge
+  logic [8:0]  status_level = '0;          // STATUS as the tests set it, taken at the next clk edge
   longint      clk_cycle = 0;              // clk edges so far
   time         clk_rise = 0;               // time of the last clk edge
   logic [31:0] model_pair = '0;
@@ -126,6 +128,7 @@
   always @(posedge clk) begin
     pair_done <= pulses_on && ($urandom_range(6) == 0);
     pair_drop <= (pulses_on && ($urandom_range(10) == 0) && !drops_held) || (clk_cycle + 2 == drop_cycle);
+    status <= (clk_cycle + 2 == full_cycle) ? {4'd8, status_level[4:0]} : status_level;
     clk_cycle <= clk_cycle + 1;
     clk_rise <= $time;
     if (rst) begin
@@ -141,20 +144,26 @@
 
   // EVENTS MODEL
   // The cycle that performs an access is taken from the core's accept.
-  // DROPPED reads as it was before that cycle, and a drop in it wins over
-  // the clearing write.
-  logic   model_events = 1'b0;
-  logic   events_at_access = 1'b0;         // flag before the last performed access
+  // Each flag reads as it was before that cycle, and a drop or a full queue
+  // in it wins over the clearing write.
+  logic   model_events = 1'b0;             // DROPPED
+  logic   model_queue_full = 1'b0;         // QUEUE_FULL
+  logic   events_at_access = 1'b0;         // flags before the last performed access
+  logic   queue_full_at_access = 1'b0;
   longint accept_cycle = -1;
   longint last_drop_cycle = -1;
+  longint last_full_cycle = -1;
   logic   clearing_write;
+  logic   queue_clearing_write;
 
   assign clearing_write = apb_psel && apb_pwrite && (apb_paddr[11:2] == 10'h007) && apb_pstrb[0] && apb_pwdata[0];
+  assign queue_clearing_write = apb_psel && apb_pwrite && (apb_paddr[11:2] == 10'h007) && apb_pstrb[1] && apb_pwdata[8];
 
   always @(posedge clk) begin
     if (dut.accept) begin
       accept_cycle <= clk_cycle + 1;
       events_at_access <= model_events;
+      queue_full_at_access <= model_queue_full;
     end
     if (rst) begin
       model_events <= 1'b0;
@@ -164,8 +173,31 @@
     end else if (dut.accept && clearing_write) begin
       model_events <= 1'b0;
     end
+    if (rst) begin
+      model_queue_full <= 1'b0;
+    end else if (status[8:5] == 4'd8) begin
+      model_queue_full <= 1'b1;
+      last_full_cycle <= clk_cycle + 1;
+    end else if (dut.accept && queue_clearing_write) begin
+      model_queue_full <= 1'b0;
+    end
   end
 
+  function automatic logic [31:0] events_value(input logic dropped, input logic queue_full);
+    return {23'd0, queue_full, 7'd0, dropped};
+  endfunction
+
+  // Names each EVENTS flag that differs
+  function automatic string events_difference(input logic [31:0] value, input logic [31:0] expected);
+    string text;
+    text = "";
+    if (value[8] !== expected[8])
+      text = $sformatf(" (QUEUE_FULL %0d, expected %0d)", value[8], expected[8]);
+    if (value[0] !== expected[0])
+      text = {text, $sformatf(" (DROPPED %0d, expected %0d)", value[0], expected[0])};
+    return text;
+  endfunction
+
   bit started = 1'b0;                      // both resets applied once
 
   // PREADY CHECKS
@@ -350,8 +382,10 @@
         4'd5: check(read_data >= low && read_data <= model_drop,
                     $sformatf("DROP_COUNT read %0d outside %0d to %0d", read_data, low, model_drop));
         4'd6: check(read_data == LANES, $sformatf("PARAMS read %08h", read_data));
-        4'd7: check(read_data == {31'd0, events_at_access}, $sformatf("EVENTS read %08h, expected %0d",
-                                                                     read_data, events_at_access));
+        4'd7: check(read_data == events_value(events_at_access, queue_full_at_access),
+                    $sformatf("EVENTS read %08h, expected %08h%s", read_data,
+                              events_value(events_at_access, queue_full_at_access),
+                              events_difference(read_data, events_value(events_at_access, queue_full_at_access))));
         default: check(read_data == 32'd0, $sformatf("read of %03h gave %08h", address, read_data));
       endcase
     end
@@ -372,6 +406,11 @@
     return {value[31:11], value[10:8] ^ 3'(1 + $urandom_range(5)), value[7:0]};
   endfunction
 
+  // The queue holds 0 to 8 messages
+  function automatic logic [8:0] random_status();
+    return {4'($urandom_range(8)), 5'($urandom)};
+  endfunction
+
   function automatic logic [11:0] random_address();
     int choice = $urandom_range(9);
     logic [11:0] low_bits = 12'($urandom_range(3));
@@ -460,7 +499,7 @@
       if (address_index(address) == 4'd2 && $urandom_range(7) != 0)
         data[0] = 1'b0;
       if ($urandom_range(3) == 0)
-        status = 9'($urandom);
+        status_level = random_status();
       checked_access(write, address, data, strobe);
       if ($urandom_range(2) == 0) begin
         apb_idle();
@@ -684,15 +723,19 @@
   endtask
 
   // EVENTS
-  // Random drops are held off here, so that each drop is placed by the test.
-  task automatic check_events(input bit expected, input string step);
+  // Random drops are held off here, and the queue is full only where the
+  // test says, so that each drop and each full cycle is placed by the test.
+  // The expected value holds DROPPED in bit 0 and QUEUE_FULL in bit 8.
+  task automatic check_events(input logic [31:0] expected, input string step);
     logic [31:0] read_data;
     logic        error;
     bit          done;
     apb_access(1'b0, 12'h01C, '0, '0, read_data, error, done);
-    check(done && !error && read_data == {31'd0, expected},
-          $sformatf("EVENTS read %08h %s, expected %0d", read_data, step, expected));
-    check(events_at_access == expected, $sformatf("EVENTS model gave %0d %s", events_at_access, step));
+    check(done && !error && read_data == expected,
+          $sformatf("EVENTS read %08h %s, expected %08h%s", read_data, step, expected,
+                    events_difference(read_data, expected)));
+    check(events_value(events_at_access, queue_full_at_access) == expected,
+          $sformatf("EVENTS model gave %08h %s", events_value(events_at_access, queue_full_at_access), step));
   endtask
 
   task automatic drop_once();
@@ -701,9 +744,16 @@
     check(last_drop_cycle == drop_cycle, "bench: drop not seen");
   endtask
 
+  // One clk cycle with 8 messages queued
+  task automatic fill_once();
+    full_cycle = clk_cycle + 2;
+    wait_clk(4);
+    check(last_full_cycle == full_cycle, "bench: full queue not seen");
+  endtask
+
   task automatic clear_events();
-    checked_access(1'b1, 12'h01C, 32'h0000_0001, 4'b0001);
-    check_events(1'b0, "after a clearing write");
+    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0011);
+    check_events(32'h0, "after a clearing write");
   endtask
 
   // Clk edges from now up to the second pclk edge from now, the one at which
@@ -713,22 +763,32 @@
     return int'(($time - 1 + time'(2 * pclk_ps) - clk_rise) / time'(clk_ps));
   endfunction
 
-  // An access to EVENTS with one drop at the given clk edge after its start.
-  // The distance is counted from the cycle that performs the access to the drop.
-  task automatic timed_events_access(input bit write, input int offset, output logic [31:0] read_data,
-                                     output int distance, output int taken);
+  // An access to EVENTS with one drop, or one cycle with the queue full, at
+  // the given clk edge after its start. A write clears the flag of that
+  // event alone. The distance is counted from the cycle that performs the
+  // access to the event.
+  task automatic timed_events_access(input bit queue_event, input bit write, input int offset,
+                                     output logic [31:0] read_data, output int distance, output int taken);
     longint start = clk_cycle;
     logic   error;
     bit     done;
     int     edges = (offset < 2) ? 2 : offset;
-    drop_cycle = start + longint'(edges);
-    apb_access(write, 12'h01C, 32'h0000_0001, 4'b0001, read_data, error, done);
+    longint event_cycle = start + longint'(edges);
+    if (queue_event)
+      full_cycle = event_cycle;
+    else
+      drop_cycle = event_cycle;
+    apb_access(write, 12'h01C, queue_event ? 32'h0000_0100 : 32'h0000_0001, queue_event ? 4'b0010 : 4'b0001,
+               read_data, error, done);
     check(done && !error, $sformatf("timed %s of EVENTS", write ? "write" : "read"));
-    while (clk_cycle < drop_cycle)
+    while (clk_cycle < event_cycle)
       @(posedge clk);
     next_pclk();
-    check(last_drop_cycle == drop_cycle, "bench: timed drop not seen");
-    distance = int'(drop_cycle - accept_cycle);
+    if (queue_event)
+      check(last_full_cycle == event_cycle, "bench: timed full queue not seen");
+    else
+      check(last_drop_cycle == event_cycle, "bench: timed drop not seen");
+    distance = int'(event_cycle - accept_cycle);
     taken = int'(accept_cycle - start);
   endtask
 
@@ -741,8 +801,12 @@
     int          timed = 0;
     int          distance;
     logic [31:0] read_data;
+    logic [31:0] flag;
+    string       source_name;
 
+    // Seven messages queued, one short of full
     drops_held = 1'b1;
+    status_level = {4'd7, 5'h1F};
     wait_clk(4);
 
     // Clearing writes, with paddr[1:0] ignored
@@ -802,9 +866,11 @@
     drop_once();
     check_events(1'b1, "after the first drop since rst_n");
 
-    // Drops around the cycle that performs the access. That cycle is
-    // predicted from the clk phase at the start, with the delay after the
-    // request taken from the last access, and a missed distance is tried again.
+    test_queue_full();
+
+    // Drops and full queues around the cycle that performs the access. That
+    // cycle is predicted from the clk phase at the start, with the delay after
+    // the request taken from the last access, and a missed distance is tried again.
     clear_events();
     wait_clk(4);
     repeat (2) next_pclk();
@@ -812,39 +878,194 @@
     start = clk_cycle;
     checked_access(1'b0, 12'h01C, '0, '0);
     delay = int'(accept_cycle - start) - ahead;
-    for (int target = -2; target <= 2; target++) begin
-      for (int kind = 0; kind < 2; kind++) begin
-        tries = 0;
-        do begin
-          clear_events();
-          wait_clk(4);
-          repeat (2) next_pclk();
-          ahead = clk_edges_ahead();
-          timed_events_access(kind == 0, ahead + delay + target, read_data, distance, taken);
-          delay = taken - ahead;
-          if (kind == 0) begin
-            check_events(distance >= 0,
-                         $sformatf("after a clearing write with a drop at distance %0d", distance));
-          end else begin
-            check(read_data == {31'd0, distance < 0},
-                  $sformatf("EVENTS read %08h with a drop at distance %0d", read_data, distance));
-            check(read_data == {31'd0, events_at_access},
-                  $sformatf("EVENTS model gave %0d with a drop at distance %0d", events_at_access, distance));
-            check_events(1'b1, "after a read with a timed drop");
-          end
-          tries++;
-          timed++;
-        end while (distance != target && tries < 4);
-        check(distance == target, $sformatf("bench: no drop at distance %0d for a %s", target,
-                                            kind == 0 ? "write" : "read"));
+    for (int source = 0; source < 2; source++) begin
+      flag = (source == 1) ? 32'h0000_0100 : 32'h0000_0001;
+      source_name = (source == 1) ? "full queue" : "drop";
+      for (int target = -2; target <= 2; target++) begin
+        for (int kind = 0; kind < 2; kind++) begin
+          tries = 0;
+          do begin
+            clear_events();
+            wait_clk(4);
+            repeat (2) next_pclk();
+            ahead = clk_edges_ahead();
+            timed_events_access(source == 1, kind == 0, ahead + delay + target, read_data, distance, taken);
+            delay = taken - ahead;
+            if (kind == 0) begin
+              check_events((distance >= 0) ? flag : 32'h0,
+                           $sformatf("after a clearing write with a %s at distance %0d", source_name, distance));
+            end else begin
+              check(read_data == ((distance < 0) ? flag : 32'h0),
+                    $sformatf("EVENTS read %08h with a %s at distance %0d%s", read_data, source_name, distance,
+                              events_difference(read_data, (distance < 0) ? flag : 32'h0)));
+              check(read_data == events_value(events_at_access, queue_full_at_access),
+                    $sformatf("EVENTS model gave %08h with a %s at distance %0d",
+                              events_value(events_at_access, queue_full_at_access), source_name, distance));
+              check_events(flag, $sformatf("after a read with a timed %s", source_name));
+            end
+            tries++;
+            timed++;
+          end while (distance != target && tries < 4);
+          check(distance == target, $sformatf("bench: no %s at distance %0d for a %s", source_name, target,
+                                              kind == 0 ? "write" : "read"));
+        end
       end
     end
-    $display("%0d timed accesses to EVENTS for 10 drop distances", timed);
+    $display("%0d timed accesses to EVENTS for 10 drop and 10 full queue distances", timed);
 
     clear_events();
     drops_held = 1'b0;
   endtask
 
+  // QUEUE_FULL
+  task automatic test_queue_full();
+    logic [31:0] read_data;
+    logic        error;
+    bit          done;
+    bit          read_done;
+    time         fall_time;
+
+    // Set by a cycle with 8 messages queued, not by 7, and left by reads
+    clear_events();
+    wait_clk(8);
+    check_events(32'h0, "with 7 messages queued");
+    fill_once();
+    check_events(32'h100, "after a cycle with 8 messages queued");
+    check_events(32'h100, "read twice with QUEUE_FULL set");
+
+    // Writes that leave it: bit 8 written 0, or without pstrb[1]
+    checked_access(1'b1, 12'h01C, 32'h0000_0000, 4'b0010);
+    checked_access(1'b1, 12'h01C, 32'hFFFF_FEFF, 4'b1111);
+    checked_access(1'b1, 12'h01C, 32'hFFFF_FFFF, 4'b1101);
+    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0001);
+    checked_access(1'b1, 12'h018, 32'hFFFF_FFFF, 4'b1111);
+    checked_access(1'b1, 12'h11C, 32'hFFFF_FFFF, 4'b1111);
+    // bit 8 of CONTROL and SOFT_RESET, which only a write to EVENTS may act on
+    checked_access(1'b1, 12'h004, 32'h0000_0100, 4'b0010);
+    checked_access(1'b1, 12'h008, 32'h0000_0100, 4'b0010);
+    check_events(32'h100, "after writes that do not clear QUEUE_FULL");
+
+    // Clearing writes of bit 8, with paddr[1:0] ignored
+    checked_access(1'b1, 12'h01C, 32'h0000_0100, 4'b0010);
+    check_events(32'h0, "after writing 100 with pstrb 0010");
+    fill_once();
+    checked_access(1'b1, 12'h01E, 32'h0000_0101, 4'b0010);
+    check_events(32'h0, "after writing 101 with pstrb 0010 at 01E");
+
+    // A write that clears one flag leaves the other
+    drop_once();
+    fill_once();
+    check_events(32'h101, "after a drop and a full queue");
+    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0001);
+    check_events(32'h100, "after writing 101 with pstrb 0001");
+    drop_once();
+    checked_access(1'b1, 12'h01C, 32'h0000_0100, 4'b0010);
+    check_events(32'h001, "after writing 100 with pstrb 0010, both flags set");
+    fill_once();
+    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0010);
+    check_events(32'h001, "after writing 101 with pstrb 0010, both flags set");
+    fill_once();
+    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0011);
+    check_events(32'h0, "after writing 101 with pstrb 0011");
+
+    // A queue that stays full keeps it through a clearing write
+    status_level = {4'd8, 5'h00};
+    wait_clk(4);
+    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0011);
+    check_events(32'h100, "after a clearing write with the queue full");
+    status_level = {4'd7, 5'h1F};
+    wait_clk(4);
+    check_events(32'h100, "once the queue is no longer full");
+
+    // Soft reset and presetn leave it, set or clear
+    checked_access(1'b1, 12'h008, 32'h0000_0001, 4'b0001);
+    apb_idle();
+    settle_pulses();
+    check_events(32'h100, "after a soft reset with QUEUE_FULL set");
+    apb_idle();
+    presetn = 1'b0;
+    #(4 * pclk_ps);
+    presetn = 1'b1;
+    next_pclk();
+    check_events(32'h100, "after presetn with QUEUE_FULL set");
+    clear_events();
+    checked_access(1'b1, 12'h008, 32'h0000_0001, 4'b0001);
+    apb_idle();
+    settle_pulses();
+    check_events(32'h0, "after a soft reset with QUEUE_FULL clear");
+
+    // rst_n clears it
+    fill_once();
+    apb_idle();
+    rst_n = 1'b0;
+    #(core_reset_length());
+    rst_n = 1'b1;
+    model_enable = 1'b0;
+    model_channel = 3'd0;
+    next_pclk();
+    check_events(32'h0, "after rst_n with QUEUE_FULL set");
+
+    // rst_n in each pclk cycle of a read of EVENTS. A read held over the
+    // reset is issued again and finds the flag clear.
+    for (int k = 0; k <= transfer_cycles + 1; k++) begin
+      fill_once();
+      check_events(32'h100, "before rst_n under a read");
+      fork
+        apb_access(1'b0, 12'h01C, '0, '0, read_data, error, done);
+        begin
+          repeat (k) @(posedge pclk);
+          #(2 + $urandom_range(pclk_ps - 4));
+          fall_time = $time;
+          rst_n = 1'b0;
+          #(core_reset_length());
+          rst_n = 1'b1;
+        end
+      join
+      model_enable = 1'b0;
+      model_channel = 3'd0;
+      check(done && !error, "EVENTS read lost over rst_n");
+      if (completion_time < fall_time)
+        check(read_data == 32'h100, $sformatf("EVENTS read %08h before rst_n in cycle %0d, expected QUEUE_FULL alone",
+                                              read_data, k));
+      else
+        check(read_data == 32'h0, $sformatf("EVENTS read %08h over rst_n in cycle %0d, expected QUEUE_FULL clear",
+                                            read_data, k));
+      next_pclk();
+      check_events(32'h0, "after rst_n under a read");
+    end
+
+    // presetn in each pclk cycle of a read or a clearing write of EVENTS. The
+    // read leaves the flag. The write may or may not have been performed, so
+    // the model is brought back by a clearing write of both flags.
+    for (int kind = 0; kind < 2; kind++) begin
+      for (int k = 0; k <= transfer_cycles + 1; k++) begin
+        fill_once();
+        check_events(32'h100, "before presetn under an access");
+        fork
+          apb_access(kind == 1, 12'h01C, 32'h0000_0100, 4'b0010, read_data, error, done);
+          begin
+            repeat (k) @(posedge pclk);
+            #(2 + $urandom_range(pclk_ps - 4));
+            presetn = 1'b0;
+            #(4 * pclk_ps);
+            presetn = 1'b1;
+          end
+        join
+        next_pclk();
+        apb_access(1'b0, 12'h01C, '0, '0, read_data, error, read_done);
+        check(read_done && !error, "first EVENTS read after presetn");
+        if (kind == 0 || !done)
+          check(read_data == 32'h100 || (kind == 1 && read_data == 32'h0),
+                $sformatf("EVENTS %08h after presetn in cycle %0d of a %s, expected QUEUE_FULL alone%s", read_data,
+                          k, kind == 1 ? "clearing write" : "read", kind == 1 ? " or clear" : ""));
+        else
+          check(read_data == 32'h0, $sformatf("EVENTS %08h after a clearing write completed before presetn, expected QUEUE_FULL clear",
+                                              read_data));
+        clear_events();
+      end
+    end
+  endtask
+
   task automatic release_resets();
     // Random start state, both resets at their minimum length
     presetn = 1'b0;
