--- a/tb/gme_tb.sv
+++ b/tb/gme_tb.sv
@@ -15,7 +15,8 @@
   localparam logic [11:0] ADDR_PAIR_COUNT = 12'h010;
   localparam logic [11:0] ADDR_DROP_COUNT = 12'h014;
   localparam logic [11:0] ADDR_PARAMS     = 12'h018;
-  localparam logic [31:0] ID_VALUE        = 32'h474D_4501;
+  localparam logic [11:0] ADDR_EVENTS     = 12'h01C;
+  localparam logic [31:0] ID_VALUE        = 32'h474D_4502;
 
   // LIMITS
   localparam int STREAM_DEPTH     = 8192;
@@ -1012,10 +1013,10 @@
     logic [31:0] value;
     logic [31:0] params;
     logic [2:0]  channel;
-    logic [11:0] unmapped [8];
+    logic [11:0] unmapped [7];
     logic [11:0] read_only [5];
     logic [31:0] read_only_value [5];
-    unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h100, 12'h404, 12'h80C, 12'hC18, 12'hFFC};
+    unmapped = '{12'h020, 12'h03C, 12'h100, 12'h404, 12'h80C, 12'hC18, 12'hFFC};
     watchdog_limit = 120000;
     load_case("short");
 
@@ -1619,6 +1620,264 @@
     end_checks();
   endtask
 
+  // DROPPED FRAMES
+  // Queues a frame of random beats, with s_axis_tlast on the last beat when
+  // closed. Any closed length but 512 is dropped, early or through a discard.
+  task automatic send_frame(input int serial, input int beats, input bit closed);
+    beat_t beat;
+    for (int index = 0; index < beats; index++) begin
+      beat.data = {random_word(), random_word(), random_word(), random_word()};
+      beat.user = random_word()[16:0];
+      beat.last = closed && index == beats - 1;
+      beat.first = (index == 0);
+      beat.serial = 8'(serial);
+      stage_q.push_back(beat);
+    end
+  endtask
+
+  // Queues a one-beat frame at the falling clk edge before the edge that
+  // drives it, so that the clk edge numbered accept_cycle accepts it.
+  task automatic drop_at(input int serial, input longint accept_cycle);
+    while (cycle < accept_cycle - 1)
+      @(negedge clk);
+    send_frame(serial, 1, 1'b1);
+  endtask
+
+  task automatic drop_frame(input int serial, input int beats);
+    int dropped;
+    dropped = pairs_dropped;
+    send_frame(serial, beats, 1'b1);
+    wait_stream(5000);
+    wait_cycles(20);
+    if (pairs_dropped != dropped + 1)
+      fail($sformatf("bench: a frame of %0d beats gave %0d drops", beats, pairs_dropped - dropped));
+  endtask
+
+  // STEADY PCLK EDGES
+  // A transfer is performed a fixed number of clk cycles after the pclk edge
+  // that begins it only while no clk edge crosses one of the next pclk edges.
+  // Timed transfers therefore begin where the lead of the next clk edge keeps
+  // farthest from such a crossing over four pclk periods.
+  function automatic int clk_lead_ps();
+    realtime at_ns;
+    longint  since_ps;
+    // The simulator drops the fraction of $realtime in a product, so it is copied first.
+    at_ns = $realtime;
+    since_ps = longint'(at_ns * 1000.0 + 0.5) - longint'(clk_period_ps - clk_period_ps / 2);
+    return clk_period_ps - int'(since_ps % longint'(clk_period_ps));
+  endfunction
+
+  function automatic int steady_lead_ps();
+    int marks [$];
+    int gap;
+    int best_gap;
+    int best_lead;
+    for (int step = 0; step <= 4; step++)
+      marks.push_back(int'((longint'(step) * 10000) % longint'(clk_period_ps)));
+    marks.sort();
+    best_gap = -1;
+    best_lead = 0;
+    foreach (marks[index]) begin
+      gap = (index + 1 < marks.size() ? marks[index + 1] : marks[0] + clk_period_ps) - marks[index];
+      if (gap > best_gap) begin
+        best_gap = gap;
+        best_lead = (marks[index] + gap / 2) % clk_period_ps;
+      end
+    end
+    return best_lead;
+  endfunction
+
+  task automatic wait_steady_pclk();
+    int lead;
+    lead = steady_lead_ps();
+    repeat (1000) begin
+      @(posedge pclk);
+      if (clk_lead_ps() >= lead - clk_period_ps / 16 && clk_lead_ps() <= lead + clk_period_ps / 16)
+        return;
+    end
+    fail("bench: no pclk edge with the chosen lead to the next clk edge");
+  endtask
+
+  // An access begun at a steady pclk edge, with a one-beat frame accepted
+  // offset clk edges after the first clk edge of the transfer.
+  task automatic access_with_drop(input bit write, input logic [11:0] address, input logic [31:0] data,
+                                  input logic [3:0] strobe, input int serial, input int offset,
+                                  output logic [31:0] read_data);
+    longint accept_cycle;
+    bit slverr;
+    bit aborted;
+    // The previous acknowledge must be seen low first, or the request would wait for it.
+    repeat (6) @(posedge pclk);
+    wait_steady_pclk();
+    #0.001;                                 // between edges, as apb_access expects with now set
+    accept_cycle = cycle + offset;
+    fork
+      drop_at(serial, accept_cycle);
+    join_none
+    apb_access(write, address, data, strobe, 1'b1, read_data, slverr, aborted);
+    if (aborted || slverr)
+      fail($sformatf("access to %03h (write %0d) with a drop at offset %0d failed", address, write, offset));
+    while (cycle < accept_cycle + 20)
+      @(posedge clk);
+    if (serial_end[serial] != accept_cycle)
+      fail($sformatf("bench: the frame meant for clk edge %0d was accepted at %0d", accept_cycle, serial_end[serial]));
+  endtask
+
+  // RUN: EVENTS
+  task automatic run_events();
+    int          drops;
+    int          transfer_cycles;
+    int          transfer_pclk;
+    int          target;
+    int          crossing;
+    bit          drop_first;
+    logic [31:0] count;
+    logic [31:0] flag_read;
+    logic [31:0] count_read;
+    logic [31:0] flag_after;
+    logic [31:0] unused;
+    watchdog_limit = 150000;
+    load_case("short");
+    drops = serials;
+    serials++;
+    serial_pair[drops] = -1;
+    serial_case[drops] = "dropped frames";
+    serial_tag[drops] = '0;
+    serial_selected[drops] = 1'b0;
+    set_size[drops] = 0;
+
+    // reset values
+    check_read(ADDR_ID, ID_VALUE, "ID");
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS after reset");
+    check_write(ADDR_EVENTS, 32'hFFFF_FFFF, 4'hF, 1'b0);
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS after writing all ones with no drop");
+    write_control(1'b1, case_channel);
+
+    // a whole pair is no drop
+    send_pair(0, 1'b0);
+    wait_results(40000);
+    check_read(ADDR_PAIR_COUNT, 32'h1, "PAIR_COUNT after a whole pair");
+    check_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after a whole pair");
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS after a whole pair");
+
+    // early s_axis_tlast
+    drop_frame(drops, 100);
+    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after an early s_axis_tlast");
+    check_read(ADDR_EVENTS, 32'h1, "EVENTS after an early s_axis_tlast");
+    check_read(12'h01F, 32'h1, "EVENTS at 01F");
+    check_read(ADDR_EVENTS, 32'h1, "EVENTS read twice");
+
+    // writes that leave the flag
+    check_write(ADDR_EVENTS, 32'hFFFF_FFFE, 4'hF, 1'b0);
+    check_read(ADDR_EVENTS, 32'h1, "EVENTS after writing 0 to bit 0");
+    check_write(ADDR_EVENTS, 32'h0, 4'hF, 1'b0);
+    check_read(ADDR_EVENTS, 32'h1, "EVENTS after writing 0");
+    check_write(ADDR_EVENTS, 32'hFFFF_FFFF, 4'hE, 1'b0);
+    check_read(ADDR_EVENTS, 32'h1, "EVENTS after writing 1 without pstrb[0]");
+    write_control(1'b1, cfg_channel);
+    check_write(12'h020, 32'hFFFF_FFFF, 4'hF, 1'b1);
+    check_write(12'h03C, 32'hFFFF_FFFF, 4'hF, 1'b1);
+    check_write(12'h11C, 32'hFFFF_FFFF, 4'hF, 1'b1);
+    check_read(ADDR_EVENTS, 32'h1, "EVENTS after writes to other addresses");
+    check_unmapped_read(12'h020);
+    check_unmapped_read(12'h03C);
+    check_unmapped_read(12'h11C);
+
+    // clearing writes
+    check_write(ADDR_EVENTS, 32'h1, 4'h1, 1'b0);
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS after writing 1 with pstrb 0001");
+    check_write(ADDR_EVENTS, 32'h0, 4'hF, 1'b0);
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS after writing 0 to a clear flag");
+
+    // beat 511 without s_axis_tlast
+    drop_frame(drops, 600);
+    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after a discard");
+    check_read(ADDR_EVENTS, 32'h1, "EVENTS after a discard");
+    check_write(12'h01E, 32'hFFFF_FFFF, 4'hF, 1'b0);
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS after writing all ones at 01E");
+
+    // soft reset and presetn leave the flag
+    drop_frame(drops, 1);
+    soft_reset(1'b0, 0, -1);
+    check_read(ADDR_EVENTS, 32'h1, "EVENTS after a soft reset");
+    apb_reset_assert(1'b0);
+    apb_reset_release();
+    check_read(ADDR_EVENTS, 32'h1, "EVENTS after presetn");
+    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after a soft reset and presetn");
+    check_write(ADDR_EVENTS, 32'h1, 4'h1, 1'b0);
+    apb_reset_assert(1'b1);
+    apb_reset_release();
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS after presetn with the flag clear");
+
+    // a pair lost to a soft reset is no drop
+    target = serial_beats[drops] + 300;
+    send_frame(drops, 300, 1'b0);
+    wait_beats(drops, target, 5000);
+    soft_reset(1'b0, 0, -1);
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS after a soft reset in mid-pair");
+    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after a soft reset in mid-pair");
+
+    // rst_n clears the flag, also under a held read of it
+    drop_frame(drops, 1);
+    check_read(ADDR_EVENTS, 32'h1, "EVENTS before rst_n");
+    apb_background(1'b0, ADDR_EVENTS, '0, 1'b0);
+    core_reset_assert();
+    core_reset_release();
+    wait_background();
+    if (background_aborted || background_slverr || background_data !== 32'h0)
+      fail($sformatf("EVENTS read held across rst_n: %08h error %0d aborted %0d", background_data,
+                     background_slverr, background_aborted));
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS after rst_n");
+    check_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after rst_n");
+    write_control(1'b1, case_channel);
+    drop_frame(drops, 1);
+    check_read(ADDR_EVENTS, 32'h1, "EVENTS after the first drop since rst_n");
+    check_read(ADDR_DROP_COUNT, 32'h1, "DROP_COUNT after the first drop since rst_n");
+
+    // A drop is swept across the cycle that performs each access. The
+    // DROP_COUNT read tells whether the drop came in a cycle before it, so
+    // the EVENTS read must give the flag with the same drop counted or not,
+    // and the clearing write must keep the flag unless the drop came first.
+    measure_transfer(transfer_cycles, transfer_pclk);
+    crossing = -1;
+    for (int offset = 1; offset <= transfer_cycles + 4; offset++) begin
+      check_write(ADDR_EVENTS, 32'h1, 4'h1, 1'b0);
+      check_read(ADDR_EVENTS, 32'h0, "EVENTS before a timed drop");
+      access_with_drop(1'b0, ADDR_EVENTS, '0, 4'h0, drops, offset, flag_read);
+      check_read(ADDR_EVENTS, 32'h1, "EVENTS after a read with a timed drop");
+
+      count = 32'(pairs_dropped);
+      access_with_drop(1'b0, ADDR_DROP_COUNT, '0, 4'h0, drops, offset, count_read);
+      if (count_read !== count && count_read !== count + 1)
+        fail($sformatf("offset %0d: DROP_COUNT read %08h with %0d drops before the read's drop", offset,
+                       count_read, count));
+      drop_first = (count_read === count + 1);
+
+      access_with_drop(1'b1, ADDR_EVENTS, 32'h1, 4'h1, drops, offset, unused);
+      read_register(ADDR_EVENTS, 1'b0, flag_after);
+      if (flag_read !== 32'(drop_first))
+        fail($sformatf("offset %0d: EVENTS read %08h, while the DROP_COUNT read %s the drop", offset,
+                       flag_read, drop_first ? "counted" : "did not count"));
+      if (flag_after !== 32'(!drop_first))
+        fail($sformatf("offset %0d: EVENTS %08h after the clearing write, the drop %s the cycle that performs it",
+                       offset, flag_after, drop_first ? "before" : "in or after"));
+
+      if (drop_first && crossing >= 0)
+        fail($sformatf("offset %0d: DROP_COUNT read the drop counted after offset %0d did not", offset, crossing));
+      if (!drop_first && crossing < 0)
+        crossing = offset;
+    end
+    if (crossing <= 1)
+      fail($sformatf("bench: the timed drops did not cross the cycle that performs the access (%0d)", crossing));
+    else
+      $display("NOTE a drop at offset %0d or later lands in or after the cycle that performs the access", crossing);
+
+    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after the timed drops");
+    check_write(ADDR_EVENTS, 32'h1, 4'h1, 1'b0);
+    check_read(ADDR_EVENTS, 32'h0, "EVENTS cleared at the end");
+    end_checks();
+  endtask
+
   // MAIN
   initial begin : main
     real clk_half;
@@ -1674,6 +1933,7 @@
       "ring":       run_ring();
       "edges":      run_edges();
       "idle":       run_idle();
+      "events":     run_events();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/unit/apb_regs_tb.sv
+++ b/tb/unit/apb_regs_tb.sv
@@ -3,7 +3,7 @@
 module apb_regs_tb;
 
   localparam int LANES = 5;
-  localparam logic [31:0] BLOCK_ID = 32'h474D_4501;
+  localparam logic [31:0] BLOCK_ID = 32'h474D_4502;
 
   int pclk_ps = 10000;
   int clk_ps = 943;
@@ -116,12 +116,18 @@
 
   // COUNTER STIMULUS AND MODEL
   bit          pulses_on = 1'b0;
+  bit          drops_held = 1'b0;          // no random drops
+  longint      drop_cycle = -1;            // one drop sampled at this clk edge
+  longint      clk_cycle = 0;              // clk edges so far
+  time         clk_rise = 0;               // time of the last clk edge
   logic [31:0] model_pair = '0;
   logic [31:0] model_drop = '0;
 
   always @(posedge clk) begin
     pair_done <= pulses_on && ($urandom_range(6) == 0);
-    pair_drop <= pulses_on && ($urandom_range(10) == 0);
+    pair_drop <= (pulses_on && ($urandom_range(10) == 0) && !drops_held) || (clk_cycle + 2 == drop_cycle);
+    clk_cycle <= clk_cycle + 1;
+    clk_rise <= $time;
     if (rst) begin
       model_pair <= '0;
       model_drop <= '0;
@@ -133,6 +139,33 @@
     end
   end
 
+  // EVENTS MODEL
+  // The cycle that performs an access is taken from the core's accept.
+  // DROPPED reads as it was before that cycle, and a drop in it wins over
+  // the clearing write.
+  logic   model_events = 1'b0;
+  logic   events_at_access = 1'b0;         // flag before the last performed access
+  longint accept_cycle = -1;
+  longint last_drop_cycle = -1;
+  logic   clearing_write;
+
+  assign clearing_write = apb_psel && apb_pwrite && (apb_paddr[11:2] == 10'h007) && apb_pstrb[0] && apb_pwdata[0];
+
+  always @(posedge clk) begin
+    if (dut.accept) begin
+      accept_cycle <= clk_cycle + 1;
+      events_at_access <= model_events;
+    end
+    if (rst) begin
+      model_events <= 1'b0;
+    end else if (pair_drop) begin
+      model_events <= 1'b1;
+      last_drop_cycle <= clk_cycle + 1;
+    end else if (dut.accept && clearing_write) begin
+      model_events <= 1'b0;
+    end
+  end
+
   bit started = 1'b0;                      // both resets applied once
 
   // PREADY CHECKS
@@ -269,24 +302,25 @@
     return {21'd0, model_channel, 7'd0, model_enable};
   endfunction
 
-  function automatic logic [2:0] address_index(input logic [11:0] address);
-    return (address[11:5] == 7'd0) ? address[4:2] : 3'd7;
+  // Index 8 stands for every unmapped address
+  function automatic logic [3:0] address_index(input logic [11:0] address);
+    return (address[11:5] == 7'd0) ? {1'b0, address[4:2]} : 4'd8;
   endfunction
 
   function automatic bit expected_error(input bit write, input logic [11:0] address);
-    logic [2:0] index = address_index(address);
-    return (index == 3'd7) || (write && index != 3'd1 && index != 3'd2);
+    logic [3:0] index = address_index(address);
+    return (index == 4'd8) || (write && index != 4'd1 && index != 4'd2 && index != 4'd7);
   endfunction
 
   task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
-    logic [2:0] index = address_index(address);
-    if (index == 3'd1) begin
+    logic [3:0] index = address_index(address);
+    if (index == 4'd1) begin
       if (strobe[0])
         model_enable = data[0];
       if (strobe[1])
         model_channel = data[10:8];
     end
-    if (index == 3'd2 && strobe[0] && data[0])
+    if (index == 4'd2 && strobe[0] && data[0])
       soft_writes++;
   endtask
 
@@ -297,8 +331,8 @@
     logic        error;
     bit          done;
     logic [31:0] low;
-    logic [2:0]  index = address_index(address);
-    low = (index == 3'd4) ? model_pair : model_drop;
+    logic [3:0]  index = address_index(address);
+    low = (index == 4'd4) ? model_pair : model_drop;
     apb_access(write, address, data, strobe, read_data, error, done);
     check(done, "access dropped");
     check(error == expected_error(write, address),
@@ -307,15 +341,17 @@
       model_write(address, data, strobe);
     end else if (!write) begin
       case (index)
-        3'd0: check(read_data == BLOCK_ID, $sformatf("ID read %08h", read_data));
-        3'd1: check(read_data == model_control(), $sformatf("CONTROL read %08h, expected %08h",
+        4'd0: check(read_data == BLOCK_ID, $sformatf("ID read %08h", read_data));
+        4'd1: check(read_data == model_control(), $sformatf("CONTROL read %08h, expected %08h",
                                                               read_data, model_control()));
-        3'd3: check(read_data == {23'd0, status}, $sformatf("STATUS read %08h", read_data));
-        3'd4: check(read_data >= low && read_data <= model_pair,
+        4'd3: check(read_data == {23'd0, status}, $sformatf("STATUS read %08h", read_data));
+        4'd4: check(read_data >= low && read_data <= model_pair,
                     $sformatf("PAIR_COUNT read %0d outside %0d to %0d", read_data, low, model_pair));
-        3'd5: check(read_data >= low && read_data <= model_drop,
+        4'd5: check(read_data >= low && read_data <= model_drop,
                     $sformatf("DROP_COUNT read %0d outside %0d to %0d", read_data, low, model_drop));
-        3'd6: check(read_data == LANES, $sformatf("PARAMS read %08h", read_data));
+        4'd6: check(read_data == LANES, $sformatf("PARAMS read %08h", read_data));
+        4'd7: check(read_data == {31'd0, events_at_access}, $sformatf("EVENTS read %08h, expected %0d",
+                                                                     read_data, events_at_access));
         default: check(read_data == 32'd0, $sformatf("read of %03h gave %08h", address, read_data));
       endcase
     end
@@ -403,9 +439,9 @@
     checked_access(1'b1, 12'h010, 32'hFFFF_FFFF, 4'b1111);
     checked_access(1'b1, 12'h014, 32'hFFFF_FFFF, 4'b1111);
     checked_access(1'b1, 12'h018, 32'hFFFF_FFFF, 4'b1111);
-    checked_access(1'b1, 12'h01C, 32'hFFFF_FFFF, 4'b1111);
+    checked_access(1'b1, 12'h020, 32'hFFFF_FFFF, 4'b1111);
     checked_access(1'b1, 12'h804, 32'h0000_0000, 4'b1111);
-    checked_access(1'b0, 12'h01C, '0, '0);
+    checked_access(1'b0, 12'h020, '0, '0);
     checked_access(1'b0, 12'h024, '0, '0);
     checked_access(1'b0, 12'hFFC, '0, '0);
     checked_access(1'b0, 12'h404, '0, '0);
@@ -421,7 +457,7 @@
       logic [31:0] data = $urandom;
       logic [3:0]  strobe = 4'($urandom);
       // A soft reset now and then, not every few accesses
-      if (address_index(address) == 3'd2 && $urandom_range(7) != 0)
+      if (address_index(address) == 4'd2 && $urandom_range(7) != 0)
         data[0] = 1'b0;
       if ($urandom_range(3) == 0)
         status = 9'($urandom);
@@ -647,6 +683,168 @@
     end
   endtask
 
+  // EVENTS
+  // Random drops are held off here, so that each drop is placed by the test.
+  task automatic check_events(input bit expected, input string step);
+    logic [31:0] read_data;
+    logic        error;
+    bit          done;
+    apb_access(1'b0, 12'h01C, '0, '0, read_data, error, done);
+    check(done && !error && read_data == {31'd0, expected},
+          $sformatf("EVENTS read %08h %s, expected %0d", read_data, step, expected));
+    check(events_at_access == expected, $sformatf("EVENTS model gave %0d %s", events_at_access, step));
+  endtask
+
+  task automatic drop_once();
+    drop_cycle = clk_cycle + 2;
+    wait_clk(4);
+    check(last_drop_cycle == drop_cycle, "bench: drop not seen");
+  endtask
+
+  task automatic clear_events();
+    checked_access(1'b1, 12'h01C, 32'h0000_0001, 4'b0001);
+    check_events(1'b0, "after a clearing write");
+  endtask
+
+  // Clk edges from now up to the second pclk edge from now, the one at which
+  // an access begun now raises its request, given that the acknowledge of
+  // the last access has been seen low
+  function automatic int clk_edges_ahead();
+    return int'(($time - 1 + time'(2 * pclk_ps) - clk_rise) / time'(clk_ps));
+  endfunction
+
+  // An access to EVENTS with one drop at the given clk edge after its start.
+  // The distance is counted from the cycle that performs the access to the drop.
+  task automatic timed_events_access(input bit write, input int offset, output logic [31:0] read_data,
+                                     output int distance, output int taken);
+    longint start = clk_cycle;
+    logic   error;
+    bit     done;
+    int     edges = (offset < 2) ? 2 : offset;
+    drop_cycle = start + longint'(edges);
+    apb_access(write, 12'h01C, 32'h0000_0001, 4'b0001, read_data, error, done);
+    check(done && !error, $sformatf("timed %s of EVENTS", write ? "write" : "read"));
+    while (clk_cycle < drop_cycle)
+      @(posedge clk);
+    next_pclk();
+    check(last_drop_cycle == drop_cycle, "bench: timed drop not seen");
+    distance = int'(drop_cycle - accept_cycle);
+    taken = int'(accept_cycle - start);
+  endtask
+
+  task automatic test_events();
+    longint      start;
+    int          ahead;
+    int          delay;
+    int          taken;
+    int          tries;
+    int          timed = 0;
+    int          distance;
+    logic [31:0] read_data;
+
+    drops_held = 1'b1;
+    wait_clk(4);
+
+    // Clearing writes, with paddr[1:0] ignored
+    checked_access(1'b1, 12'h01E, 32'hFFFF_FFFF, 4'b1111);
+    check_events(1'b0, "after writing all ones at 01E");
+    checked_access(1'b1, 12'h01C, 32'h0000_0000, 4'b1111);
+    check_events(1'b0, "after writing 0 to a clear flag");
+
+    // One drop sets it, reads leave it
+    drop_once();
+    check_events(1'b1, "after a drop");
+    check_events(1'b1, "read twice");
+    checked_access(1'b0, 12'h01F, '0, '0);
+
+    // Writes that leave it
+    checked_access(1'b1, 12'h01C, 32'hFFFF_FFFE, 4'b1111);
+    checked_access(1'b1, 12'h01C, 32'h0000_0000, 4'b1111);
+    checked_access(1'b1, 12'h01C, 32'hFFFF_FFFF, 4'b1110);
+    checked_access(1'b1, 12'h004, 32'h0000_0001, 4'b0011);
+    checked_access(1'b1, 12'h020, 32'hFFFF_FFFF, 4'b1111);
+    checked_access(1'b1, 12'h03C, 32'hFFFF_FFFF, 4'b1111);
+    checked_access(1'b0, 12'h020, '0, '0);
+    check_events(1'b1, "after writes that do not clear it");
+    clear_events();
+
+    // Soft reset and presetn leave it
+    drop_once();
+    checked_access(1'b1, 12'h008, 32'h0000_0001, 4'b0001);
+    apb_idle();
+    settle_pulses();
+    check_events(1'b1, "after a soft reset");
+    apb_idle();
+    presetn = 1'b0;
+    #(4 * pclk_ps);
+    presetn = 1'b1;
+    next_pclk();
+    check_events(1'b1, "after presetn");
+    clear_events();
+    apb_idle();
+    presetn = 1'b0;
+    #(4 * pclk_ps);
+    presetn = 1'b1;
+    next_pclk();
+    check_events(1'b0, "after presetn with the flag clear");
+
+    // rst_n clears it
+    drop_once();
+    check_events(1'b1, "before rst_n");
+    apb_idle();
+    rst_n = 1'b0;
+    #(core_reset_length());
+    rst_n = 1'b1;
+    model_enable = 1'b0;
+    model_channel = 3'd0;
+    next_pclk();
+    check_events(1'b0, "after rst_n");
+    drop_once();
+    check_events(1'b1, "after the first drop since rst_n");
+
+    // Drops around the cycle that performs the access. That cycle is
+    // predicted from the clk phase at the start, with the delay after the
+    // request taken from the last access, and a missed distance is tried again.
+    clear_events();
+    wait_clk(4);
+    repeat (2) next_pclk();
+    ahead = clk_edges_ahead();
+    start = clk_cycle;
+    checked_access(1'b0, 12'h01C, '0, '0);
+    delay = int'(accept_cycle - start) - ahead;
+    for (int target = -2; target <= 2; target++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        tries = 0;
+        do begin
+          clear_events();
+          wait_clk(4);
+          repeat (2) next_pclk();
+          ahead = clk_edges_ahead();
+          timed_events_access(kind == 0, ahead + delay + target, read_data, distance, taken);
+          delay = taken - ahead;
+          if (kind == 0) begin
+            check_events(distance >= 0,
+                         $sformatf("after a clearing write with a drop at distance %0d", distance));
+          end else begin
+            check(read_data == {31'd0, distance < 0},
+                  $sformatf("EVENTS read %08h with a drop at distance %0d", read_data, distance));
+            check(read_data == {31'd0, events_at_access},
+                  $sformatf("EVENTS model gave %0d with a drop at distance %0d", events_at_access, distance));
+            check_events(1'b1, "after a read with a timed drop");
+          end
+          tries++;
+          timed++;
+        end while (distance != target && tries < 4);
+        check(distance == target, $sformatf("bench: no drop at distance %0d for a %s", target,
+                                            kind == 0 ? "write" : "read"));
+      end
+    end
+    $display("%0d timed accesses to EVENTS for 10 drop distances", timed);
+
+    clear_events();
+    drops_held = 1'b0;
+  endtask
+
   task automatic release_resets();
     // Random start state, both resets at their minimum length
     presetn = 1'b0;
@@ -675,6 +873,7 @@
     test_apb_reset(1'b0);
     test_apb_reset(1'b1);
     test_registers_after();
+    test_events();
 
     settle_pulses();
     check(!in_pulse && !soft_reset_busy, "soft reset still running at the end");
