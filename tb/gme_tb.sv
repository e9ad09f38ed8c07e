package gate_watch;
  realtime last_edge [string];              // latest rising edge of each gated clock, by monitor instance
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
  localparam logic [31:0] ID_VALUE        = 32'h474D_4501;

  // LIMITS
  localparam int STREAM_DEPTH     = 8192;
  localparam int EXPECT_DEPTH     = 1280;
  localparam int SERIALS          = 256;
  localparam int RESET_CYCLES     = 128;     // minimum rst_n length in clk cycles
  localparam real APB_RESET_NS    = 40.0;    // minimum presetn length, 4 pclk cycles
  localparam int PAIR_SPEC_CYCLES = 24704;
  localparam int PAIR_GOAL_CYCLES = 26000;
  localparam int FLOOD_FRAMES     = 1 << 18; // one-beat frames, enough to carry DROP_COUNT into bit 18
  localparam int GATED_UNITS      = 5;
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
    occupy = ring_quiet >= 8 && (ring_mode == 2 || (ring_mode == 1 && int'(ring_state % 100) < ring_percent));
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

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_register(address, 1'b0, value);
    if (value !== expected)
      fail($sformatf("%s: read %03h gave %08h, expected %08h", what, address, value, expected));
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

  // RESETS
  // Resets are asserted between clk edges, off any pclk edge, so that the
  // bench itself has no race with the sampling of either clock.
  function automatic bit on_pclk_edge();
    longint at_ps;
    at_ps = longint'($realtime * 1000.0 + 0.5);
    return (at_ps - pclk_offset_ps) % 5000 == 0;
  endfunction

  function automatic int off_pclk_edge(input int offset_ps);
    longint at_ps;
    at_ps = longint'($realtime * 1000.0 + 0.5) + offset_ps;
    if ((at_ps - pclk_offset_ps) % 5000 == 0)
      return offset_ps + 1;
    return offset_ps;
  endfunction

  task automatic core_reset_assert();
    @(posedge clk);
    #(real'(off_pclk_edge(random_range(2, clk_period_ps - 2))) / 1000.0);
    rst_n = 1'b0;
    core_reset_time = $realtime;
  endtask

  task automatic core_reset_release();
    #(core_reset_time + RESET_CYCLES * clk_period_ps / 1000.0 - $realtime);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_assert(input bit on_clk);
    if (on_clk) begin
      @(posedge clk);
      #(real'(off_pclk_edge(random_range(2, clk_period_ps - 2))) / 1000.0);
    end else begin
      @(posedge pclk);
      #(real'(random_range(2, 9998)) / 1000.0);
    end
    presetn = 1'b0;
    apb_reset_time = $realtime;
  endtask

  task automatic apb_reset_release();
    #(apb_reset_time + APB_RESET_NS - $realtime);
    presetn = 1'b1;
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
        #0.001;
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
    logic [11:0] unmapped [8];
    logic [11:0] read_only [5];
    logic [31:0] read_only_value [5];
    unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h100, 12'h404, 12'h80C, 12'hC18, 12'hFFC};
    watchdog_limit = 120000;
    load_case("short");

    // reset values
    check_read(ADDR_ID, ID_VALUE, "ID");
    check_read(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    check_read(ADDR_SOFT_RESET, 32'h0, "SOFT_RESET reads 0");
    check_read(ADDR_STATUS, 32'h0, "STATUS after reset");
    check_read(ADDR_PAIR_COUNT, 32'h0, "PAIR_COUNT after reset");
    check_read(ADDR_DROP_COUNT, 32'h0, "DROP_COUNT after reset");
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

    wait_results(case_pairs * 30000 + 10000);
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

  // MAIN
  initial begin : main
    real clk_half;
    int  pclk_phase;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    watch_gates = $test$plusargs("gates");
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
        #(real'(pclk_offset_ps) / 1000.0);
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #5.0;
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
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    $display("NOTE %0d messages checked, %0d slots forwarded of %0d injected, %0d expected messages discarded by resets",
             messages_seen, slots_forwarded, slots_injected, messages_lost);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
