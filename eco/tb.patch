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
 
