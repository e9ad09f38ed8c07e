package gate_watch;
  realtime last_edge [string];              // latest rising edge of each gated clock, by monitor instance

  // From the pixel read monitor, in clk edges as the bench counts them, by SRAM P0 to P3
  bit      read_monitor = 1'b0;
  longint  reads [4] = '{0, 0, 0, 0};
  longint  read_edge [4] = '{-1, -1, -1, -1};   // latest read
  longint  read_gap [4] = '{0, 0, 0, 0};        // between the latest two reads
  longint  job_resets = 0;
  longint  job_reset_edge = -1;                 // first edge of the latest job reset
  int      job_reset_offset [4] = '{0, 0, 0, 0};   // that edge less the nearest read edge, -2 to 2
  bit      job_reset_near [4] = '{0, 0, 0, 0};     // whether a read was that near
  longint  suppressed [4] = '{0, 0, 0, 0};      // expected reads that a job reset took away
  longint  stopped_judged [4] = '{0, 0, 0, 0};  // edges judged after a read under the job reset
endpackage

module gme_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_SOFT_RESET = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_PAIR_COUNT = 12'h010;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_PARAMS     = 12'h018;
  localparam logic [11:0] ADDR_EVENTS     = 12'h01C;
  localparam logic [31:0] ID_VALUE        = 32'h474D_4503;

  // EVENTS FLAGS
  localparam logic [31:0] DROPPED         = 32'h0000_0001;
  localparam logic [31:0] QUEUE_FULL      = 32'h0000_0100;

  // LIMITS
  localparam int STREAM_DEPTH     = 8192;
  localparam int EXPECT_DEPTH     = 1280;
  localparam int SERIALS          = 256;
  localparam int RESET_CYCLES     = 128;     // minimum rst_n length in clk cycles
  localparam real APB_RESET_NS    = 40.0;    // minimum presetn length, 4 pclk cycles
  localparam int PAIR_SPEC_CYCLES = 24704;
  localparam int PAIR_GOAL_CYCLES = 26000;
  localparam int FLOOD_FRAMES     = 1 << 18; // one-beat frames, enough to carry DROP_COUNT into bit 18
  localparam int GATED_UNITS      = 18;
  localparam logic [159:0] SENTINEL = {160{1'b1}};

  // PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic [16:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  gme_top dut (.*);

  // RUN STATE
  string   test_name = "workload";
  bit      watch_gates = 1'b0;
  int      seed = 1;
  real     period_ns = 0.943;
  int      clk_period_ps = 943;
  int      pclk_offset_ps = 1000;
  longint  cycle = 0;
  longint  pclk_cycle = 0;
  longint  watchdog_limit = 400000;
  int      errors = 0;
  bit      reset_done = 1'b0;
  logic [31:0] test_state = 32'h1;
  logic [31:0] stream_state = 32'h2;
  logic [31:0] ring_state = 32'h3;

  // CONFIGURATION AS WRITTEN
  bit       cfg_enable = 1'b0;
  logic [2:0] cfg_channel = 3'd0;

  // CASE DATA
  logic [159:0] stream_mem [STREAM_DEPTH];
  logic [63:0]  expect_mem [EXPECT_DEPTH];
  string        case_name = "";
  int           case_pairs = 0;
  int           case_first [256];
  int           case_beats [256];
  logic [2:0]   case_channel = 3'd0;

  // STREAM
  typedef struct packed {
    logic [127:0] data;
    logic [16:0]  user;
    logic         last;
    logic         first;
    logic [7:0]   serial;
  } beat_t;

  beat_t  beat_q [$];
  beat_t  stage_q [$];
  bit     flush_request = 1'b0;
  int     gap_percent = 0;
  bit     random_user = 1'b0;
  longint beats_accepted = 0;

  // PAIRS SENT, BY SERIAL NUMBER
  int          serials = 0;
  int          serial_pair [SERIALS];
  string       serial_case [SERIALS];
  logic [15:0] serial_tag [SERIALS];
  bit          serial_selected [SERIALS];
  int          serial_beats [SERIALS];
  longint      serial_start [SERIALS];
  longint      serial_end [SERIALS];
  longint      first_message [SERIALS];
  logic [63:0] set_message [SERIALS][5];
  logic [2:0]  set_line [SERIALS][5];
  int          set_size [SERIALS];

  // FRAMING MODEL
  int frame_position = 0;
  bit frame_discard = 1'b0;
  bit frame_mixed = 1'b0;
  bit frame_aligned = 1'b0;
  int frame_serial = 0;
  int pairs_whole = 0;
  int pairs_dropped = 0;

  // EXPECTED MESSAGES
  typedef struct packed {
    logic [63:0] message;
    logic [7:0]  serial;
    logic [2:0]  line;
  } expect_t;

  expect_t expect_q [$];
  int      messages_seen = 0;
  int      messages_lost = 0;
  realtime last_result_time = 0;            // clk edge that took the latest message from ring_out
  bit      result_since_reset = 1'b0;

  // RING
  int          ring_mode = 0;               // 0 idle, 1 random slots, 2 every slot
  int          ring_percent = 0;
  int          ring_quiet = 0;
  logic        ring_valid_1 = 1'b0;
  logic        ring_valid_2 = 1'b0;
  logic [63:0] ring_data_1 = '0;
  logic [63:0] ring_data_2 = '0;
  longint      slots_injected = 0;
  longint      slots_forwarded = 0;
  longint      ring_release_cycle = -1;     // clk edge at which ring_in holds an empty slot

  // RESET TRACKING
  logic [2:0] reset_history = '1;          // rst_n at the last three clk edges, bit 0 newest
  bit         reset_cut_done = 1'b0;
  bit         ring_judged = 1'b0;
  bit         soft_cut_armed = 1'b0;
  longint     soft_cut_cycle = 0;
  realtime    core_reset_time = 0;
  realtime    apb_reset_time = 0;

  // APB MASTER STATE
  longint      apb_setup_cycle = 0;
  bit          background_busy = 1'b0;
  logic [31:0] background_data = '0;
  bit          background_slverr = 1'b0;
  bit          background_aborted = 1'b0;
  bit          background_ready = 1'b0;

  // FUNCTIONS
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic int random_range(input int low, input int high);
    test_state = xorshift(test_state);
    return low + int'(test_state % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] random_word();
    test_state = xorshift(test_state);
    return test_state;
  endfunction

  function automatic logic [31:0] control_value(input bit enable, input logic [2:0] channel);
    return {21'd0, channel, 7'd0, enable};
  endfunction

  function automatic string describe(input logic [63:0] message);
    if (message[63:62] == 2'b01)
      return $sformatf("translation ch %0d tag %04h rank %0d %s d=(%0d,%0d) peak %03h sad %05h",
                       message[61:59], message[58:43], message[42:41], message[40] ? "verified" : "unverified",
                       $signed(message[39:34]), $signed(message[33:28]), message[27:18], message[17:0]);
    if (message[63:62] == 2'b10)
      return $sformatf("rotation ch %0d tag %04h d=(%0d,%0d) peak %05h low %04h",
                       message[61:59], message[58:43], $signed(message[42:37]), $signed(message[36:31]),
                       message[30:13], message[12:0]);
    return $sformatf("malformed %016h", message);
  endfunction

  function automatic string outcome(input bit completed);
    if (completed)
      return "completed";
    return "pending";
  endfunction

  function automatic string pair_name(input int serial);
    return $sformatf("pair %0d (%s %0d, tag %04h)", serial, serial_case[serial], serial_pair[serial], serial_tag[serial]);
  endfunction

  function automatic void fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  // SCOREBOARD
  function automatic void check_message(input logic [63:0] message);
    expect_t entry;
    messages_seen++;
    last_result_time = $realtime;
    result_since_reset = 1'b1;
    if (expect_q.size() == 0) begin
      fail($sformatf("unexpected message %s", describe(message)));
      return;
    end
    entry = expect_q.pop_front();
    if (first_message[entry.serial] < 0)
      first_message[entry.serial] = cycle;
    if (message !== entry.message)
      fail($sformatf("%s line %0d: expected %s, seen %s", pair_name(int'(entry.serial)), entry.line,
                     describe(entry.message), describe(message)));
  endfunction

  function automatic void cut(input string why);
    if (expect_q.size() > 0)
      $display("NOTE cycle %0d: %s discards %0d expected messages", cycle, why, expect_q.size());
    messages_lost += expect_q.size();
    expect_q.delete();
    result_since_reset = 1'b0;
  endfunction

  function automatic void frame_reset();
    frame_position = 0;
    frame_discard = 1'b0;
    frame_mixed = 1'b0;
  endfunction

  function automatic void frame_done(input int serial);
    expect_t entry;
    if (set_size[serial] == 0)
      fail($sformatf("%s is framed whole but its case expects no messages", pair_name(serial)));
    for (int index = 0; index < set_size[serial]; index++) begin
      entry.message = set_message[serial][index];
      entry.serial = 8'(serial);
      entry.line = set_line[serial][index];
      expect_q.push_back(entry);
    end
  endfunction

  function automatic void accept_beat(input beat_t beat);
    int serial;
    serial = int'(beat.serial);
    beats_accepted++;
    if (serial_beats[serial] == 0)
      serial_start[serial] = cycle;
    serial_beats[serial]++;
    if (frame_position == 0) begin
      frame_serial = serial;
      frame_aligned = beat.first;
      frame_mixed = 1'b0;
    end else if (serial != frame_serial) begin
      frame_mixed = 1'b1;
    end
    if (beat.last) begin
      serial_end[serial] = cycle;
      if (frame_position == 511 && !frame_discard) begin
        pairs_whole++;
        if (!frame_aligned || frame_mixed)
          fail($sformatf("bench: a whole frame ending in %s does not start on a pair's first beat", pair_name(serial)));
        else
          frame_done(frame_serial);
      end else begin
        pairs_dropped++;
      end
      frame_reset();
    end else begin
      if (frame_position == 511)
        frame_discard = 1'b1;
      frame_position++;
    end
  endfunction

  // CORE CLOCK EDGE
  // Everything sampled on clk is handled here, in a fixed order: the soft
  // reset cut before the beat of the same edge, the ring before the stream.
  always @(posedge clk) begin : core_edge
    beat_t beat;
    bit    holding;
    bit    occupy;

    if (cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: %0d cycles, %0d beats queued, %0d messages outstanding",
                     cycle, beat_q.size() + stage_q.size(), expect_q.size()));
      $display("BENCH FAIL: watchdog");
      $finish;
    end

    // reset protocol
    if (!rst_n && s_axis_tready)
      fail("s_axis_tready high while rst_n is low");
    if (reset_done && $isunknown({ring_out_valid, s_axis_tready}))
      fail("ring_out_valid or s_axis_tready unknown after reset");

    // ring output, judged once the power-on reset has acted
    if (reset_history == 3'b000)
      ring_judged = 1'b1;
    if (!ring_judged) begin
    end else if (ring_valid_2) begin
      if (!rst_n || reset_history[1:0] != 2'b11) begin
        if (ring_out_valid && ring_out_data !== ring_data_2)
          fail($sformatf("slot %016h around a core reset left as %016h", ring_data_2, ring_out_data));
      end else if (!ring_out_valid || ring_out_data !== ring_data_2) begin
        fail($sformatf("forwarded slot %016h left as valid %0d data %016h", ring_data_2, ring_out_valid, ring_out_data));
      end else begin
        slots_forwarded++;
      end
    end else if (ring_out_valid) begin
      if (reset_history == 3'b000)
        fail($sformatf("ring_out_valid high with rst_n low for three cycles, data %016h", ring_out_data));
      else
        check_message(ring_out_data);
    end

    // core reset cut
    if (reset_history == 3'b000 && !rst_n && !reset_cut_done) begin
      cut("core reset");
      reset_cut_done = 1'b1;
    end
    if (rst_n)
      reset_cut_done = 1'b0;

    // soft reset cut, at the first edge with s_axis_tready up again
    if (soft_cut_armed && s_axis_tready) begin
      cut("soft reset");
      frame_reset();
      soft_cut_armed = 1'b0;
      soft_cut_cycle = cycle;
    end

    // stream acceptance
    if (s_axis_tvalid && s_axis_tready) begin
      if (beat_q.size() == 0) begin
        fail("bench: a beat was accepted from an empty queue");
      end else begin
        beat = beat_q.pop_front();
        accept_beat(beat);
      end
    end
    if (!rst_n) begin
      frame_reset();
      pairs_whole = 0;
      pairs_dropped = 0;
    end

    // stream drive
    // A flush replaces a beat that may still be offered. Held data should
    // not change under AXI, but a master restarted with its channel does so.
    holding = s_axis_tvalid && !s_axis_tready && !flush_request;
    if (flush_request) begin
      beat_q.delete();
      flush_request = 1'b0;
    end
    while (stage_q.size() > 0)
      beat_q.push_back(stage_q.pop_front());
    if (!holding) begin
      stream_state = xorshift(stream_state);
      if (beat_q.size() > 0 && int'(stream_state % 100) >= gap_percent) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tdata <= beat_q[0].data;
        s_axis_tuser <= beat_q[0].user;
        s_axis_tlast <= beat_q[0].last;
      end else begin
        s_axis_tvalid <= 1'b0;
        s_axis_tdata <= {4{stream_state}};
        s_axis_tuser <= stream_state[16:0];
        s_axis_tlast <= stream_state[20];
      end
    end

    // ring drive, quiet during a core reset and just after it
    if (!rst_n)
      ring_quiet = 0;
    else if (ring_quiet < 8)
      ring_quiet++;
    ring_state = xorshift(ring_state);
    occupy = ring_quiet >= 8 && (ring_mode == 2 || (ring_mode == 1 && int'(ring_state % 100) < ring_percent))
             && cycle != ring_release_cycle - 1;
    ring_in_valid <= occupy;
    ring_state = xorshift(ring_state);
    ring_in_data[63:32] <= ring_state;
    ring_state = xorshift(ring_state);
    ring_in_data[31:0] <= ring_state;
    if (occupy)
      slots_injected++;
    ring_valid_2 <= ring_valid_1;
    ring_data_2 <= ring_data_1;
    ring_valid_1 <= ring_in_valid;
    ring_data_1 <= ring_in_data;

    reset_history <= {reset_history[1:0], rst_n};
    cycle <= cycle + 1;
  end

  // The APB side lowers its request as apb_pready rises, so a soft reset
  // pulse is timed from that rise, as the core clock sees it.
  logic   pready_seen = 1'b0;
  longint pready_rise_cycle = 0;
  always @(posedge clk) begin
    pready_seen <= apb_pready;
    if (apb_pready && !pready_seen)
      pready_rise_cycle <= cycle;
  end

  // APB CLOCK EDGE
  always @(posedge pclk) begin
    if ((!presetn || !rst_n) && apb_pready)
      fail("apb_pready high while a reset is low");
    if (reset_done && $isunknown(apb_pready))
      fail("apb_pready unknown after reset");
    pclk_cycle <= pclk_cycle + 1;
  end

  // Both ready outputs are gated by the reset pins themselves.
  always @(negedge rst_n) begin
    #0.001;
    if (reset_done && s_axis_tready !== 1'b0)
      fail("s_axis_tready not low at once when rst_n falls");
    if (reset_done && apb_pready !== 1'b0)
      fail("apb_pready not low at once when rst_n falls");
  end

  always @(negedge presetn) begin
    #0.001;
    if (reset_done && apb_pready !== 1'b0)
      fail("apb_pready not low at once when presetn falls");
  end

  // CASE FILES
  task automatic load_case(input string name);
    int beats;
    int pair;
    int number;
    for (int index = 0; index < STREAM_DEPTH; index++)
      stream_mem[index] = SENTINEL;
    for (int index = 0; index < EXPECT_DEPTH; index++)
      expect_mem[index] = '1;
    $readmemh({"tests/cases/", name, ".stream.hex"}, stream_mem);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_mem);
    case_name = name;

    beats = 0;
    while (beats < STREAM_DEPTH && stream_mem[beats] != SENTINEL)
      beats++;
    if (beats == STREAM_DEPTH)
      fail($sformatf("case %s: no sentinel in the stream file", name));

    pair = -1;
    for (int index = 0; index < beats; index++) begin
      number = int'(stream_mem[index][159:152]);
      if (stream_mem[index][151:146] != 0)
        fail($sformatf("case %s: beat %0d has bits 151:146 set", name, index));
      if (number != pair) begin
        if (number != pair + 1) begin
          fail($sformatf("case %s: beat %0d belongs to pair %0d after pair %0d", name, index, number, pair));
          break;
        end
        pair = number;
        case_first[pair] = index;
        case_beats[pair] = 0;
      end
      case_beats[pair]++;
    end
    case_pairs = pair + 1;
    if (case_pairs == 0) begin
      fail($sformatf("case %s has no beats", name));
      return;
    end

    if (expect_mem[5 * case_pairs - 1] == '1 || (5 * case_pairs < EXPECT_DEPTH && expect_mem[5 * case_pairs] != '1))
      fail($sformatf("case %s: the expect file does not hold 5 lines for each of %0d pairs", name, case_pairs));
    case_channel = 3'd0;
    for (int index = 5 * case_pairs - 1; index >= 0; index--)
      if (expect_mem[index] != 0)
        case_channel = expect_mem[index][61:59];
    $display("NOTE case %s: %0d pairs, %0d beats, channel %0d", name, case_pairs, beats, case_channel);
  endtask

  // Queue one pair of the loaded case. A retagged pair carries a tag of its
  // own, so a message left over from before a reset cannot pass for it.
  task automatic send_pair(input int pair, input bit retag);
    int          serial;
    logic [15:0] tag_change;
    logic [15:0] file_tag;
    logic [63:0] message;
    logic [159:0] word;
    beat_t       beat;

    if (pair >= case_pairs || serials >= SERIALS) begin
      fail($sformatf("bench: pair %0d of case %s cannot be sent", pair, case_name));
      return;
    end
    serial = serials;
    serials++;
    tag_change = retag ? 16'(serial * 16'h0B01 + 16'h4000) : 16'h0000;
    file_tag = stream_mem[case_first[pair]][143:128];
    serial_pair[serial] = pair;
    serial_case[serial] = case_name;
    serial_tag[serial] = file_tag ^ tag_change;
    serial_selected[serial] = stream_mem[case_first[pair]][144];

    set_size[serial] = 0;
    for (int line = 0; line < 5; line++) begin
      message = expect_mem[5 * pair + line];
      if (message != 0) begin
        if (message[58:43] != file_tag)
          fail($sformatf("case %s pair %0d line %0d: tag %04h differs from the stream's %04h",
                         case_name, pair, line, message[58:43], file_tag));
        message[58:43] = message[58:43] ^ tag_change;
        message[61:59] = cfg_channel;
        set_message[serial][set_size[serial]] = message;
        set_line[serial][set_size[serial]] = 3'(line);
        set_size[serial]++;
      end
    end

    for (int index = 0; index < case_beats[pair]; index++) begin
      word = stream_mem[case_first[pair] + index];
      beat.data = word[127:0];
      beat.user = word[144:128];
      beat.last = word[145];
      beat.first = (index == 0);
      beat.serial = 8'(serial);
      if (index == 0)
        beat.user[15:0] = beat.user[15:0] ^ tag_change;
      else if (random_user)
        beat.user = random_word()[16:0];
      stage_q.push_back(beat);
    end
  endtask

  // APB MASTER
  // A non-blocking assignment in an initial block runs as a blocking one
  // in the simulator, so the master samples at the pclk edge and drives 1 ps
  // later. With now set, the setup phase is driven at once (the caller is
  // between edges). The master gives up when it sees presetn low.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, input bit now,
                            output logic [31:0] read_data, output bit slverr, output bit aborted);
    int waited;
    read_data = '0;
    slverr = 1'b0;
    aborted = 1'b0;
    if (!now) begin
      @(posedge pclk);
      #0.001;
    end else if (on_pclk_edge()) begin
      #0.001;
    end
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? data : random_word();
    apb_pstrb = write ? strobe : 4'h0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_setup_cycle = cycle;

    @(posedge pclk);
    if (!presetn) begin
      aborted = 1'b1;
    end else begin
      #0.001;
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        @(posedge pclk);
        if (!presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          read_data = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        waited++;
        if (waited == 2000) begin
          fail($sformatf("APB access to %03h (write %0d) never completed", address, write));
          aborted = 1'b1;
          break;
        end
      end
    end
    #0.001;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_background(input bit write, input logic [11:0] address, input logic [31:0] data, input bit now);
    background_busy = 1'b1;
    fork
      begin
        logic [31:0] read_data;
        bit slverr;
        bit aborted;
        apb_access(write, address, data, 4'hF, now, read_data, slverr, aborted);
        background_data = read_data;
        background_slverr = slverr;
        background_aborted = aborted;
        background_ready = s_axis_tready;
        background_busy = 1'b0;
      end
    join_none
    wait (apb_psel);
  endtask

  task automatic wait_background();
    longint start;
    start = cycle;
    while (background_busy && cycle - start < 20000)
      @(posedge clk);
    if (background_busy)
      fail("background APB transfer did not finish");
  endtask

  task automatic read_register(input logic [11:0] address, input bit now, output logic [31:0] value);
    bit slverr;
    bit aborted;
    apb_access(1'b0, address, '0, 4'h0, now, value, slverr, aborted);
    if (aborted)
      fail($sformatf("read of %03h aborted", address));
    if (slverr)
      fail($sformatf("read of %03h completed with apb_pslverr", address));
  endtask

  // A read of EVENTS that differs names each flag that differs
  function automatic string events_difference(input logic [11:0] address, input logic [31:0] value,
                                              input logic [31:0] expected);
    string text;
    text = "";
    if (address[11:5] != 7'd0 || address[4:2] != ADDR_EVENTS[4:2])
      return text;
    if (value[8] !== expected[8])
      text = $sformatf(" (QUEUE_FULL %0d, expected %0d)", value[8], expected[8]);
    if (value[0] !== expected[0])
      text = {text, $sformatf(" (DROPPED %0d, expected %0d)", value[0], expected[0])};
    return text;
  endfunction

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, 1'b0, value);
    if (value !== expected)
      fail($sformatf("%s: read %03h gave %08h, expected %08h%s", what, address, value, expected,
                     events_difference(address, value, expected)));
  endtask

  task automatic check_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input bit slverr_expected);
    logic [31:0] value;
    bit slverr;
    bit aborted;
    apb_access(1'b1, address, data, strobe, 1'b0, value, slverr, aborted);
    if (aborted)
      fail($sformatf("write of %03h aborted", address));
    else if (slverr != slverr_expected)
      fail($sformatf("write of %08h to %03h with pstrb %b: apb_pslverr %0d, expected %0d",
                     data, address, strobe, slverr, slverr_expected));
  endtask

  task automatic check_unmapped_read(input logic [11:0] address);
    logic [31:0] value;
    bit slverr;
    bit aborted;
    apb_access(1'b0, address, '0, 4'h0, 1'b0, value, slverr, aborted);
    if (aborted || !slverr || value !== 32'h0)
      fail($sformatf("read of %03h: apb_pslverr %0d data %08h, expected an error with 0", address, slverr, value));
  endtask

  task automatic write_control(input bit enable, input logic [2:0] channel);
    check_write(ADDR_CONTROL, control_value(enable, channel), 4'hF, 1'b0);
    cfg_enable = enable;
    cfg_channel = channel;
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stream(input int limit);
    longint start;
    start = cycle;
    while ((stage_q.size() > 0 || beat_q.size() > 0 || s_axis_tvalid) && cycle - start < limit)
      @(posedge clk);
    if (stage_q.size() > 0 || beat_q.size() > 0)
      fail($sformatf("timeout: %0d beats still to send", stage_q.size() + beat_q.size()));
  endtask

  task automatic wait_results(input int limit);
    longint start;
    start = cycle;
    wait_stream(limit);
    while (expect_q.size() > 0 && cycle - start < limit)
      @(posedge clk);
    if (expect_q.size() > 0)
      fail($sformatf("timeout: %0d messages missing, the next is %s line %0d: %s", expect_q.size(),
                     pair_name(int'(expect_q[0].serial)), expect_q[0].line, describe(expect_q[0].message)));
  endtask

  // CLOCK GATES
  // STATUS is 0 from the cycle in which the last result is on ring_out, so
  // a gated clock may still rise at the start of that cycle and never later.
  task automatic check_gates_closed(input string when);
    realtime period;
    realtime idle_since;
    if (!watch_gates) begin
      $display("NOTE %s: clock gates not checked, this bench has no monitor on them", when);
      return;
    end
    period = real'(clk_period_ps) / 1000.0;
    if (gate_watch::last_edge.num() != GATED_UNITS)
      fail($sformatf("bench: %0d gated clocks seen, expected %0d", gate_watch::last_edge.num(), GATED_UNITS));
    if (!result_since_reset) begin
      fail($sformatf("bench: %s without a result since the last reset, so the gates cannot be judged", when));
      return;
    end
    idle_since = last_result_time - period;
    foreach (gate_watch::last_edge[name])
      if (gate_watch::last_edge[name] > idle_since + period / 2.0)
        fail($sformatf("%s: clock edge at %s %0d cycles after the block went idle (last result at %0.3f ns)", when,
                       name, $rtoi((gate_watch::last_edge[name] - idle_since) / period + 0.5), last_result_time));
  endtask

  // Nothing may arrive in a quiet spell, then the block must say it is idle,
  // its counters must agree with the framing and its gates must be closed.
  task automatic end_checks();
    wait_cycles(2000);
    check_read(ADDR_STATUS, 32'h0, "STATUS when idle");
    check_read(ADDR_PAIR_COUNT, 32'(pairs_whole), "PAIR_COUNT");
    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT");
    check_read(ADDR_CONTROL, control_value(cfg_enable, cfg_channel), "CONTROL");
    check_gates_closed("idle checks");
  endtask

  task automatic wait_first_message(input int serial, input int limit);
    longint start;
    start = cycle;
    while (first_message[serial] < 0 && cycle - start < limit)
      @(posedge clk);
    if (first_message[serial] < 0)
      fail($sformatf("no message of %s within %0d cycles", pair_name(serial), limit));
  endtask

  task automatic wait_beats(input int serial, input int count, input int limit);
    longint start;
    start = cycle;
    while (serial_beats[serial] < count && cycle - start < limit)
      @(posedge clk);
    if (serial_beats[serial] < count)
      fail($sformatf("%s: %0d of %0d beats accepted after %0d cycles", pair_name(serial), serial_beats[serial], count, limit));
  endtask

  task automatic measure_transfer(output int clk_cycles, output int pclk_cycles);
    longint start;
    longint start_pclk;
    logic [31:0] value;
    @(posedge pclk);
    #1;
    start = cycle;
    start_pclk = pclk_cycle;
    read_register(ADDR_ID, 1'b1, value);
    clk_cycles = int'(cycle - start);
    pclk_cycles = int'(pclk_cycle - start_pclk);
    if (value !== ID_VALUE)
      fail($sformatf("ID read %08h", value));
    $display("NOTE an APB read takes %0d clk cycles (%0d pclk cycles)", clk_cycles, pclk_cycles);
  endtask

  // QUEUE FILL
  // Called with every ring slot taken, so no message leaves and the queue count can only rise.
  // EVENTS and STATUS are read in turn until STATUS shows 8 messages. QUEUE_FULL must be clear
  // in a read that a STATUS read below 8 follows, and set in the first read after STATUS showed 8.
  task automatic watch_queue_fill(input int limit, output logic [31:0] status);
    longint      start;
    logic [31:0] events;
    int          rounds;
    start = cycle;
    rounds = 0;
    status = '0;
    while (status[8:5] != 4'd8 && cycle - start < limit) begin
      read_register(ADDR_EVENTS, 1'b0, events);
      read_register(ADDR_STATUS, 1'b0, status);
      rounds++;
      if (status[8:5] > 4'd8)
        fail($sformatf("STATUS %08h: a queue count above 8", status));
      if ((events & QUEUE_FULL) != 0 && status[8:5] != 4'd8)
        fail($sformatf("EVENTS %08h: QUEUE_FULL set before the queue held 8 messages (STATUS %08h read after it)",
                       events, status));
    end
    if (status[8:5] != 4'd8) begin
      fail($sformatf("STATUS %08h: the queue never held 8 messages on a full ring", status));
      return;
    end
    $display("NOTE cycle %0d: STATUS %08h, the queue full after %0d reads of EVENTS and STATUS", cycle, status,
             rounds);
    read_register(ADDR_EVENTS, 1'b0, events);
    if ((events & QUEUE_FULL) == 0)
      fail($sformatf("EVENTS %08h: QUEUE_FULL clear after STATUS showed 8 messages", events));
  endtask

  // RESETS
  // Resets and immediate APB drives are placed between clk edges, off any pclk edge, so that the
  // bench itself has no race with the sampling of either clock. The pclk generator keeps its latest
  // and its next edge, so a slip is counted from the falling edge that starts the longer low phase.
  longint pclk_edge_ps = -1;
  longint pclk_next_ps = 0;

  // The cast rounds to the nearest picosecond.
  function automatic longint now_ps();
    realtime at_ns;
    at_ns = $realtime;
    return longint'(at_ns * 1000.0);
  endfunction

  // Called in the time step of a pclk edge, the generator may not have counted that edge yet.
  function automatic bit on_pclk_edge();
    longint at_ps;
    at_ps = now_ps();
    return at_ps == pclk_edge_ps || at_ps == pclk_next_ps;
  endfunction

  // Offsets end before the pclk edge after the next one.
  function automatic int off_pclk_edge(input int offset_ps);
    if (now_ps() + offset_ps == pclk_next_ps)
      return offset_ps + 1;
    return offset_ps;
  endfunction

  // A long wait ends in a step shorter than half a pclk period, which only the next edge can meet.
  task automatic wait_off_pclk_edge(input longint until_ps);
    longint ahead_ps;
    ahead_ps = until_ps - now_ps();
    if (ahead_ps > 2000) begin
      #(real'(ahead_ps - 1000) / 1000.0);
      ahead_ps = until_ps - now_ps();
    end
    if (ahead_ps > 0)
      #(real'(off_pclk_edge(int'(ahead_ps))) / 1000.0);
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(real'(off_pclk_edge(random_range(2, clk_period_ps - 2))) / 1000.0);
    rst_n = 1'b0;
    core_reset_time = $realtime;
  endtask

  task automatic core_reset_release();
    realtime asserted;
    asserted = core_reset_time;
    wait_off_pclk_edge(longint'(asserted * 1000.0) + longint'(RESET_CYCLES) * clk_period_ps);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_assert(input bit on_clk);
    if (on_clk) begin
      @(posedge clk);
      #(real'(off_pclk_edge(random_range(2, clk_period_ps - 2))) / 1000.0);
    end else begin
      @(posedge pclk);
      #(real'(off_pclk_edge(random_range(2, 9998))) / 1000.0);
    end
    presetn = 1'b0;
    apb_reset_time = $realtime;
  endtask

  task automatic apb_reset_release();
    realtime asserted;
    asserted = apb_reset_time;
    wait_off_pclk_edge(longint'(asserted * 1000.0) + longint'(APB_RESET_NS * 1000.0));
    presetn = 1'b1;
  endtask

  // EDGE PROBE
  // With +edge_probe, every change of rst_n and presetn and every APB setup drive is timed against
  // the pclk edges on both sides of it. At the end, placements are aimed through off_pclk_edge at
  // pclk edges and at a picosecond either side of them.
  localparam int EDGE_MARGIN_PS   = 1;
  localparam int AIMED_PLACEMENTS = 96;

  bit      edge_probe = 1'b0;
  realtime probe_edge_time = -1.0;          // latest pclk edge
  realtime probe_pending [$];               // placements since then
  string   probe_pending_kind [$];
  int      probe_count [string];
  longint  probe_closest [string];

  function automatic void probe_judge(input string kind, input realtime at, input realtime edge_time);
    longint distance_ps;
    distance_ps = longint'((at - edge_time) * 1000.0);
    if (distance_ps < 0)
      distance_ps = -distance_ps;
    if (!probe_closest.exists(kind) || distance_ps < probe_closest[kind])
      probe_closest[kind] = distance_ps;
    if (distance_ps < EDGE_MARGIN_PS)
      fail($sformatf("edge probe: %s at %0.3f ns, %0d ps from the pclk edge at %0.3f ns", kind, at,
                     distance_ps, edge_time));
  endfunction

  // Some simulators start a process waiting on a signal at time 0, when the signal takes its
  // first value, which places nothing.
  function automatic void probe_note(input string kind);
    realtime at;
    at = $realtime;
    if (!edge_probe || at == 0.0)
      return;
    probe_count[kind] = probe_count.exists(kind) ? probe_count[kind] + 1 : 1;
    if (probe_edge_time >= 0.0)
      probe_judge(kind, at, probe_edge_time);
    probe_pending.push_back(at);
    probe_pending_kind.push_back(kind);
  endfunction

  always @(pclk) begin
    realtime at;
    at = $realtime;
    if (at > 0.0) begin
      foreach (probe_pending[index])
        probe_judge(probe_pending_kind[index], probe_pending[index], at);
      probe_pending.delete();
      probe_pending_kind.delete();
      probe_edge_time = at;
    end
  end

  always @(rst_n)
    probe_note("reset");
  always @(presetn)
    probe_note("reset");
  always @(posedge apb_psel)
    probe_note("APB drive");

  // The probe takes the time on its own, so that a fault of now_ps cannot hide from it.
  task automatic aim_at_pclk_edges();
    realtime at;
    longint  ahead_ps;
    int      aimed;
    aimed = 0;
    while (aimed < AIMED_PLACEMENTS) begin
      @(posedge clk);
      #(real'(random_range(2, clk_period_ps - 2)) / 1000.0);
      at = $realtime;
      ahead_ps = pclk_next_ps - longint'(at * 1000.0);
      if (ahead_ps >= 2 && ahead_ps < 4000) begin
        #(real'(off_pclk_edge(int'(ahead_ps) + aimed % 3 - 1)) / 1000.0);
        probe_note("aimed placement");
        aimed++;
      end
    end
    repeat (2) @(pclk);
  endtask

  function automatic string probe_figure(input string kind);
    if (!probe_count.exists(kind))
      return $sformatf("no %s", kind);
    return $sformatf("%0d %s, closest %0d ps", probe_count[kind], kind, probe_closest[kind]);
  endfunction

  task automatic edge_probe_summary();
    aim_at_pclk_edges();
    $display("NOTE edge probe, clk %0d ps: %s; %s; %s", clk_period_ps, probe_figure("reset"),
             probe_figure("APB drive"), probe_figure("aimed placement"));
    if (!probe_count.exists("reset") || !probe_count.exists("APB drive"))
      fail("edge probe: the run placed no reset or no APB drive");
  endtask

  // Both resets fall just after time 0, so that the synchronizers see an
  // edge even when the design starts from a random state.
  task automatic power_on();
    #0.001;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (4) @(posedge pclk);
        #0.001;
        presetn = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(real'(off_pclk_edge(1)) / 1000.0);
        rst_n = 1'b1;
      end
    join
    wait_cycles(16);
    reset_done = 1'b1;
  endtask

  // Writes SOFT_RESET and follows the pulse through s_axis_tready. With a
  // restart, the stream drops its pair and offers the given pairs from the
  // write's completion on.
  task automatic soft_reset(input bit restart, input int first_pair, input int second_pair);
    logic [31:0] value;
    bit slverr;
    bit aborted;
    longint done_cycle;
    longint start;

    apb_access(1'b1, ADDR_SOFT_RESET, 32'h1, 4'h1, 1'b0, value, slverr, aborted);
    done_cycle = pready_rise_cycle;
    if (aborted || slverr)
      fail("SOFT_RESET write failed");
    if (s_axis_tready)
      fail("s_axis_tready high when the SOFT_RESET write completes");
    soft_cut_armed = 1'b1;
    if (restart) begin
      flush_request = 1'b1;
      send_pair(first_pair, 1'b1);
      if (second_pair >= 0)
        send_pair(second_pair, 1'b1);
    end

    start = cycle;
    while (soft_cut_armed && cycle - start < 5000)
      @(posedge clk);
    if (soft_cut_armed) begin
      fail("s_axis_tready did not rise again after the soft reset");
      return;
    end
    $display("NOTE cycle %0d: s_axis_tready up %0d cycles after apb_pready of the SOFT_RESET write", cycle,
             soft_cut_cycle - done_cycle);
    if (soft_cut_cycle - done_cycle < RESET_CYCLES)
      fail($sformatf("s_axis_tready up %0d cycles after apb_pready of the SOFT_RESET write, within the 128-cycle pulse",
                     soft_cut_cycle - done_cycle));
    if (soft_cut_cycle - done_cycle > 1000)
      fail($sformatf("s_axis_tready up only %0d cycles after the SOFT_RESET write", soft_cut_cycle - done_cycle));

    // exactly one pulse
    repeat (600) begin
      @(posedge clk);
      if (!s_axis_tready) begin
        fail("s_axis_tready fell again after the soft reset");
        break;
      end
    end
  endtask

  // Every beat is a beat 0 with s_axis_tlast, so every accepted beat ends a
  // dropped pair. The queue is topped up a few beats at a time to keep it short.
  task automatic flood_drops(input int count);
    int     serial;
    int     queued;
    longint start;
    beat_t  beat;

    if (serials >= SERIALS) begin
      fail("bench: no serial number left for the one-beat frames");
      return;
    end
    serial = serials;
    serials++;
    serial_pair[serial] = -1;
    serial_case[serial] = "one-beat frames";
    serial_tag[serial] = '0;
    serial_selected[serial] = 1'b0;
    set_size[serial] = 0;

    gap_percent = 0;
    queued = 0;
    start = cycle;
    while (queued < count && cycle - start < count + 20000) begin
      while (queued < count && stage_q.size() + beat_q.size() < 64) begin
        beat.data = {random_word(), random_word(), random_word(), random_word()};
        beat.user = random_word()[16:0];
        beat.last = 1'b1;
        beat.first = 1'b1;
        beat.serial = 8'(serial);
        stage_q.push_back(beat);
        queued++;
      end
      @(posedge clk);
    end
    wait_stream(20000);
    wait_cycles(20);
    $display("NOTE cycle %0d: %0d one-beat frames took %0d cycles", cycle, serial_beats[serial], cycle - start);
    if (serial_beats[serial] != count)
      fail($sformatf("%0d of %0d one-beat frames accepted", serial_beats[serial], count));
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    longint span;
    int     intervals;
    watchdog_limit = 220000;
    load_case("workload");
    write_control(1'b1, case_channel);
    for (int pair = 0; pair < case_pairs; pair++)
      send_pair(pair, 1'b0);
    wait_results(case_pairs * 30000 + 20000);
    end_checks();

    for (int serial = 0; serial < serials; serial++)
      $display("NOTE %s: beat 0 at cycle %0d, first message at cycle %0d", pair_name(serial),
               serial_start[serial], first_message[serial]);
    if (serials < 3 || first_message[1] < 0 || first_message[serials - 1] < 0) begin
      fail("too few pairs to measure the pair time");
      return;
    end
    span = first_message[serials - 1] - first_message[1];
    intervals = serials - 2;
    if (span % intervals == 0)
      $display("FIGURE pair_cycles %0d", span / intervals);
    else
      $display("FIGURE pair_cycles %0.2f", real'(span) / intervals);
    if (span > longint'(PAIR_GOAL_CYCLES) * intervals)
      fail($sformatf("%0.1f cycles a pair, over the goal of %0d", real'(span) / intervals, PAIR_GOAL_CYCLES));
    if (span != longint'(PAIR_SPEC_CYCLES) * intervals)
      $display("NOTE the specification gives %0d cycles a pair", PAIR_SPEC_CYCLES);
  endtask

  // RUN: ROTATION
  task automatic run_rotation();
    int selected;
    logic [31:0] status;
    watchdog_limit = 200000;
    load_case("rotation");
    write_control(1'b1, case_channel);
    selected = -1;
    for (int pair = 0; pair < case_pairs; pair++) begin
      send_pair(pair, 1'b0);
      if (serial_selected[serials - 1] && selected < 0)
        selected = serials - 1;
    end
    if (selected < 0) begin
      fail("case rotation has no selected pair");
      return;
    end

    // the job is pending while its log-polar maps are made
    wait_beats(selected, 512, 60000);
    wait_cycles(45000);
    read_register(ADDR_STATUS, 1'b0, status);
    if (!status[4])
      fail($sformatf("STATUS %08h during the rotation job, bit 4 clear", status));

    wait_results(200000);
    end_checks();

    // Ingest stays closed from the selected pair until its maps' pass 2:
    // passes 1 to 4, 16,384 log-polar reads, passes 5 and 6, maps' passes 1 and 2.
    if (selected + 1 < serials) begin
      $display("NOTE next pair's beat 0 %0d cycles after the selected pair's last beat",
               serial_start[selected + 1] - serial_end[selected]);
      if (serial_start[selected + 1] - serial_end[selected] < 4 * 4096 + 16384 + 2 * 4096 + 2 * 4096)
        fail($sformatf("a pair was accepted %0d cycles after the selected pair, before its maps' pass 2 can end",
                       serial_start[selected + 1] - serial_end[selected]));
    end
  endtask

  // RUN: APB
  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] params;
    logic [2:0]  channel;
    logic [11:0] unmapped [7];
    logic [11:0] read_only [5];
    logic [31:0] read_only_value [5];
    unmapped = '{12'h020, 12'h03C, 12'h100, 12'h404, 12'h80C, 12'hC18, 12'hFFC};
    watchdog_limit = 120000;
    load_case("short");

    // reset values
    check_read(ADDR_ID, ID_VALUE, "ID");
    check_read(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    check_read(ADDR_SOFT_RESET, 32'h0, "SOFT_RESET reads 0");
    check_read(ADDR_STATUS, 32'h0, "STATUS after reset");
    check_read(ADDR_PAIR_COUNT, 32'h0, "PAIR_COUNT after reset");
    check_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after reset");
    check_read(ADDR_EVENTS, 32'h0, "EVENTS after reset");
    read_register(ADDR_PARAMS, 1'b0, params);
    $display("NOTE PARAMS %08h", params);
    if (params[31:4] != 0 || params[3:0] < 3 || params[3:0] > 9)
      fail($sformatf("PARAMS %08h, LANES outside 3 to 9", params));
    if (s_axis_tready)
      fail("s_axis_tready high with CONTROL.ENABLE 0");

    // address bits 1:0 ignored
    check_read(12'h003, ID_VALUE, "ID at 003");
    check_read(12'h006, 32'h0, "CONTROL at 006");
    check_read(12'h01B, params, "PARAMS at 01B");

    // unmapped reads
    foreach (unmapped[index])
      check_unmapped_read(unmapped[index]);

    // CONTROL fields and byte strobes
    check_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hF, 1'b0);
    check_read(ADDR_CONTROL, 32'h0000_0701, "CONTROL after writing all ones");
    if (!s_axis_tready)
      fail("s_axis_tready low after CONTROL.ENABLE was set");
    check_write(ADDR_CONTROL, 32'h0, 4'hF, 1'b0);
    check_read(ADDR_CONTROL, 32'h0, "CONTROL after writing 0");
    if (s_axis_tready)
      fail("s_axis_tready high after CONTROL.ENABLE was cleared");
    check_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'h1, 1'b0);
    check_read(ADDR_CONTROL, 32'h0000_0001, "CONTROL after pstrb 0001");
    check_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'h2, 1'b0);
    check_read(ADDR_CONTROL, 32'h0000_0701, "CONTROL after pstrb 0010");
    check_write(ADDR_CONTROL, 32'h0, 4'h1, 1'b0);
    check_read(ADDR_CONTROL, 32'h0000_0700, "CONTROL after clearing byte 0");
    if (s_axis_tready)
      fail("s_axis_tready high after CONTROL.ENABLE was cleared by byte 0");
    check_write(ADDR_CONTROL, 32'h0, 4'hC, 1'b0);
    check_read(ADDR_CONTROL, 32'h0000_0700, "CONTROL after pstrb 1100");
    check_write(ADDR_CONTROL, 32'h0, 4'h0, 1'b0);
    check_read(ADDR_CONTROL, 32'h0000_0700, "CONTROL after pstrb 0000");
    check_write(ADDR_CONTROL, 32'h0000_0201, 4'h2, 1'b0);
    check_read(ADDR_CONTROL, 32'h0000_0200, "CONTROL after writing channel 2 alone");
    check_write(ADDR_CONTROL, 32'h0000_0501, 4'h3, 1'b0);
    check_read(ADDR_CONTROL, 32'h0000_0501, "CONTROL after writing 501");
    cfg_enable = 1'b1;
    cfg_channel = 3'd5;

    // read-only registers
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_PAIR_COUNT, ADDR_DROP_COUNT, ADDR_PARAMS};
    read_only_value = '{ID_VALUE, 32'h0, 32'h0, 32'h0, params};
    foreach (read_only[index]) begin
      check_write(read_only[index], 32'hFFFF_FFFF, 4'hF, 1'b1);
      check_read(read_only[index], read_only_value[index], "read-only register after a write");
    end

    // unmapped writes change nothing
    foreach (unmapped[index])
      check_write(unmapped[index], 32'h0000_0000, 4'hF, 1'b1);
    check_write(12'h404, 32'h0000_0700, 4'hF, 1'b1);
    check_read(ADDR_CONTROL, 32'h0000_0501, "CONTROL after unmapped writes");

    // SOFT_RESET writes that must not reset: bit 0 without its strobe, or 0
    check_write(ADDR_SOFT_RESET, 32'hFFFF_FFFF, 4'hE, 1'b0);
    check_write(ADDR_SOFT_RESET, 32'hFFFF_FFFE, 4'hF, 1'b0);
    repeat (300) begin
      @(posedge clk);
      if (!s_axis_tready) begin
        fail("s_axis_tready fell after a SOFT_RESET write without bit 0 and its strobe");
        break;
      end
    end
    check_read(ADDR_SOFT_RESET, 32'h0, "SOFT_RESET reads 0");

    // ENABLE gates the stream, CHANNEL goes into every message
    channel = case_channel ^ 3'd5;
    write_control(1'b0, channel);
    send_pair(0, 1'b0);
    wait_cycles(1500);
    if (beats_accepted != 0)
      fail($sformatf("%0d beats accepted with CONTROL.ENABLE 0", beats_accepted));
    write_control(1'b1, channel);
    if (!s_axis_tready)
      fail("s_axis_tready low when the CONTROL write that set ENABLE completes");
    // Cleared in mid-pair, ENABLE may stop the stream at once or at the end
    // of the pair, but no new pair may start.
    wait_beats(0, 200, 2000);
    write_control(1'b0, channel);
    send_pair(1, 1'b0);
    wait_cycles(800);
    if (s_axis_tready)
      fail("s_axis_tready high 800 cycles after CONTROL.ENABLE was cleared");
    if (serial_beats[1] != 0)
      fail("a pair started after CONTROL.ENABLE was cleared");
    $display("NOTE %0d beats of the pair in progress accepted after ENABLE was cleared", serial_beats[0] - 200);
    write_control(1'b1, channel);

    // status while the first pair runs its passes and the second waits
    wait_beats(1, 512, 3000);
    wait_cycles(3000);
    read_register(ADDR_STATUS, 1'b0, value);
    $display("NOTE STATUS %08h during the first pair's passes", value);
    if (value !== 32'h0000_0007)
      fail($sformatf("STATUS %08h during the first pair's passes, expected both slots full and the FFT running", value));

    // The ring is free, so the queue never holds 8 messages.
    wait_results(case_pairs * 30000 + 10000);
    check_read(ADDR_EVENTS, (pairs_dropped != 0) ? DROPPED : 32'h0, "EVENTS after the pairs on a free ring");
    end_checks();
  endtask

  // RUN: CORE RESET
  task automatic core_round(input int round, input int transfer_cycles);
    int          kind;
    int          offset;
    bit          restart;
    int          whole_before;
    int          whole_at_reset;
    longint      accepted_at_reset;
    logic [31:0] value;
    logic [31:0] control_after;
    bit          before_reset;

    kind = round % 3;
    offset = (round * (transfer_cycles + 4)) / 7;
    restart = round[0];
    if (stage_q.size() == 0 && beat_q.size() < 600)
      send_pair(round % case_pairs, 1'b1);
    wait_cycles(random_range(20, 900));

    // a transfer between clocks, cut by rst_n after offset cycles
    whole_before = pairs_whole;
    case (kind)
      0: apb_background(1'b0, ADDR_CONTROL, '0, 1'b0);
      1: apb_background(1'b1, ADDR_CONTROL, control_value(1'b1, cfg_channel), 1'b0);
      default: apb_background(1'b0, ADDR_PAIR_COUNT, '0, 1'b0);
    endcase
    repeat (offset) @(posedge clk);
    core_reset_assert();
    accepted_at_reset = beats_accepted;
    whole_at_reset = pairs_whole;
    before_reset = !background_busy;
    $display("NOTE cycle %0d: rst_n low, %0d cycles into a transfer (%0s), round %0d",
             cycle, cycle - apb_setup_cycle, outcome(before_reset), round);
    repeat (RESET_CYCLES - 8) @(posedge clk);
    if (restart) begin
      flush_request = 1'b1;
      send_pair((round + 1) % case_pairs, 1'b1);
    end
    core_reset_release();

    // an access in the first cycle after the reset
    if (before_reset) begin
      read_register(ADDR_CONTROL, 1'b1, value);
      if (value !== 32'h0)
        fail($sformatf("CONTROL %08h in the first access after rst_n", value));
    end
    wait_background();

    // outcome of the interrupted transfer
    control_after = 32'h0;
    if (background_aborted || background_slverr)
      fail("transfer across rst_n failed");
    case (kind)
      0: if (background_data !== (before_reset ? control_value(cfg_enable, cfg_channel) : 32'h0))
           fail($sformatf("CONTROL read across rst_n gave %08h (%0s before the reset)", background_data,
                          outcome(before_reset)));
      1: if (!before_reset) begin
           control_after = control_value(1'b1, cfg_channel);
           if (!background_ready)
             fail("s_axis_tready low when a CONTROL write performed after rst_n completes");
         end
      default: if (before_reset ? (background_data < whole_before || background_data > whole_at_reset)
                                : background_data !== 32'h0)
           fail($sformatf("PAIR_COUNT read across rst_n gave %08h", background_data));
    endcase

    // registers agree with behaviour
    check_read(ADDR_CONTROL, control_after, "CONTROL after rst_n");
    if (control_after == 0) begin
      check_read(ADDR_STATUS, 32'h0, "STATUS after rst_n");
      check_read(ADDR_PAIR_COUNT, 32'h0, "PAIR_COUNT after rst_n");
      check_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after rst_n");
      if (beats_accepted != accepted_at_reset)
        fail($sformatf("%0d beats accepted after rst_n with CONTROL.ENABLE 0", beats_accepted - accepted_at_reset));
      write_control(1'b1, cfg_channel);
      if (!s_axis_tready)
        fail("s_axis_tready low when CONTROL.ENABLE is set after rst_n");
    end else begin
      cfg_enable = 1'b1;
    end
  endtask

  task automatic run_reset_core();
    int transfer_cycles;
    int transfer_pclk;
    int count;
    longint start;
    logic [31:0] value;
    watchdog_limit = 160000;
    load_case("workload");
    write_control(1'b1, case_channel);
    ring_mode = 1;
    ring_percent = 20;
    measure_transfer(transfer_cycles, transfer_pclk);
    for (int round = 0; round < 8; round++)
      core_round(round, transfer_cycles);

    // a reset while a pair's messages leave and the next pair runs its passes
    count = messages_seen;
    start = cycle;
    while (messages_seen == count && cycle - start < 40000)
      @(posedge clk);
    if (messages_seen == count)
      fail("no message within 40,000 cycles of the last rounds");
    wait_cycles(random_range(0, 400));
    core_reset_assert();
    $display("NOTE cycle %0d: rst_n low while messages leave", cycle);
    core_reset_release();
    read_register(ADDR_CONTROL, 1'b1, value);
    if (value !== 32'h0)
      fail($sformatf("CONTROL %08h in the first access after rst_n", value));
    wait_cycles(200);
    check_read(ADDR_STATUS, 32'h0, "STATUS after rst_n");
    write_control(1'b1, cfg_channel);

    // later pairs, after what remains of the stream
    send_pair(4, 1'b1);
    wait_results(80000);
    if (first_message[serials - 1] < 0)
      fail("the pair after the last reset gave no message");
    end_checks();
  endtask

  // RUN: APB RESET
  task automatic run_reset_apb();
    int transfer_cycles;
    int transfer_pclk;
    int kind;
    int offset;
    bit before_reset;
    logic [31:0] value;
    logic [31:0] control;
    logic [31:0] whole_before;
    bit slverr;
    bit aborted;
    watchdog_limit = 120000;
    load_case("short");
    write_control(1'b1, case_channel);
    control = control_value(1'b1, case_channel);
    ring_mode = 1;
    ring_percent = 30;
    measure_transfer(transfer_cycles, transfer_pclk);
    for (int pair = 0; pair < case_pairs; pair++)
      send_pair(pair, 1'b0);

    for (int round = 0; round < 14; round++) begin
      wait_cycles(random_range(300, 3000));
      kind = round % 4;
      whole_before = 32'(pairs_whole);
      case (kind)
        0: apb_background(1'b0, ADDR_ID, '0, 1'b0);
        1: apb_background(1'b0, ADDR_CONTROL, '0, 1'b0);
        2: apb_background(1'b1, ADDR_CONTROL, control, 1'b0);
        default: apb_background(1'b0, ADDR_PAIR_COUNT, '0, 1'b0);
      endcase
      offset = round % (transfer_pclk + 2);
      repeat (offset) @(posedge pclk);
      apb_reset_assert(round % 3 == 0);
      before_reset = !background_busy;
      apb_reset_release();

      // first cycle after the reset
      case (round % 3)
        0: begin
          apb_access(1'b0, ADDR_ID, '0, 4'h0, 1'b1, value, slverr, aborted);
          if (aborted || slverr || value !== ID_VALUE)
            fail($sformatf("ID read right after presetn: %08h error %0d", value, slverr));
        end
        1: begin
          apb_access(1'b0, ADDR_CONTROL, '0, 4'h0, 1'b1, value, slverr, aborted);
          if (aborted || slverr || value !== control)
            fail($sformatf("CONTROL read right after presetn: %08h error %0d", value, slverr));
        end
        default: begin
          apb_access(1'b1, ADDR_CONTROL, control, 4'hF, 1'b1, value, slverr, aborted);
          if (aborted || slverr)
            fail("CONTROL write right after presetn failed");
        end
      endcase

      // the transfer that presetn cut
      wait_background();
      if (before_reset) begin
        if (background_aborted || background_slverr)
          fail("transfer completed before presetn reported a failure");
        else if (kind == 0 && background_data !== ID_VALUE)
          fail($sformatf("ID read %08h", background_data));
        else if (kind == 1 && background_data !== control)
          fail($sformatf("CONTROL read %08h", background_data));
        else if (kind == 3 && (background_data < whole_before || background_data > pairs_whole))
          fail($sformatf("PAIR_COUNT read %08h", background_data));
      end else if (!background_aborted) begin
        fail("the APB master saw no presetn");
      end
      $display("NOTE cycle %0d: presetn at pclk %0d of a transfer (%0s)", cycle, offset, outcome(before_reset));
      check_read(ADDR_CONTROL, control, "CONTROL after presetn");
    end

    wait_results(80000);
    end_checks();
  endtask

  // RUN: ALL RESETS
  task automatic all_round(input int offset, input int traffic_cycles);
    int          kind;
    bit          early;
    bit          restart;
    bit          before_reset;
    logic [31:0] value;
    longint      accepted_at_reset;
    kind = random_range(0, 2);
    early = random_range(0, 1);
    restart = random_range(0, 1);
    if (stage_q.size() == 0 && beat_q.size() < 600)
      send_pair(random_range(0, case_pairs - 1), 1'b1);
    wait_cycles(traffic_cycles);
    case (kind)
      0: apb_background(1'b0, ADDR_CONTROL, '0, 1'b0);
      1: apb_background(1'b1, ADDR_CONTROL, control_value(1'b1, cfg_channel), 1'b0);
      default: apb_background(1'b0, ADDR_STATUS, '0, 1'b0);
    endcase
    repeat (offset) @(posedge clk);

    // both resets at their minimum length
    core_reset_assert();
    presetn = 1'b0;
    apb_reset_time = core_reset_time;
    accepted_at_reset = beats_accepted;
    before_reset = !background_busy;
    if (before_reset && kind == 0 && background_data !== control_value(cfg_enable, cfg_channel))
      fail($sformatf("CONTROL read %08h", background_data));
    apb_reset_release();
    wait_background();
    if (!before_reset && !background_aborted)
      fail("the APB master saw no presetn");
    if (early)
      apb_background(1'b0, ADDR_CONTROL, '0, 1'b1);
    if (restart) begin
      wait_cycles(RESET_CYCLES - 60);
      flush_request = 1'b1;
      send_pair(random_range(0, case_pairs - 1), 1'b1);
    end
    core_reset_release();
    if (!early) begin
      read_register(ADDR_CONTROL, 1'b1, value);
      if (value !== 32'h0)
        fail($sformatf("CONTROL %08h in the first access after both resets", value));
    end else begin
      wait_background();
      if (background_aborted || background_slverr || background_data !== 32'h0)
        fail($sformatf("CONTROL read begun after presetn and before rst_n ended: %08h error %0d aborted %0d",
                       background_data, background_slverr, background_aborted));
    end

    check_read(ADDR_STATUS, 32'h0, "STATUS after both resets");
    if (offset % 4 == 0) begin
      check_read(ADDR_PAIR_COUNT, 32'h0, "PAIR_COUNT after both resets");
      check_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after both resets");
    end
    if (beats_accepted != accepted_at_reset)
      fail($sformatf("%0d beats accepted after both resets with CONTROL.ENABLE 0", beats_accepted - accepted_at_reset));
    write_control(1'b1, cfg_channel);
  endtask

  task automatic run_reset_all();
    int transfer_cycles;
    int transfer_pclk;
    watchdog_limit = 160000;
    load_case("short");
    write_control(1'b1, case_channel);
    measure_transfer(transfer_cycles, transfer_pclk);

    // every clk cycle of a transfer, with traffic
    for (int offset = 0; offset <= transfer_cycles + 1; offset++)
      all_round(offset, random_range(0, 300));

    // deep in a pair's passes and its verification
    for (int round = 0; round < 2; round++)
      all_round(random_range(0, transfer_cycles), random_range(3000, 26000));

    // then a full pair
    send_pair(0, 1'b1);
    wait_results(80000);
    if (first_message[serials - 1] < 0)
      fail("the pair after the last reset gave no message");
    end_checks();
  endtask

  // RUN: SOFT RESET
  task automatic run_soft_reset();
    int serial;
    logic [31:0] value;
    longint start;
    longint first_ready;
    watchdog_limit = 130000;
    load_case("workload");
    write_control(1'b1, case_channel);
    ring_mode = 1;
    ring_percent = 25;

    // idle
    soft_reset(1'b0, 0, -1);
    check_read(ADDR_STATUS, 32'h0, "STATUS after an idle soft reset");

    // two writes, two pulses
    check_write(ADDR_SOFT_RESET, 32'h1, 4'h1, 1'b0);
    first_ready = pready_rise_cycle;
    check_write(ADDR_SOFT_RESET, 32'h1, 4'h1, 1'b0);
    start = cycle;
    while (!s_axis_tready && cycle - start < 5000)
      @(posedge clk);
    $display("NOTE cycle %0d: s_axis_tready up %0d cycles after the first of two SOFT_RESET writes, %0d after the second",
             cycle, cycle - first_ready, cycle - pready_rise_cycle);
    if (cycle - first_ready < 2 * RESET_CYCLES || cycle - pready_rise_cycle < RESET_CYCLES)
      fail("two SOFT_RESET writes did not give two pulses");
    wait_cycles(20);
    if (!s_axis_tready)
      fail("s_axis_tready fell again after two soft resets");
    check_read(ADDR_STATUS, 32'h0, "STATUS after two soft resets");
    check_read(ADDR_CONTROL, control_value(cfg_enable, cfg_channel), "CONTROL after a soft reset");

    // in mid-pair, a fresh pair offered from the write's completion
    send_pair(0, 1'b1);
    serial = serials;
    send_pair(1, 1'b1);
    wait_beats(serial, random_range(50, 450), 5000);
    soft_reset(1'b1, 2, 3);
    check_read(ADDR_CONTROL, control_value(cfg_enable, cfg_channel), "CONTROL after a soft reset");
    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after a soft reset");

    // with a full ring and four results in the queue
    serial = serials - 2;
    wait_beats(serial, 512, 5000);
    wait_cycles(20000);
    ring_mode = 2;
    start = cycle;
    value = 0;
    while (value[8:5] != 4 && cycle - start < 20000) begin
      read_register(ADDR_STATUS, 1'b0, value);
      wait_cycles(200);
    end
    $display("NOTE cycle %0d: STATUS %08h with the ring full", cycle, value);
    if (value[8:5] != 4)
      fail($sformatf("STATUS %08h: the queue did not reach 4 messages with the ring full", value));
    soft_reset(1'b0, 0, -1);
    check_read(ADDR_STATUS, 32'h0, "STATUS after a soft reset with results queued");
    ring_mode = 1;
    wait_cycles(3000);

    // then a pair gives its results
    send_pair(4, 1'b1);
    wait_results(40000);
    end_checks();
  endtask

  // RUN: STREAM
  task automatic run_stream();
    int choice;
    int dropped;
    watchdog_limit = 200000 + FLOOD_FRAMES;
    load_case("framing");
    write_control(1'b1, case_channel);
    ring_mode = 1;
    ring_percent = 50;

    // one-beat frames past bit 17 of DROP_COUNT, then the case
    flood_drops(FLOOD_FRAMES);
    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after the one-beat frames");
    check_read(ADDR_PAIR_COUNT, 32'(pairs_whole), "PAIR_COUNT after the one-beat frames");
    check_read(ADDR_STATUS, 32'h0, "STATUS after the one-beat frames");

    random_user = 1'b1;
    dropped = pairs_dropped;
    for (int pair = 0; pair < case_pairs; pair++) begin
      choice = random_range(0, 9);
      if (choice >= 8) begin
        wait_results(60000);
        wait_cycles(random_range(0, 500));
      end else if (choice >= 3) begin
        wait_cycles(random_range(0, 2000));
      end
      case (random_range(0, 2))
        0: gap_percent = 0;
        1: gap_percent = 15;
        default: gap_percent = 45;
      endcase
      send_pair(pair, 1'b1);
      if (set_size[serials - 1] == 0) begin
        wait_stream(60000);
        wait_cycles(20);
        dropped++;
        if (pairs_dropped != dropped)
          fail($sformatf("bench: %0d pairs dropped by the framing rule, the case drops %0d", pairs_dropped, dropped));
        check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after a dropped pair");
      end
    end
    wait_stream(20000);
    wait_cycles(20);
    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT once the stream has ended");
    wait_results(90000);
    end_checks();
    $display("NOTE %0d pairs whole, %0d dropped", pairs_whole, pairs_dropped);
    if (pairs_dropped <= FLOOD_FRAMES)
      fail("case framing dropped no pair");
  endtask

  // RUN: RING
  task automatic run_ring();
    logic [31:0] status;
    longint start;
    longint held;
    watchdog_limit = 260000;
    ring_mode = 2;
    start = cycle;

    // two pairs fill the queue, so the verifier holds the pair before the selected one
    load_case("rotation");
    write_control(1'b1, case_channel);
    load_case("workload");
    send_pair(0, 1'b1);
    send_pair(1, 1'b1);
    load_case("rotation");
    for (int pair = 0; pair < case_pairs; pair++)
      send_pair(pair, 1'b1);

    // QUEUE_FULL clear until the queue has held 8 messages, then set
    check_read(ADDR_EVENTS, 32'h0, "EVENTS before the queue fills");
    watch_queue_fill(150000, status);

    held = -1;
    while (held < 0 && cycle - start < 150000) begin
      wait_cycles(500);
      read_register(ADDR_STATUS, 1'b0, status);
      if (status[8:5] == 8 && status[4:3] == 2'b11 && status[1:0] == 2'b11)
        held = cycle;
    end
    if (held < 0) begin
      fail($sformatf("STATUS %08h: never eight queued messages with the verifier held, the job pending and both slots full", status));
    end else begin
      $display("NOTE cycle %0d: STATUS %08h, queue full and verifier held", held, status);

      // a clearing write while the full ring holds the queue at 8
      check_write(ADDR_EVENTS, QUEUE_FULL, 4'h2, 1'b0);
      check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after a clearing write with the queue full");
      wait_cycles(20000);
      read_register(ADDR_STATUS, 1'b0, status);
      if (status[8:5] != 8 || status[4:3] != 2'b11 || status[1:0] != 2'b11)
        fail($sformatf("STATUS %08h after 20,000 more cycles of a full ring", status));
    end
    if (cycle - start < 2 * PAIR_SPEC_CYCLES)
      fail("bench: the ring was full for less than two pair times");
    $display("NOTE cycle %0d: ring freed after %0d full cycles, %0d slots forwarded", cycle, cycle - start, slots_forwarded);
    if (messages_seen != 0)
      fail($sformatf("%0d messages left on a full ring", messages_seen));

    ring_mode = 1;
    ring_percent = 40;
    wait_results(150000);
    end_checks();

    // QUEUE_FULL outlasts the full queue, and rst_n clears it, also under a held read
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS once the queue has emptied");
    apb_background(1'b0, ADDR_EVENTS, '0, 1'b0);
    core_reset_assert();
    core_reset_release();
    wait_background();
    if (background_aborted || background_slverr || background_data !== 32'h0)
      fail($sformatf("EVENTS read held across rst_n with QUEUE_FULL set: %08h error %0d aborted %0d",
                     background_data, background_slverr, background_aborted));
    check_read(ADDR_EVENTS, 32'h0, "EVENTS after rst_n");
  endtask

  // RUN: EDGES
  task automatic run_edges();
    watchdog_limit = 360000;
    load_case("edges");
    write_control(1'b1, case_channel);
    for (int pair = 0; pair < case_pairs; pair++)
      send_pair(pair, 1'b0);
    wait_results(case_pairs * 30000 + 60000);
    end_checks();
  endtask

  // RUN: IDLE
  task automatic run_idle();
    watchdog_limit = 120000;
    load_case("short");
    write_control(1'b1, case_channel);
    send_pair(0, 1'b0);
    wait_results(40000);
    check_read(ADDR_STATUS, 32'h0, "STATUS after the last pair");

    // a long idle stream
    repeat (20000) begin
      @(posedge clk);
      if (!s_axis_tready) begin
        fail("s_axis_tready low while idle with CONTROL.ENABLE set");
        break;
      end
    end
    check_gates_closed("a long idle stream");

    send_pair(1, 1'b0);
    wait_results(40000);
    end_checks();
  endtask

  // DROPPED FRAMES
  // Queues a frame of random beats, with s_axis_tlast on the last beat when
  // closed. Any closed length but 512 is dropped, early or through a discard.
  task automatic send_frame(input int serial, input int beats, input bit closed);
    beat_t beat;
    for (int index = 0; index < beats; index++) begin
      beat.data = {random_word(), random_word(), random_word(), random_word()};
      beat.user = random_word()[16:0];
      beat.last = closed && index == beats - 1;
      beat.first = (index == 0);
      beat.serial = 8'(serial);
      stage_q.push_back(beat);
    end
  endtask

  // Queues a one-beat frame at the falling clk edge before the edge that
  // drives it, so that the clk edge numbered accept_cycle accepts it.
  task automatic drop_at(input int serial, input longint accept_cycle);
    while (cycle < accept_cycle - 1)
      @(negedge clk);
    send_frame(serial, 1, 1'b1);
  endtask

  task automatic drop_frame(input int serial, input int beats);
    int dropped;
    dropped = pairs_dropped;
    send_frame(serial, beats, 1'b1);
    wait_stream(5000);
    wait_cycles(20);
    if (pairs_dropped != dropped + 1)
      fail($sformatf("bench: a frame of %0d beats gave %0d drops", beats, pairs_dropped - dropped));
  endtask

  // STEADY PCLK EDGES
  // The slave first samples a transfer's access phase (psel and penable high) at its second pclk
  // edge, and performs the access a fixed number of clk edges after the first clk edge that
  // follows. That edge is set by where clk falls at the first and the second pclk edge. A timed
  // access begins at a pclk edge at which no clk edge comes within STEADY_MARGIN_PS of any pclk
  // edge that the transfer spans, so that the whole transfer, its acknowledge included, runs at
  // one known phase. Those pclk edges lie whole pclk periods ahead, so their distances to clk
  // follow from the present one and the two periods.
  // Margin: RTL and netlists are simulated with no cell delay. A clk edge in the time step of a
  // pclk edge races between the two clock trees of a netlist, and one 1 ps after it races with the
  // bench's own sample of the cycle count, so every clk edge is kept 2 ps clear of both.
  localparam int PCLK_PERIOD_PS   = 10000;
  localparam int ACCESS_PCLK_EDGE = 2;
  localparam int STEADY_MARGIN_PS = 2;
  localparam int STEADY_SLIP_WAIT = 16;   // pclk cycles without a steady edge before pclk slips
  localparam int STEADY_WAIT_MAX  = 64;

  int pclk_slip_ps = 0;                   // added once to a low phase of pclk, then cleared
  int steady_accesses = 0;
  int steady_longest_wait = 0;
  int steady_slips = 0;

  // Time since the last rising clk edge, ahead_ps from now, 0 to clk_period_ps - 1.
  function automatic int clk_since_ps(input longint ahead_ps);
    realtime at_ns;
    longint  since_ps;
    // The simulator drops the fraction of $realtime in a product, so it is copied first. The
    // cast to an integer rounds to the nearest picosecond.
    at_ns = $realtime;
    since_ps = longint'(at_ns * 1000.0) + ahead_ps - longint'(clk_period_ps - clk_period_ps / 2);
    since_ps = since_ps % longint'(clk_period_ps);
    if (since_ps < 0)
      since_ps += longint'(clk_period_ps);
    return int'(since_ps);
  endfunction

  // Called at a pclk edge: no clk edge within the margin of it or of the next span pclk edges.
  function automatic bit steady_pclk_edge(input int span);
    int since;
    for (int step = 0; step <= span; step++) begin
      since = clk_since_ps(longint'(step) * PCLK_PERIOD_PS);
      if (since < STEADY_MARGIN_PS || since > clk_period_ps - STEADY_MARGIN_PS)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Called at a steady pclk edge: how many clk edges more than at a start just after a clk edge
  // come before the pclk edge that samples the access phase (0 or 1). A timed drop moves with
  // them, so that its offset keeps one meaning at every phase.
  function automatic int access_edge_shift();
    longint access_ps;
    access_ps = longint'(ACCESS_PCLK_EDGE) * PCLK_PERIOD_PS;
    return int'((access_ps + longint'(clk_since_ps(0))) / longint'(clk_period_ps)
                - access_ps / longint'(clk_period_ps));
  endfunction

  // Where the phase of pclk to clk repeats within a few pclk cycles (at an exact ratio of the
  // periods it never moves), every edge can stay within the margin. Then one low phase of pclk
  // is made longer by twice the margin and a picosecond, which moves the phase off it for good.
  task automatic wait_steady_pclk(input int span);
    for (int waited = 0; waited < STEADY_WAIT_MAX; waited++) begin
      @(posedge pclk);
      if (steady_pclk_edge(span)) begin
        steady_accesses++;
        if (waited > steady_longest_wait)
          steady_longest_wait = waited;
        return;
      end
      if (waited + 1 == STEADY_SLIP_WAIT) begin
        pclk_slip_ps = 2 * STEADY_MARGIN_PS + 1;
        steady_slips++;
        $display("NOTE cycle %0d: no steady pclk edge in %0d pclk cycles, pclk slips by %0d ps", cycle,
                 STEADY_SLIP_WAIT, pclk_slip_ps);
      end
    end
    fail($sformatf("bench: no steady pclk edge in %0d pclk cycles", STEADY_WAIT_MAX));
  endtask

  // An access begun at a steady pclk edge, with a one-beat frame accepted
  // offset clk edges after the first clk edge of the transfer, counted as if
  // the transfer began just after a clk edge. The span is the transfer's
  // length in pclk cycles and one more, for an acknowledge that a crossing
  // delays.
  task automatic access_with_drop(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [3:0] strobe, input int serial, input int offset,
                                  input int span, output logic [31:0] read_data);
    longint accept_cycle;
    int shift;
    bit slverr;
    bit aborted;
    // The previous acknowledge must be seen low first, or the request would wait for it.
    repeat (6) @(posedge pclk);
    wait_steady_pclk(span);
    shift = access_edge_shift();
    #0.001;                                 // between edges, as apb_access expects with now set
    accept_cycle = cycle + offset + shift;
    fork
      drop_at(serial, accept_cycle);
    join_none
    apb_access(write, address, data, strobe, 1'b1, read_data, slverr, aborted);
    if (aborted || slverr)
      fail($sformatf("access to %03h (write %0d) with a drop at offset %0d failed", address, write, offset));
    while (cycle < accept_cycle + 20)
      @(posedge clk);
    if (serial_end[serial] != accept_cycle)
      fail($sformatf("bench: the frame meant for clk edge %0d was accepted at %0d", accept_cycle, serial_end[serial]));
  endtask

  // An access begun at a steady pclk edge, with one empty slot on ring_in at the clk edge offset
  // edges after the first clk edge of the transfer, counted as for a timed drop. Every other slot
  // is taken, so the empty one carries exactly the oldest queued message away.
  task automatic access_with_release(input bit write, input logic [11:0] address, input logic [31:0] data,
                                     input logic [3:0] strobe, input int offset, input int span,
                                     output logic [31:0] read_data);
    int shift;
    int seen;
    bit slverr;
    bit aborted;
    if (ring_mode != 2)
      fail("bench: a slot is released on a ring that is not full");
    repeat (6) @(posedge pclk);
    wait_steady_pclk(span);
    shift = access_edge_shift();
    #0.001;
    ring_release_cycle = cycle + offset + shift;
    seen = messages_seen;
    apb_access(write, address, data, strobe, 1'b1, read_data, slverr, aborted);
    if (aborted || slverr)
      fail($sformatf("access to %03h (write %0d) with a slot released at offset %0d failed", address, write, offset));
    while (cycle < ring_release_cycle + 20)
      @(posedge clk);
    if (messages_seen != seen + 1)
      fail($sformatf("bench: the slot released at clk edge %0d carried %0d messages", ring_release_cycle,
                     messages_seen - seen));
  endtask

  // A timed STATUS read tells whether the slot released at offset took its message out of the
  // queue before the cycle that performs the read (1) or not (0).
  function automatic int queue_left(input int offset, input logic [31:0] status, input int queued);
    if (status[8:5] == 4'(queued - 1))
      return 1;
    if (status[8:5] != 4'(queued))
      fail($sformatf("offset %0d: STATUS %08h with %0d messages queued before a released slot", offset, status,
                     queued));
    return 0;
  endfunction

  task automatic wait_queue_count(input int count, input int limit);
    longint      start;
    logic [31:0] status;
    start = cycle;
    status = '0;
    while (status[8:5] != 4'(count) && cycle - start < limit)
      read_register(ADDR_STATUS, 1'b0, status);
    if (status[8:5] != 4'(count))
      fail($sformatf("STATUS %08h: the queue did not reach %0d messages on a full ring", status, count));
  endtask

  // CLEARING WRITES AROUND A FULL QUEUE
  // Called with the ring full and 8 messages queued, none other due. Timed STATUS reads find the
  // offset at which a released slot first leaves the queue in the cycle that performs the access,
  // and each pair sent then fills the queue again for a timed clearing write.
  //
  // A read in the cycle in which QUEUE_FULL sets is left to the register unit bench. When a waiting
  // message refills the queue after a released slot, the flag is clear before that cycle only if
  // the clearing write lands in the single cycle at 7, and no read can follow in the next cycle,
  // since an APB read takes six pclk cycles (about 60 to 71 clk cycles). When the verifier pushes
  // the eighth message, the cycle is not given by the specification and would have to be found by
  // timed sweeps over repeated pairs.
  task automatic sweep_queue_full(input int drops);
    int          transfer_cycles;
    int          transfer_pclk;
    int          low;
    int          high;
    int          offset;
    int          queued;
    int          last_left;                // highest offset whose slot left before the access
    int          first_kept;               // lowest offset whose slot left after it
    int          lanes;
    int          cleared_below = 0;
    int          kept_full = 0;
    int          set_after_refill = 0;
    longint      full_since;
    logic [31:0] count;
    logic [31:0] value;
    logic [31:0] status;

    read_register(ADDR_PARAMS, 1'b0, value);
    lanes = int'(value[3:0]);
    if (lanes < 3 || lanes > 9) begin
      fail($sformatf("PARAMS %08h, LANES outside 3 to 9", value));
      return;
    end
    send_pair(0, 1'b1);
    if (set_size[serials - 1] != 4 || serial_selected[serials - 1])
      fail($sformatf("bench: %s does not give four translation messages", pair_name(serials - 1)));
    wait_stream(3000);

    // offset of the cycle that performs a timed access, from the drops
    measure_transfer(transfer_cycles, transfer_pclk);
    low = 0;
    high = transfer_cycles + 4;
    while (high - low > 1) begin
      offset = (low + high) / 2;
      count = 32'(pairs_dropped);
      access_with_drop(1'b0, ADDR_DROP_COUNT, '0, 4'h0, drops, offset, transfer_pclk + 1, value);
      if (value === count + 1)
        low = offset;
      else if (value === count)
        high = offset;
      else
        fail($sformatf("offset %0d: DROP_COUNT read %08h with %0d drops before the read's drop", offset, value, count));
    end
    check_write(ADDR_EVENTS, DROPPED, 4'h1, 1'b0);
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after clearing DROPPED with the queue full");

    // four released slots, from 8 down to 4 queued messages
    last_left = -1;
    first_kept = -1;
    offset = high;
    for (queued = 8; queued > 4; queued--) begin
      access_with_release(1'b0, ADDR_STATUS, '0, 4'h0, offset, transfer_pclk + 1, status);
      if (queue_left(offset, status, queued) == 1) begin
        if (first_kept >= 0 && offset >= first_kept)
          fail($sformatf("offset %0d: the slot left the queue before the access, but not at offset %0d", offset,
                         first_kept));
        if (offset > last_left)
          last_left = offset;
      end else begin
        if (offset <= last_left)
          fail($sformatf("offset %0d: the slot left the queue after the access, but before it at offset %0d",
                         offset, last_left));
        if (first_kept < 0 || offset < first_kept)
          first_kept = offset;
      end
      if (first_kept < 0)
        offset = last_left + 1;
      else if (last_left < 0)
        offset = first_kept - 1;
      else if (first_kept - last_left > 1)
        offset = (first_kept + last_left) / 2;
      else
        offset = (queued % 2 == 0) ? first_kept + 1 : last_left - 1;
    end
    if (last_left < 0 || first_kept != last_left + 1) begin
      fail($sformatf("bench: no offset found at which a released slot first leaves the queue full (%0d, %0d)",
                     last_left, first_kept));
      return;
    end
    $display("NOTE a slot released at offset %0d or later leaves the queue in or after the cycle that performs the access (a drop from offset %0d)",
             first_kept, high);

    // first pair: a clearing write in the first cycle below 8 clears the flag
    send_pair(1, 1'b1);
    if (set_size[serials - 1] != 4 || serial_selected[serials - 1])
      fail($sformatf("bench: %s does not give four translation messages", pair_name(serials - 1)));
    wait_queue_count(8, 40000);
    full_since = cycle;
    access_with_release(1'b1, ADDR_EVENTS, QUEUE_FULL, 4'h2, last_left, transfer_pclk + 1, value);
    read_register(ADDR_EVENTS, 1'b0, value);
    if (value !== 32'h0)
      fail($sformatf("offset %0d: EVENTS %08h after a clearing write in the first cycle with 7 queued", last_left,
                     value));
    access_with_release(1'b0, ADDR_STATUS, '0, 4'h0, last_left, transfer_pclk + 1, status);
    if (queue_left(last_left, status, 7) == 1)
      cleared_below++;
    else
      fail($sformatf("offset %0d: the slot left the queue after the access this time", last_left));
    if (cycle - full_since > 4096)
      fail("bench: the clearing write with the queue full took longer than a pass, so a message may have come");

    // Second pair: two of its messages fill the queue and two wait. The waiting message refills
    // the queue in the cycle after the write's cycle at 7 and the queue stays full, so the flag
    // reads 1 whatever the write did. This case checks only that the flag sets again after the
    // refill, and cannot show that the write cleared it.
    wait_queue_count(8, 40000);
    wait_cycles(640 * ((20 + lanes - 1) / lanes) + 64);    // a tile's verification at most
    access_with_release(1'b1, ADDR_EVENTS, QUEUE_FULL, 4'h2, last_left, transfer_pclk + 1, value);
    read_register(ADDR_EVENTS, 1'b0, value);
    if (value !== QUEUE_FULL)
      fail($sformatf("offset %0d: EVENTS %08h, QUEUE_FULL not set again after the queue refilled behind a clearing write",
                     last_left, value));
    read_register(ADDR_STATUS, 1'b0, status);
    if (status[8:5] != 4'd8)
      fail($sformatf("bench: STATUS %08h, no message waited for the released slot", status));
    access_with_release(1'b0, ADDR_STATUS, '0, 4'h0, last_left, transfer_pclk + 1, status);
    if (status[8:5] != 4'd7)
      fail($sformatf("offset %0d: STATUS %08h in the cycle between a released slot and the waiting message", last_left,
                     status));
    else if (value === QUEUE_FULL)
      set_after_refill++;
    read_register(ADDR_STATUS, 1'b0, status);
    if (status[8:5] != 4'd8)
      fail($sformatf("bench: STATUS %08h, no message waited for the released slot", status));

    // its last message in, a write in the last cycle at 8 keeps the flag
    access_with_release(1'b1, ADDR_EVENTS, QUEUE_FULL, 4'h2, first_kept, transfer_pclk + 1, value);
    read_register(ADDR_EVENTS, 1'b0, value);
    if (value !== QUEUE_FULL)
      fail($sformatf("offset %0d: EVENTS %08h after a clearing write in the last cycle with 8 queued", first_kept,
                     value));
    access_with_release(1'b0, ADDR_STATUS, '0, 4'h0, first_kept, transfer_pclk + 1, status);
    if (queue_left(first_kept, status, 7) == 0)
      kept_full++;
    else
      fail($sformatf("offset %0d: the slot left the queue before the access this time", first_kept));

    $display("NOTE clearing writes timed against a released slot: %0d in the first cycle below 8 (cleared), %0d in the last cycle at 8 (kept)",
             cleared_below, kept_full);
    $display("NOTE writes in the one cycle below 8 followed by a refill that set QUEUE_FULL again: %0d (they do not show whether the write cleared it)",
             set_after_refill);
    if (cleared_below == 0 || kept_full == 0)
      fail("bench: a clearing write did not reach each cycle around the full queue");
  endtask

  // RUN: EVENTS
  task automatic run_events();
    int          drops;
    int          transfer_cycles;
    int          transfer_pclk;
    int          target;
    int          crossing;
    bit          drop_first;
    logic [31:0] count;
    logic [31:0] flag_read;
    logic [31:0] count_read;
    logic [31:0] flag_after;
    logic [31:0] unused;
    logic [31:0] status;
    watchdog_limit = 250000;
    load_case("short");
    drops = serials;
    serials++;
    serial_pair[drops] = -1;
    serial_case[drops] = "dropped frames";
    serial_tag[drops] = '0;
    serial_selected[drops] = 1'b0;
    set_size[drops] = 0;

    // reset values
    check_read(ADDR_ID, ID_VALUE, "ID");
    check_read(ADDR_EVENTS, 32'h0, "EVENTS after reset");
    check_write(ADDR_EVENTS, 32'hFFFF_FFFF, 4'hF, 1'b0);
    check_read(ADDR_EVENTS, 32'h0, "EVENTS after writing all ones with no drop");
    write_control(1'b1, case_channel);

    // Whole pairs are no drop. On a full ring the four messages of each of the two pairs stay
    // in the queue, which then holds 8.
    ring_mode = 2;
    send_pair(0, 1'b0);
    send_pair(1, 1'b0);
    watch_queue_fill(80000, status);
    check_read(ADDR_PAIR_COUNT, 32'h2, "PAIR_COUNT after two whole pairs");
    check_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after two whole pairs");
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS with the queue full");

    // clearing writes while the queue is full leave QUEUE_FULL
    check_write(ADDR_EVENTS, QUEUE_FULL, 4'h2, 1'b0);
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 100 with pstrb 0010 and the queue full");
    check_write(ADDR_EVENTS, QUEUE_FULL | DROPPED, 4'h3, 1'b0);
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 101 with pstrb 0011 and the queue full");
    read_register(ADDR_STATUS, 1'b0, status);
    if (status[8:5] != 4'd8)
      fail($sformatf("STATUS %08h: the queue no longer full after the clearing writes on a full ring", status));
    sweep_queue_full(drops);

    // A soft reset empties the queue and leaves QUEUE_FULL. Its messages are lost.
    soft_reset(1'b0, 0, -1);
    ring_mode = 0;
    check_read(ADDR_STATUS, 32'h0, "STATUS after a soft reset with messages queued");
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after a soft reset with messages queued");

    // writes that leave QUEUE_FULL: bit 8 written 0 or without pstrb[1]
    check_write(ADDR_EVENTS, 32'h0, 4'h2, 1'b0);
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 0 with pstrb 0010");
    check_write(ADDR_EVENTS, 32'hFFFF_FEFF, 4'hF, 1'b0);
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 0 to bit 8");
    check_write(ADDR_EVENTS, 32'hFFFF_FFFF, 4'hD, 1'b0);
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 1 without pstrb[1]");
    check_write(ADDR_EVENTS, QUEUE_FULL | DROPPED, 4'h1, 1'b0);
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 101 with pstrb 0001");
    check_write(12'h11C, 32'h0000_0101, 4'hF, 1'b1);
    check_unmapped_read(12'h11C);
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 101 to 11C");
    apb_reset_assert(1'b0);
    apb_reset_release();
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after presetn with QUEUE_FULL set");

    // early s_axis_tlast
    drop_frame(drops, 100);
    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after an early s_axis_tlast");
    check_read(ADDR_EVENTS, QUEUE_FULL | DROPPED, "EVENTS after an early s_axis_tlast");
    check_read(12'h01F, QUEUE_FULL | DROPPED, "EVENTS at 01F");
    check_read(ADDR_EVENTS, QUEUE_FULL | DROPPED, "EVENTS read twice");

    // a write that clears one flag leaves the other
    check_write(ADDR_EVENTS, QUEUE_FULL | DROPPED, 4'h1, 1'b0);
    check_read(ADDR_EVENTS, QUEUE_FULL, "EVENTS after writing 101 with pstrb 0001, both flags set");
    drop_frame(drops, 1);
    check_read(ADDR_EVENTS, QUEUE_FULL | DROPPED, "EVENTS after a drop with QUEUE_FULL set");
    check_write(ADDR_EVENTS, QUEUE_FULL | DROPPED, 4'h2, 1'b0);
    check_read(ADDR_EVENTS, DROPPED, "EVENTS after writing 101 with pstrb 0010, both flags set");

    // writes that leave the flag
    check_write(ADDR_EVENTS, 32'hFFFF_FFFE, 4'hF, 1'b0);
    check_read(ADDR_EVENTS, 32'h1, "EVENTS after writing 0 to bit 0");
    check_write(ADDR_EVENTS, 32'h0, 4'hF, 1'b0);
    check_read(ADDR_EVENTS, 32'h1, "EVENTS after writing 0");
    check_write(ADDR_EVENTS, 32'hFFFF_FFFF, 4'hE, 1'b0);
    check_read(ADDR_EVENTS, 32'h1, "EVENTS after writing 1 without pstrb[0]");
    write_control(1'b1, cfg_channel);
    check_write(12'h020, 32'hFFFF_FFFF, 4'hF, 1'b1);
    check_write(12'h03C, 32'hFFFF_FFFF, 4'hF, 1'b1);
    check_write(12'h11C, 32'hFFFF_FFFF, 4'hF, 1'b1);
    check_read(ADDR_EVENTS, 32'h1, "EVENTS after writes to other addresses");
    check_unmapped_read(12'h020);
    check_unmapped_read(12'h03C);
    check_unmapped_read(12'h11C);

    // clearing writes
    check_write(ADDR_EVENTS, 32'h1, 4'h1, 1'b0);
    check_read(ADDR_EVENTS, 32'h0, "EVENTS after writing 1 with pstrb 0001");
    check_write(ADDR_EVENTS, 32'h0, 4'hF, 1'b0);
    check_read(ADDR_EVENTS, 32'h0, "EVENTS after writing 0 to a clear flag");

    // beat 511 without s_axis_tlast
    drop_frame(drops, 600);
    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after a discard");
    check_read(ADDR_EVENTS, 32'h1, "EVENTS after a discard");
    check_write(12'h01E, 32'hFFFF_FFFF, 4'hF, 1'b0);
    check_read(ADDR_EVENTS, 32'h0, "EVENTS after writing all ones at 01E");

    // soft reset and presetn leave the flag
    drop_frame(drops, 1);
    soft_reset(1'b0, 0, -1);
    check_read(ADDR_EVENTS, 32'h1, "EVENTS after a soft reset");
    apb_reset_assert(1'b0);
    apb_reset_release();
    check_read(ADDR_EVENTS, 32'h1, "EVENTS after presetn");
    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after a soft reset and presetn");
    check_write(ADDR_EVENTS, 32'h1, 4'h1, 1'b0);
    apb_reset_assert(1'b1);
    apb_reset_release();
    check_read(ADDR_EVENTS, 32'h0, "EVENTS after presetn with the flag clear");

    // a pair lost to a soft reset is no drop
    target = serial_beats[drops] + 300;
    send_frame(drops, 300, 1'b0);
    wait_beats(drops, target, 5000);
    soft_reset(1'b0, 0, -1);
    check_read(ADDR_EVENTS, 32'h0, "EVENTS after a soft reset in mid-pair");
    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after a soft reset in mid-pair");

    // rst_n clears the flag, also under a held read of it
    drop_frame(drops, 1);
    check_read(ADDR_EVENTS, 32'h1, "EVENTS before rst_n");
    apb_background(1'b0, ADDR_EVENTS, '0, 1'b0);
    core_reset_assert();
    core_reset_release();
    wait_background();
    if (background_aborted || background_slverr || background_data !== 32'h0)
      fail($sformatf("EVENTS read held across rst_n: %08h error %0d aborted %0d", background_data,
                     background_slverr, background_aborted));
    check_read(ADDR_EVENTS, 32'h0, "EVENTS after rst_n");
    check_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after rst_n");
    write_control(1'b1, case_channel);
    drop_frame(drops, 1);
    check_read(ADDR_EVENTS, 32'h1, "EVENTS after the first drop since rst_n");
    check_read(ADDR_DROP_COUNT, 32'h1, "DROP_COUNT after the first drop since rst_n");

    // A drop is swept across the cycle that performs each access. The
    // DROP_COUNT read tells whether the drop came in a cycle before it, so
    // the EVENTS read must give the flag with the same drop counted or not,
    // and the clearing write must keep the flag unless the drop came first.
    measure_transfer(transfer_cycles, transfer_pclk);
    crossing = -1;
    for (int offset = 1; offset <= transfer_cycles + 4; offset++) begin
      check_write(ADDR_EVENTS, 32'h1, 4'h1, 1'b0);
      check_read(ADDR_EVENTS, 32'h0, "EVENTS before a timed drop");
      access_with_drop(1'b0, ADDR_EVENTS, '0, 4'h0, drops, offset, transfer_pclk + 1, flag_read);
      check_read(ADDR_EVENTS, 32'h1, "EVENTS after a read with a timed drop");

      count = 32'(pairs_dropped);
      access_with_drop(1'b0, ADDR_DROP_COUNT, '0, 4'h0, drops, offset, transfer_pclk + 1, count_read);
      if (count_read !== count && count_read !== count + 1)
        fail($sformatf("offset %0d: DROP_COUNT read %08h with %0d drops before the read's drop", offset,
                       count_read, count));
      drop_first = (count_read === count + 1);

      access_with_drop(1'b1, ADDR_EVENTS, 32'h1, 4'h1, drops, offset, transfer_pclk + 1, unused);
      read_register(ADDR_EVENTS, 1'b0, flag_after);
      if (flag_read !== 32'(drop_first))
        fail($sformatf("offset %0d: EVENTS read %08h, while the DROP_COUNT read %s the drop", offset,
                       flag_read, drop_first ? "counted" : "did not count"));
      if (flag_after !== 32'(!drop_first))
        fail($sformatf("offset %0d: EVENTS %08h after the clearing write, the drop %s the cycle that performs it",
                       offset, flag_after, drop_first ? "before" : "in or after"));

      if (drop_first && crossing >= 0)
        fail($sformatf("offset %0d: DROP_COUNT read the drop counted after offset %0d did not", offset, crossing));
      if (!drop_first && crossing < 0)
        crossing = offset;
    end
    if (crossing <= 1)
      fail($sformatf("bench: the timed drops did not cross the cycle that performs the access (%0d)", crossing));
    else
      $display("NOTE a drop at offset %0d or later lands in or after the cycle that performs the access", crossing);
    $display("NOTE %0d timed accesses began at steady pclk edges, after at most %0d pclk cycles of waiting, with %0d slips of pclk",
             steady_accesses, steady_longest_wait, steady_slips);

    check_read(ADDR_DROP_COUNT, 32'(pairs_dropped), "DROP_COUNT after the timed drops");
    check_write(ADDR_EVENTS, 32'h1, 4'h1, 1'b0);
    check_read(ADDR_EVENTS, 32'h0, "EVENTS cleared at the end");
    end_checks();
  endtask

  // RUN: READ RESET
  // The soft reset pulse begins at and around a read of each pixel SRAM, and the register gate
  // monitor judges the read data registers. A pair in slot 0 reads P0 in its pass 1 and P1 in its
  // pass 2. A second pair sent behind it waits in slot 1 until the first one's pass 6 ends, then
  // reads P2 and P3 in its passes 1 and 2 while the verifier reads P0 and P1 of the first. A write
  // that begins half a clk period after a clk edge starts its pulse a fixed number of edges later,
  // so the low phase of pclk before the write is stretched to the clk edge that puts the pulse at
  // the wanted offset from the window unit's evenly spaced reads of the aimed SRAM.
  //
  // Offset 0, a read at the first edge of the pulse, is the case that checks the rule: that read
  // must not load its data register. At +1 and +2 the read comes before the reset and must load.
  // At -1 and -2 the reset clears the chip enable of the next read, so no read happens and only a
  // gate that opens without a load can fail. A slot 1 pair takes a pair time to reach its reads,
  // so P2 and P3 are aimed at offset 0 alone.
  localparam int READ_RESET_TRIES = 16;
  localparam int READ_RESET_CASES = 10;

  // Time of the rising clk edge that the bench counts as edge_number
  function automatic longint clk_edge_ps(input longint edge_number);
    return longint'(clk_period_ps - clk_period_ps / 2) + edge_number * clk_period_ps;
  endfunction

  function automatic string read_offset_name(input int bank);
    int offset;
    offset = gate_watch::job_reset_offset[bank];
    if (!gate_watch::job_reset_near[bank])
      return $sformatf("P%0d no read within two edges", bank);
    if (offset == 0)
      return $sformatf("P%0d read at that edge", bank);
    if (offset > 0)
      return $sformatf("P%0d read %0d before", bank, offset);
    return $sformatf("P%0d read suppressed by the reset %0d later", bank, -offset);
  endfunction

  task automatic run_read_reset();
    int     case_bank [READ_RESET_CASES];
    int     case_offset [READ_RESET_CASES];
    int     hits [4][5];                   // by SRAM, offsets -2 to 2
    int     bank;
    int     wanted;
    int     offset;
    int     latency;
    int     tries;
    int     missing;
    int     limit;
    longint reads_before;
    longint resets_before;
    longint stopped_before [4];
    longint suppressed_before [4];
    longint start;
    longint next_rise_ps;
    longint first_edge;
    longint edge_number;
    longint phase;
    watchdog_limit = 200000;
    if (!gate_watch::read_monitor) begin
      fail("bench: the read_reset run needs the pixel read monitor of the second bench");
      return;
    end
    load_case("short");
    if (case_pairs < 2 || stream_mem[case_first[0]][144] || stream_mem[case_first[1]][144]) begin
      fail($sformatf("bench: case %s has no two unselected pairs, so none can wait in slot 1", case_name));
      return;
    end
    write_control(1'b1, case_channel);
    case_bank = '{0, 0, 0, 0, 0, 1, 1, 1, 2, 3};
    case_offset = '{0, 1, -1, 2, -2, 0, 1, 2, 0, 0};
    foreach (hits[index, position])
      hits[index][position] = 0;
    latency = -1;
    tries = 0;

    for (int index = 0; index < READ_RESET_CASES; index++) begin
      bank = case_bank[index];
      wanted = case_offset[index];
      while (hits[bank][wanted + 2] == 0 && tries < READ_RESET_TRIES) begin
        tries++;

        // pairs, until the aimed SRAM's window reads have begun
        reads_before = gate_watch::reads[bank];
        send_pair(0, 1'b1);
        if (bank >= 2)
          send_pair(1, 1'b1);
        limit = bank < 2 ? 8000 : 40000;
        start = cycle;
        while (gate_watch::reads[bank] < reads_before + 2 && cycle - start < limit)
          @(posedge clk);
        if (gate_watch::reads[bank] < reads_before + 2 || gate_watch::read_gap[bank] < 3) begin
          fail($sformatf("bench: the window reads of P%0d did not begin within %0d cycles", bank, limit));
          return;
        end

        // The write begins half a clk period after clk edge first_edge, the earliest one until the
        // pulse's latency is known and then the one that puts the pulse at the wanted offset.
        @(posedge pclk);
        next_rise_ps = now_ps() + PCLK_PERIOD_PS;
        first_edge = cycle;
        while (clk_edge_ps(first_edge) + clk_period_ps / 2 < next_rise_ps)
          first_edge++;
        if (latency >= 0) begin
          phase = (gate_watch::read_edge[bank] + wanted - latency - first_edge) % gate_watch::read_gap[bank];
          if (phase < 0)
            phase += gate_watch::read_gap[bank];
          first_edge += phase;
        end
        pclk_slip_ps = int'(clk_edge_ps(first_edge) + clk_period_ps / 2 - next_rise_ps);
        resets_before = gate_watch::job_resets;
        stopped_before = gate_watch::stopped_judged;
        suppressed_before = gate_watch::suppressed;
        soft_reset(1'b0, 0, -1);
        if (gate_watch::job_resets != resets_before + 1) begin
          fail($sformatf("bench: %0d job resets seen for one SOFT_RESET write", gate_watch::job_resets - resets_before));
          return;
        end
        edge_number = gate_watch::job_reset_edge;
        if (latency < 0)
          latency = int'(edge_number - first_edge);
        $display("NOTE cycle %0d: the job reset begins at clk edge %0d, %0d edges after the SOFT_RESET write, aimed at offset %0d from a read of P%0d: %s, %s, %s, %s",
                 cycle, edge_number, edge_number - first_edge, wanted, bank, read_offset_name(0), read_offset_name(1),
                 read_offset_name(2), read_offset_name(3));

        // A read at the first edge counts once its data register was judged at the next edge,
        // and a suppressed read once its edge passed without it.
        for (int j = 0; j < 4; j++) begin
          if (!gate_watch::job_reset_near[j])
            continue;
          offset = gate_watch::job_reset_offset[j];
          if (offset == 0 && gate_watch::stopped_judged[j] == stopped_before[j])
            fail($sformatf("bench: the read data register of P%0d was not judged after its read at the first edge of the job reset", j));
          else if (offset < 0 && gate_watch::suppressed[j] == suppressed_before[j])
            fail($sformatf("bench: P%0d was read at the edge that the job reset should have taken", j));
          else
            hits[j][offset + 2]++;
        end
      end
    end

    $display("NOTE reads at offsets 0, 1 and 2 from the first edge of the job reset: P0 %0d %0d %0d, P1 %0d %0d %0d, P2 %0d %0d %0d, P3 %0d %0d %0d, in %0d soft resets",
             hits[0][2], hits[0][3], hits[0][4], hits[1][2], hits[1][3], hits[1][4], hits[2][2], hits[2][3], hits[2][4],
             hits[3][2], hits[3][3], hits[3][4], tries);
    $display("NOTE reads suppressed by the reset at offsets -1 and -2: P0 %0d %0d, P1 %0d %0d, P2 %0d %0d, P3 %0d %0d",
             hits[0][1], hits[0][0], hits[1][1], hits[1][0], hits[2][1], hits[2][0], hits[3][1], hits[3][0]);
    missing = 0;
    for (int index = 0; index < READ_RESET_CASES; index++)
      if (hits[case_bank[index]][case_offset[index] + 2] == 0) begin
        missing++;
        fail($sformatf("bench: the job reset never began at offset %0d from a read of P%0d", case_offset[index],
                       case_bank[index]));
      end
    if (missing > 0)
      return;

    // then a pair gives its results
    send_pair(0, 1'b1);
    wait_results(40000);
    end_checks();
  endtask

  // MAIN
  initial begin : main
    real clk_half;
    int  pclk_phase;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    watch_gates = $test$plusargs("gates");
    edge_probe = $test$plusargs("edge_probe");
    test_state = xorshift(32'h9E37_79B9 ^ 32'(seed));
    stream_state = xorshift(32'h85EB_CA6B ^ 32'(seed) * 3);
    ring_state = xorshift(32'hC2B2_AE35 ^ 32'(seed) * 7);
    for (int serial = 0; serial < SERIALS; serial++) begin
      serial_beats[serial] = 0;
      serial_start[serial] = -1;
      serial_end[serial] = -1;
      first_message[serial] = -1;
      set_size[serial] = 0;
    end

    clk_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    pclk_offset_ps = random_range(2, 9999);
    $display("NOTE test %s, seed %0d, clk %0d ps, pclk 10000 ps from %0d ps", test_name, seed, clk_period_ps,
             pclk_offset_ps);
    fork
      forever begin
        #(real'(clk_period_ps - clk_period_ps / 2) / 1000.0);
        clk = 1'b1;
        #(real'(clk_period_ps / 2) / 1000.0);
        clk = 1'b0;
      end
      begin
        pclk_next_ps = pclk_offset_ps;
        #(real'(pclk_offset_ps) / 1000.0);
        forever begin
          pclk_edge_ps = pclk_next_ps;
          pclk_next_ps += 5000;
          pclk = 1'b1;
          #5.0;
          pclk_edge_ps = pclk_next_ps;
          pclk_next_ps += 5000 + pclk_slip_ps;
          pclk = 1'b0;
          #(real'(5000 + pclk_slip_ps) / 1000.0);
          pclk_offset_ps += pclk_slip_ps;
          pclk_slip_ps = 0;
        end
      end
    join_none

    power_on();
    case (test_name)
      "workload":   run_workload();
      "rotation":   run_rotation();
      "apb":        run_apb();
      "reset_core": run_reset_core();
      "reset_apb":  run_reset_apb();
      "reset_all":  run_reset_all();
      "soft_reset": run_soft_reset();
      "stream":     run_stream();
      "ring":       run_ring();
      "edges":      run_edges();
      "idle":       run_idle();
      "read_reset": run_read_reset();
      "events":     run_events();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("NOTE %0d messages checked, %0d slots forwarded of %0d injected, %0d expected messages discarded by resets",
             messages_seen, slots_forwarded, slots_injected, messages_lost);
    if (edge_probe)
      edge_probe_summary();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
