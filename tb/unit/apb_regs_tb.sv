`timescale 1ps/1ps

module apb_regs_tb;

  localparam int LANES = 5;
  localparam logic [31:0] BLOCK_ID = 32'h474D_4503;

  int pclk_ps = 10000;
  int clk_ps = 943;
  int seed = 1;
  int random_accesses = 400;
  bit debug = 1'b0;

  // CLOCKS AND RESETS
  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic presetn = 1'b0;
  logic rst_n = 1'b0;
  logic core_reset_n;
  logic rst;

  // APB
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Core side
  logic        cfg_enable;
  logic [2:0]  cfg_channel;
  logic        soft_reset;
  logic        soft_reset_busy;
  logic [8:0]  status = '0;
  logic        pair_done = 1'b0;
  logic        pair_drop = 1'b0;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  assign rst = !core_reset_n;

  apb_regs #(.LANES(LANES)) dut (
    .pclk            (pclk),
    .presetn         (presetn),
    .rst_n           (rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst             (rst),
    .cfg_enable      (cfg_enable),
    .cfg_channel     (cfg_channel),
    .soft_reset      (soft_reset),
    .soft_reset_busy (soft_reset_busy),
    .status          (status),
    .pair_done       (pair_done),
    .pair_drop       (pair_drop)
  );

  int errors = 0;
  int checks = 0;

  // Monitors only count their failures
  task automatic flag(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // CLOCK GENERATION
  task automatic run_clock(ref logic clock, input int period);
    #(1 + $urandom_range(period - 1));
    forever begin
      clock = 1'b1;
      #(period / 2);
      clock = 1'b0;
      #(period - period / 2);
    end
  endtask

  initial begin
    void'($value$plusargs("pclk_ps=%d", pclk_ps));
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("accesses=%d", random_accesses));
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    fork
      run_clock(pclk, pclk_ps);
      run_clock(clk, clk_ps);
    join_none
  end

  // COUNTER STIMULUS AND MODEL
  bit          pulses_on = 1'b0;
  bit          drops_held = 1'b0;          // no random drops
  longint      drop_cycle = -1;            // one drop sampled at this clk edge
  longint      full_cycle = -1;            // one cycle with 8 queued messages, sampled at this clk edge
  logic [8:0]  status_level = '0;          // STATUS as the tests set it, taken at the next clk edge
  longint      clk_cycle = 0;              // clk edges so far
  time         clk_rise = 0;               // time of the last clk edge
  logic [31:0] model_pair = '0;
  logic [31:0] model_drop = '0;

  always @(posedge clk) begin
    pair_done <= pulses_on && ($urandom_range(6) == 0);
    pair_drop <= (pulses_on && ($urandom_range(10) == 0) && !drops_held) || (clk_cycle + 2 == drop_cycle);
    status <= (clk_cycle + 2 == full_cycle) ? {4'd8, status_level[4:0]} : status_level;
    clk_cycle <= clk_cycle + 1;
    clk_rise <= $time;
    if (rst) begin
      model_pair <= '0;
      model_drop <= '0;
    end else begin
      if (pair_done)
        model_pair <= model_pair + 1;
      if (pair_drop)
        model_drop <= model_drop + 1;
    end
  end

  // EVENTS MODEL
  // The cycle that performs an access is taken from the core's accept.
  // Each flag reads as it was before that cycle, and a drop or a full queue
  // in it wins over the clearing write.
  logic   model_events = 1'b0;             // DROPPED
  logic   model_queue_full = 1'b0;         // QUEUE_FULL
  logic   events_at_access = 1'b0;         // flags before the last performed access
  logic   queue_full_at_access = 1'b0;
  longint accept_cycle = -1;
  longint last_drop_cycle = -1;
  longint last_full_cycle = -1;
  logic   clearing_write;
  logic   queue_clearing_write;

  assign clearing_write = apb_psel && apb_pwrite && (apb_paddr[11:2] == 10'h007) && apb_pstrb[0] && apb_pwdata[0];
  assign queue_clearing_write = apb_psel && apb_pwrite && (apb_paddr[11:2] == 10'h007) && apb_pstrb[1] && apb_pwdata[8];

  always @(posedge clk) begin
    if (dut.accept) begin
      accept_cycle <= clk_cycle + 1;
      events_at_access <= model_events;
      queue_full_at_access <= model_queue_full;
    end
    if (rst) begin
      model_events <= 1'b0;
    end else if (pair_drop) begin
      model_events <= 1'b1;
      last_drop_cycle <= clk_cycle + 1;
    end else if (dut.accept && clearing_write) begin
      model_events <= 1'b0;
    end
    if (rst) begin
      model_queue_full <= 1'b0;
    end else if (status[8:5] == 4'd8) begin
      model_queue_full <= 1'b1;
      last_full_cycle <= clk_cycle + 1;
    end else if (dut.accept && queue_clearing_write) begin
      model_queue_full <= 1'b0;
    end
  end

  function automatic logic [31:0] events_value(input logic dropped, input logic queue_full);
    return {23'd0, queue_full, 7'd0, dropped};
  endfunction

  // Names each EVENTS flag that differs
  function automatic string events_difference(input logic [31:0] value, input logic [31:0] expected);
    string text;
    text = "";
    if (value[8] !== expected[8])
      text = $sformatf(" (QUEUE_FULL %0d, expected %0d)", value[8], expected[8]);
    if (value[0] !== expected[0])
      text = {text, $sformatf(" (DROPPED %0d, expected %0d)", value[0], expected[0])};
    return text;
  endfunction

  bit started = 1'b0;                      // both resets applied once

  // PREADY CHECKS
  // A completion is judged at the pclk edge, so pready is sampled there.
  logic        sampled_pready = 1'b0;
  logic        sampled_pslverr = 1'b0;
  logic [31:0] sampled_prdata = '0;

  always @(posedge pclk) begin
    sampled_pready <= apb_pready;
    sampled_pslverr <= apb_pslverr;
    sampled_prdata <= apb_prdata;
    if (apb_pready === 1'b1)
      flag(apb_psel && apb_penable, "pready outside an access phase");
    if (!presetn || !rst_n)
      flag(apb_pready !== 1'b1, "pready high at a pclk edge in reset");
    if (started)
      flag(!$isunknown({apb_pready, apb_pslverr}), "unknown pready or pslverr");
  end

  // Between edges too, one check tick after a reset pin falls
  logic check_tick = 1'b0;
  logic presetn_before = 1'b0;
  logic rst_n_before = 1'b0;

  initial forever #37 check_tick = !check_tick;

  always @(posedge check_tick) begin
    if ((!presetn && !presetn_before) || (!rst_n && !rst_n_before))
      flag(apb_pready !== 1'b1, "pready high in reset");
    presetn_before <= presetn;
    rst_n_before <= rst_n;
  end

  // SOFT RESET CHECKS
  int  full_pulses = 0;
  int  cut_pulses = 0;
  int  pulse_length = 0;
  bit  in_pulse = 1'b0;
  time pulse_start = 0;
  bit  busy_before = 1'b0;
  bit  soft_before = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      if (in_pulse)
        cut_pulses++;
      in_pulse = 1'b0;
    end else begin
      if (soft_reset) begin
        if (!in_pulse) begin
          in_pulse = 1'b1;
          pulse_length = 0;
          pulse_start = $time;
        end
        pulse_length++;
        flag(soft_reset_busy, "soft reset without busy");
      end else if (in_pulse) begin
        in_pulse = 1'b0;
        full_pulses++;
        if (debug) $display("%0t pulse from %0t", $time, pulse_start);
        flag(pulse_length == 128, $sformatf("soft reset pulse of %0d cycles", pulse_length));
      end
      if (busy_before && !soft_reset_busy)
        flag(soft_before, "busy fell before the end of a pulse");
      // Busy from the cycle in which the core takes the write
      if (dut.accept && dut.soft_write)
        flag(soft_reset_busy, "busy low in the cycle that takes a soft reset write");
    end
    busy_before = soft_reset_busy;
    soft_before = soft_reset;
    if (started)
      flag(!$isunknown({cfg_enable, cfg_channel, soft_reset, soft_reset_busy}), "unknown core output");
  end

  // APB MASTER
  // Every task starts and returns 1 ps after a pclk edge. The master is
  // reset with presetn, so it drops an access that presetn interrupts.
  time completion_time;

  task automatic next_pclk();
    @(posedge pclk);
    #1;
  endtask

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read_data,
                            output logic error, output bit done);
    done = 1'b0;
    read_data = 'x;
    error = 1'b0;
    if (!presetn)
      return;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'b0000;
    next_pclk();
    if (!presetn) begin
      apb_idle();
      return;
    end
    apb_penable = 1'b1;
    forever begin
      next_pclk();
      if (sampled_pready)
        break;
      if (!presetn) begin
        apb_idle();
        return;
      end
    end
    // Idle unless the caller starts the next access in this same step
    apb_idle();
    completion_time = $time - 1;
    read_data = sampled_prdata;
    error = sampled_pslverr;
    done = 1'b1;
  endtask

  // REGISTER MODEL
  logic       model_enable = 1'b0;
  logic [2:0] model_channel = 3'd0;
  int         soft_writes = 0;

  function automatic logic [31:0] model_control();
    return {21'd0, model_channel, 7'd0, model_enable};
  endfunction

  // Index 8 stands for every unmapped address
  function automatic logic [3:0] address_index(input logic [11:0] address);
    return (address[11:5] == 7'd0) ? {1'b0, address[4:2]} : 4'd8;
  endfunction

  function automatic bit expected_error(input bit write, input logic [11:0] address);
    logic [3:0] index = address_index(address);
    return (index == 4'd8) || (write && index != 4'd1 && index != 4'd2 && index != 4'd7);
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [3:0] index = address_index(address);
    if (index == 4'd1) begin
      if (strobe[0])
        model_enable = data[0];
      if (strobe[1])
        model_channel = data[10:8];
    end
    if (index == 4'd2 && strobe[0] && data[0])
      soft_writes++;
  endtask

  // One checked access: the model follows and the response is compared.
  task automatic checked_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe);
    logic [31:0] read_data;
    logic        error;
    bit          done;
    logic [31:0] low;
    logic [3:0]  index = address_index(address);
    low = (index == 4'd4) ? model_pair : model_drop;
    apb_access(write, address, data, strobe, read_data, error, done);
    check(done, "access dropped");
    check(error == expected_error(write, address),
          $sformatf("pslverr %0b for %s of %03h", error, write ? "write" : "read", address));
    if (write && !expected_error(write, address)) begin
      model_write(address, data, strobe);
    end else if (!write) begin
      case (index)
        4'd0: check(read_data == BLOCK_ID, $sformatf("ID read %08h", read_data));
        4'd1: check(read_data == model_control(), $sformatf("CONTROL read %08h, expected %08h",
                                                              read_data, model_control()));
        4'd3: check(read_data == {23'd0, status}, $sformatf("STATUS read %08h", read_data));
        4'd4: check(read_data >= low && read_data <= model_pair,
                    $sformatf("PAIR_COUNT read %0d outside %0d to %0d", read_data, low, model_pair));
        4'd5: check(read_data >= low && read_data <= model_drop,
                    $sformatf("DROP_COUNT read %0d outside %0d to %0d", read_data, low, model_drop));
        4'd6: check(read_data == LANES, $sformatf("PARAMS read %08h", read_data));
        4'd7: check(read_data == events_value(events_at_access, queue_full_at_access),
                    $sformatf("EVENTS read %08h, expected %08h%s", read_data,
                              events_value(events_at_access, queue_full_at_access),
                              events_difference(read_data, events_value(events_at_access, queue_full_at_access))));
        default: check(read_data == 32'd0, $sformatf("read of %03h gave %08h", address, read_data));
      endcase
    end
  endtask

  function automatic logic [31:0] apply_strobe(input logic [31:0] old_value, input logic [31:0] data,
                                               input logic [3:0] strobe);
    logic [31:0] value = old_value;
    if (strobe[0])
      value[0] = data[0];
    if (strobe[1])
      value[10:8] = data[10:8];
    return value;
  endfunction

  function automatic logic [31:0] random_control();
    logic [31:0] value = $urandom;
    return {value[31:11], value[10:8] ^ 3'(1 + $urandom_range(5)), value[7:0]};
  endfunction

  // The queue holds 0 to 8 messages
  function automatic logic [8:0] random_status();
    return {4'($urandom_range(8)), 5'($urandom)};
  endfunction

  function automatic logic [11:0] random_address();
    int choice = $urandom_range(9);
    logic [11:0] low_bits = 12'($urandom_range(3));
    case (choice)
      7:       return 12'h01C | low_bits;
      8:       return 12'($urandom) | 12'h020;
      9:       return 12'hFFC | low_bits;
      default: return 12'(choice * 4) | low_bits;
    endcase
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
    next_pclk();
  endtask

  task automatic settle_pulses();
    // Each pending soft reset takes 129 cycles at most, plus handshakes
    wait_clk(160 * (soft_writes - full_pulses + 1));
  endtask

  function automatic int core_reset_length();
    return (128 * clk_ps > 4 * pclk_ps) ? 128 * clk_ps : 4 * pclk_ps;
  endfunction

  // TESTS
  int transfer_cycles;

  task automatic measure_transfer();
    time start_time;
    next_pclk();
    start_time = $time;
    checked_access(1'b0, 12'h000, '0, '0);
    transfer_cycles = int'(($time - start_time + pclk_ps - 1) / pclk_ps);
    apb_idle();
    $display("transfer of %0d pclk cycles", transfer_cycles);
  endtask

  task automatic test_registers();
    // Reset values, before any write
    checked_access(1'b0, 12'h000, '0, '0);
    checked_access(1'b0, 12'h004, '0, '0);
    checked_access(1'b0, 12'h008, '0, '0);
    checked_access(1'b0, 12'h018, '0, '0);
    check(cfg_enable == 1'b0 && cfg_channel == 3'd0, "configuration after reset");

    // Byte strobes
    checked_access(1'b1, 12'h004, 32'hFFFF_FFFF, 4'b0001);
    checked_access(1'b0, 12'h004, '0, '0);
    checked_access(1'b1, 12'h004, 32'hFFFF_FFFF, 4'b0010);
    checked_access(1'b0, 12'h004, '0, '0);
    checked_access(1'b1, 12'h004, 32'h0000_0000, 4'b1100);
    checked_access(1'b0, 12'h004, '0, '0);
    checked_access(1'b1, 12'h004, 32'h0000_0500, 4'b0011);
    checked_access(1'b0, 12'h007, '0, '0);
    checked_access(1'b1, 12'h006, 32'h0000_0301, 4'b1111);
    checked_access(1'b0, 12'h004, '0, '0);
    apb_idle();
    next_pclk();
    check(cfg_enable == model_enable && cfg_channel == model_channel, "configuration outputs");

    // Errors: read-only and unmapped addresses
    checked_access(1'b1, 12'h000, 32'h0, 4'b1111);
    checked_access(1'b1, 12'h00C, 32'hFFFF_FFFF, 4'b1111);
    checked_access(1'b1, 12'h010, 32'hFFFF_FFFF, 4'b1111);
    checked_access(1'b1, 12'h014, 32'hFFFF_FFFF, 4'b1111);
    checked_access(1'b1, 12'h018, 32'hFFFF_FFFF, 4'b1111);
    checked_access(1'b1, 12'h020, 32'hFFFF_FFFF, 4'b1111);
    checked_access(1'b1, 12'h804, 32'h0000_0000, 4'b1111);
    checked_access(1'b0, 12'h020, '0, '0);
    checked_access(1'b0, 12'h024, '0, '0);
    checked_access(1'b0, 12'hFFC, '0, '0);
    checked_access(1'b0, 12'h404, '0, '0);
    checked_access(1'b0, 12'h004, '0, '0);
    apb_idle();
    next_pclk();
  endtask

  task automatic test_random_traffic();
    for (int n = 0; n < random_accesses; n++) begin
      bit          write = $urandom_range(1);
      logic [11:0] address = random_address();
      logic [31:0] data = $urandom;
      logic [3:0]  strobe = 4'($urandom);
      // A soft reset now and then, not every few accesses
      if (address_index(address) == 4'd2 && $urandom_range(7) != 0)
        data[0] = 1'b0;
      if ($urandom_range(3) == 0)
        status_level = random_status();
      checked_access(write, address, data, strobe);
      if ($urandom_range(2) == 0) begin
        apb_idle();
        repeat ($urandom_range(3)) next_pclk();
        next_pclk();
      end
    end
    apb_idle();
    settle_pulses();
    check(full_pulses == soft_writes,
          $sformatf("%0d soft reset pulses for %0d writes", full_pulses, soft_writes));
  endtask

  task automatic test_soft_reset();
    int pulses_at_start;

    // One write, one pulse, after the handshake
    pulses_at_start = full_pulses;
    checked_access(1'b1, 12'h008, 32'h0000_0001, 4'b0001);
    check(soft_reset_busy === 1'b1, "busy low when the soft reset write completes");
    apb_idle();
    settle_pulses();
    check(full_pulses == pulses_at_start + 1, "one write, one pulse");
    // The request falls with the edge that raises pready
    check(pulse_start > completion_time - pclk_ps, "pulse started before the request fell");
    check(!soft_reset_busy, "busy after the pulse");

    // No pulse without strobe 0 or bit 0
    pulses_at_start = full_pulses;
    checked_access(1'b1, 12'h008, 32'hFFFF_FFFF, 4'b1110);
    checked_access(1'b1, 12'h008, 32'hFFFF_FFFE, 4'b1111);
    checked_access(1'b0, 12'h008, '0, '0);
    apb_idle();
    wait_clk(300);
    check(full_pulses == pulses_at_start, "pulse without a soft reset write");

    // Back to back writes give separate pulses
    pulses_at_start = full_pulses;
    for (int n = 0; n < 3; n++)
      checked_access(1'b1, 12'h008, 32'h0000_0001, 4'b0001);
    checked_access(1'b0, 12'h004, '0, '0);
    checked_access(1'b0, 12'h010, '0, '0);
    apb_idle();
    settle_pulses();
    check(full_pulses == pulses_at_start + 3, $sformatf("%0d pulses for 3 writes", full_pulses - pulses_at_start));

    // Configuration and counters survive
    checked_access(1'b0, 12'h004, '0, '0);
    checked_access(1'b0, 12'h010, '0, '0);
    checked_access(1'b0, 12'h014, '0, '0);
    apb_idle();
    next_pclk();
  endtask

  // rst_n alone in each cycle of an access. The master holds the access,
  // which completes after the release on the cleared registers.
  task automatic test_core_reset();
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k <= transfer_cycles + 2; k++) begin
        logic [31:0] old_value = random_control();
        logic [31:0] data = random_control();
        logic [3:0]  strobe = 4'($urandom);
        logic [31:0] read_data;
        logic        error;
        bit          done;
        time         fall_time;
        int          pulses_before;
        bit          exact;

        checked_access(1'b1, 12'h004, old_value, 4'b0011);
        apb_idle();
        next_pclk();
        pulses_before = full_pulses;
        fork
          begin
            case (kind)
              0: apb_access(1'b1, 12'h004, data, strobe, read_data, error, done);
              1: apb_access(1'b0, 12'h004, '0, '0, read_data, error, done);
              default: apb_access(1'b1, 12'h008, 32'h1, 4'b0001, read_data, error, done);
            endcase
          end
          begin
            repeat (k) @(posedge pclk);
            #(2 + $urandom_range(pclk_ps - 4));
            fall_time = $time;
            rst_n = 1'b0;
            #(core_reset_length());
            rst_n = 1'b1;
          end
        join
        check(done && !error, "access lost over rst_n");
        exact = completion_time > fall_time;
        if (debug) $display("%0t kind %0d cycle %0d: reset at %0t, completion at %0t", $time, kind, k, fall_time, completion_time);
        if (completion_time < fall_time) begin
          // Completed pulses_at_start the reset, which then cleared the registers
          if (kind == 1)
            check(read_data == (old_value & 32'h0000_0701), "read before rst_n");
          model_enable = 1'b0;
          model_channel = 3'd0;
          if (kind == 2)
            soft_writes++;
        end else begin
          if (kind == 0) begin
            model_enable = 1'b0;
            model_channel = 3'd0;
            model_write(12'h004, data, strobe);
          end else if (kind == 1) begin
            check(read_data == 32'd0, $sformatf("read over rst_n gave %08h", read_data));
            model_enable = 1'b0;
            model_channel = 3'd0;
          end else begin
            model_enable = 1'b0;
            model_channel = 3'd0;
            soft_writes++;
          end
        end

        // Access in the first cycle after the completion
        checked_access(1'b0, 12'h004, '0, '0);
        checked_access(1'b0, 12'h010, '0, '0);
        apb_idle();
        settle_pulses();
        if (kind == 2) begin
          // A pulse cut by rst_n does not count. The repeated write gives one.
          if (exact)
            check(full_pulses - pulses_before == 1,
                  $sformatf("%0d pulses for a write repeated after rst_n", full_pulses - pulses_before));
          else
            check(full_pulses - pulses_before <= 1,
                  $sformatf("%0d pulses for one write, rst_n in cycle %0d", full_pulses - pulses_before, k));
          soft_writes = full_pulses;
        end
      end
    end
  endtask

  // presetn alone, or both resets, in each cycle of an access. The master
  // is reset too and drops the access.
  task automatic test_apb_reset(input bit with_core);
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k <= transfer_cycles + 2; k++) begin
        logic [31:0] old_value = random_control();
        logic [31:0] data = random_control();
        logic [3:0]  strobe = 4'($urandom);
        logic [31:0] read_data;
        logic        error;
        bit          done;
        time         fall_time;
        int          pulses_before;
        logic [31:0] written;

        checked_access(1'b1, 12'h004, old_value, 4'b0011);
        apb_idle();
        next_pclk();
        pulses_before = full_pulses;
        written = apply_strobe(old_value & 32'h0000_0701, data, strobe);
        fork
          begin
            case (kind)
              0: apb_access(1'b1, 12'h004, data, strobe, read_data, error, done);
              1: apb_access(1'b0, 12'h004, '0, '0, read_data, error, done);
              default: apb_access(1'b1, 12'h008, 32'h1, 4'b0001, read_data, error, done);
            endcase
          end
          begin
            repeat (k) @(posedge pclk);
            #(2 + $urandom_range(pclk_ps - 4));
            fall_time = $time;
            presetn = 1'b0;
            if (with_core) begin
              rst_n = 1'b0;
              #(core_reset_length());
              rst_n = 1'b1;
            end else begin
              #(4 * pclk_ps);
            end
            presetn = 1'b1;
          end
        join
        if (debug) $display("%0t kind %0d cycle %0d: reset at %0t, done %0b", $time, kind, k, fall_time, done);
        if (done)
          check(completion_time < fall_time, "access completed in reset");

        // Access in the first cycle after the release
        next_pclk();
        begin
          logic [31:0] control;
          bit          read_done;
          apb_access(1'b0, 12'h004, '0, '0, control, error, read_done);
          check(read_done && !error, "first access after presetn");
          if (with_core) begin
            check(control == 32'd0, $sformatf("CONTROL %08h after both resets", control));
          end else if (kind == 0 && done) begin
            check(control == written, $sformatf("CONTROL %08h after presetn, expected %08h",
                                                 control, written));
          end else if (kind == 0) begin
            check(control == (old_value & 32'h0000_0701) || control == written,
                  $sformatf("CONTROL %08h after presetn, expected %08h or %08h", control,
                            old_value & 32'h0000_0701, written));
          end else begin
            check(control == (old_value & 32'h0000_0701),
                  $sformatf("CONTROL %08h after presetn", control));
          end
          model_enable = control[0];
          model_channel = control[10:8];
        end
        checked_access(1'b1, 12'h004, data, 4'b0011);
        checked_access(1'b0, 12'h004, '0, '0);
        apb_idle();
        settle_pulses();
        if (kind == 2) begin
          if (with_core && !done)
            check(full_pulses == pulses_before, "pulse from a write lost in both resets");
          else
            check(full_pulses - pulses_before <= 1,
                  $sformatf("%0d pulses for one write, presetn in cycle %0d", full_pulses - pulses_before, k));
          soft_writes = full_pulses;
        end
      end
    end
  endtask

  // EVENTS
  // Random drops are held off here, and the queue is full only where the
  // test says, so that each drop and each full cycle is placed by the test.
  // The expected value holds DROPPED in bit 0 and QUEUE_FULL in bit 8.
  task automatic check_events(input logic [31:0] expected, input string step);
    logic [31:0] read_data;
    logic        error;
    bit          done;
    apb_access(1'b0, 12'h01C, '0, '0, read_data, error, done);
    check(done && !error && read_data == expected,
          $sformatf("EVENTS read %08h %s, expected %08h%s", read_data, step, expected,
                    events_difference(read_data, expected)));
    check(events_value(events_at_access, queue_full_at_access) == expected,
          $sformatf("EVENTS model gave %08h %s", events_value(events_at_access, queue_full_at_access), step));
  endtask

  task automatic drop_once();
    drop_cycle = clk_cycle + 2;
    wait_clk(4);
    check(last_drop_cycle == drop_cycle, "bench: drop not seen");
  endtask

  // One clk cycle with 8 messages queued
  task automatic fill_once();
    full_cycle = clk_cycle + 2;
    wait_clk(4);
    check(last_full_cycle == full_cycle, "bench: full queue not seen");
  endtask

  task automatic clear_events();
    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0011);
    check_events(32'h0, "after a clearing write");
  endtask

  // Clk edges from now up to the second pclk edge from now, the one at which
  // an access begun now raises its request, given that the acknowledge of
  // the last access has been seen low
  function automatic int clk_edges_ahead();
    return int'(($time - 1 + time'(2 * pclk_ps) - clk_rise) / time'(clk_ps));
  endfunction

  // An access to EVENTS with one drop, or one cycle with the queue full, at
  // the given clk edge after its start. A write clears the flag of that
  // event alone. The distance is counted from the cycle that performs the
  // access to the event.
  task automatic timed_events_access(input bit queue_event, input bit write, input int offset,
                                     output logic [31:0] read_data, output int distance, output int taken);
    longint start = clk_cycle;
    logic   error;
    bit     done;
    int     edges = (offset < 2) ? 2 : offset;
    longint event_cycle = start + longint'(edges);
    if (queue_event)
      full_cycle = event_cycle;
    else
      drop_cycle = event_cycle;
    apb_access(write, 12'h01C, queue_event ? 32'h0000_0100 : 32'h0000_0001, queue_event ? 4'b0010 : 4'b0001,
               read_data, error, done);
    check(done && !error, $sformatf("timed %s of EVENTS", write ? "write" : "read"));
    while (clk_cycle < event_cycle)
      @(posedge clk);
    next_pclk();
    if (queue_event)
      check(last_full_cycle == event_cycle, "bench: timed full queue not seen");
    else
      check(last_drop_cycle == event_cycle, "bench: timed drop not seen");
    distance = int'(event_cycle - accept_cycle);
    taken = int'(accept_cycle - start);
  endtask

  task automatic test_events();
    longint      start;
    int          ahead;
    int          delay;
    int          taken;
    int          tries;
    int          timed = 0;
    int          distance;
    logic [31:0] read_data;
    logic [31:0] flag;
    string       source_name;

    // Seven messages queued, one short of full
    drops_held = 1'b1;
    status_level = {4'd7, 5'h1F};
    wait_clk(4);

    // Clearing writes, with paddr[1:0] ignored
    checked_access(1'b1, 12'h01E, 32'hFFFF_FFFF, 4'b1111);
    check_events(1'b0, "after writing all ones at 01E");
    checked_access(1'b1, 12'h01C, 32'h0000_0000, 4'b1111);
    check_events(1'b0, "after writing 0 to a clear flag");

    // One drop sets it, reads leave it
    drop_once();
    check_events(1'b1, "after a drop");
    check_events(1'b1, "read twice");
    checked_access(1'b0, 12'h01F, '0, '0);

    // Writes that leave it
    checked_access(1'b1, 12'h01C, 32'hFFFF_FFFE, 4'b1111);
    checked_access(1'b1, 12'h01C, 32'h0000_0000, 4'b1111);
    checked_access(1'b1, 12'h01C, 32'hFFFF_FFFF, 4'b1110);
    checked_access(1'b1, 12'h004, 32'h0000_0001, 4'b0011);
    checked_access(1'b1, 12'h020, 32'hFFFF_FFFF, 4'b1111);
    checked_access(1'b1, 12'h03C, 32'hFFFF_FFFF, 4'b1111);
    checked_access(1'b0, 12'h020, '0, '0);
    check_events(1'b1, "after writes that do not clear it");
    clear_events();

    // Soft reset and presetn leave it
    drop_once();
    checked_access(1'b1, 12'h008, 32'h0000_0001, 4'b0001);
    apb_idle();
    settle_pulses();
    check_events(1'b1, "after a soft reset");
    apb_idle();
    presetn = 1'b0;
    #(4 * pclk_ps);
    presetn = 1'b1;
    next_pclk();
    check_events(1'b1, "after presetn");
    clear_events();
    apb_idle();
    presetn = 1'b0;
    #(4 * pclk_ps);
    presetn = 1'b1;
    next_pclk();
    check_events(1'b0, "after presetn with the flag clear");

    // rst_n clears it
    drop_once();
    check_events(1'b1, "before rst_n");
    apb_idle();
    rst_n = 1'b0;
    #(core_reset_length());
    rst_n = 1'b1;
    model_enable = 1'b0;
    model_channel = 3'd0;
    next_pclk();
    check_events(1'b0, "after rst_n");
    drop_once();
    check_events(1'b1, "after the first drop since rst_n");

    test_queue_full();

    // Drops and full queues around the cycle that performs the access. That
    // cycle is predicted from the clk phase at the start, with the delay after
    // the request taken from the last access, and a missed distance is tried again.
    clear_events();
    wait_clk(4);
    repeat (2) next_pclk();
    ahead = clk_edges_ahead();
    start = clk_cycle;
    checked_access(1'b0, 12'h01C, '0, '0);
    delay = int'(accept_cycle - start) - ahead;
    for (int source = 0; source < 2; source++) begin
      flag = (source == 1) ? 32'h0000_0100 : 32'h0000_0001;
      source_name = (source == 1) ? "full queue" : "drop";
      for (int target = -2; target <= 2; target++) begin
        for (int kind = 0; kind < 2; kind++) begin
          tries = 0;
          do begin
            clear_events();
            wait_clk(4);
            repeat (2) next_pclk();
            ahead = clk_edges_ahead();
            timed_events_access(source == 1, kind == 0, ahead + delay + target, read_data, distance, taken);
            delay = taken - ahead;
            if (kind == 0) begin
              check_events((distance >= 0) ? flag : 32'h0,
                           $sformatf("after a clearing write with a %s at distance %0d", source_name, distance));
            end else begin
              check(read_data == ((distance < 0) ? flag : 32'h0),
                    $sformatf("EVENTS read %08h with a %s at distance %0d%s", read_data, source_name, distance,
                              events_difference(read_data, (distance < 0) ? flag : 32'h0)));
              check(read_data == events_value(events_at_access, queue_full_at_access),
                    $sformatf("EVENTS model gave %08h with a %s at distance %0d",
                              events_value(events_at_access, queue_full_at_access), source_name, distance));
              check_events(flag, $sformatf("after a read with a timed %s", source_name));
            end
            tries++;
            timed++;
          end while (distance != target && tries < 4);
          check(distance == target, $sformatf("bench: no %s at distance %0d for a %s", source_name, target,
                                              kind == 0 ? "write" : "read"));
        end
      end
    end
    $display("%0d timed accesses to EVENTS for 10 drop and 10 full queue distances", timed);

    clear_events();
    drops_held = 1'b0;
  endtask

  // QUEUE_FULL
  task automatic test_queue_full();
    logic [31:0] read_data;
    logic        error;
    bit          done;
    bit          read_done;
    time         fall_time;

    // Set by a cycle with 8 messages queued, not by 7, and left by reads
    clear_events();
    wait_clk(8);
    check_events(32'h0, "with 7 messages queued");
    fill_once();
    check_events(32'h100, "after a cycle with 8 messages queued");
    check_events(32'h100, "read twice with QUEUE_FULL set");

    // Writes that leave it: bit 8 written 0, or without pstrb[1]
    checked_access(1'b1, 12'h01C, 32'h0000_0000, 4'b0010);
    checked_access(1'b1, 12'h01C, 32'hFFFF_FEFF, 4'b1111);
    checked_access(1'b1, 12'h01C, 32'hFFFF_FFFF, 4'b1101);
    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0001);
    checked_access(1'b1, 12'h018, 32'hFFFF_FFFF, 4'b1111);
    checked_access(1'b1, 12'h11C, 32'hFFFF_FFFF, 4'b1111);
    // bit 8 of CONTROL and SOFT_RESET, which only a write to EVENTS may act on
    checked_access(1'b1, 12'h004, 32'h0000_0100, 4'b0010);
    checked_access(1'b1, 12'h008, 32'h0000_0100, 4'b0010);
    check_events(32'h100, "after writes that do not clear QUEUE_FULL");

    // Clearing writes of bit 8, with paddr[1:0] ignored
    checked_access(1'b1, 12'h01C, 32'h0000_0100, 4'b0010);
    check_events(32'h0, "after writing 100 with pstrb 0010");
    fill_once();
    checked_access(1'b1, 12'h01E, 32'h0000_0101, 4'b0010);
    check_events(32'h0, "after writing 101 with pstrb 0010 at 01E");

    // A write that clears one flag leaves the other
    drop_once();
    fill_once();
    check_events(32'h101, "after a drop and a full queue");
    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0001);
    check_events(32'h100, "after writing 101 with pstrb 0001");
    drop_once();
    checked_access(1'b1, 12'h01C, 32'h0000_0100, 4'b0010);
    check_events(32'h001, "after writing 100 with pstrb 0010, both flags set");
    fill_once();
    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0010);
    check_events(32'h001, "after writing 101 with pstrb 0010, both flags set");
    fill_once();
    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0011);
    check_events(32'h0, "after writing 101 with pstrb 0011");

    // A queue that stays full keeps it through a clearing write
    status_level = {4'd8, 5'h00};
    wait_clk(4);
    checked_access(1'b1, 12'h01C, 32'h0000_0101, 4'b0011);
    check_events(32'h100, "after a clearing write with the queue full");
    status_level = {4'd7, 5'h1F};
    wait_clk(4);
    check_events(32'h100, "once the queue is no longer full");

    // Soft reset and presetn leave it, set or clear
    checked_access(1'b1, 12'h008, 32'h0000_0001, 4'b0001);
    apb_idle();
    settle_pulses();
    check_events(32'h100, "after a soft reset with QUEUE_FULL set");
    apb_idle();
    presetn = 1'b0;
    #(4 * pclk_ps);
    presetn = 1'b1;
    next_pclk();
    check_events(32'h100, "after presetn with QUEUE_FULL set");
    clear_events();
    checked_access(1'b1, 12'h008, 32'h0000_0001, 4'b0001);
    apb_idle();
    settle_pulses();
    check_events(32'h0, "after a soft reset with QUEUE_FULL clear");

    // rst_n clears it
    fill_once();
    apb_idle();
    rst_n = 1'b0;
    #(core_reset_length());
    rst_n = 1'b1;
    model_enable = 1'b0;
    model_channel = 3'd0;
    next_pclk();
    check_events(32'h0, "after rst_n with QUEUE_FULL set");

    // rst_n in each pclk cycle of a read of EVENTS. A read held over the
    // reset is issued again and finds the flag clear.
    for (int k = 0; k <= transfer_cycles + 1; k++) begin
      fill_once();
      check_events(32'h100, "before rst_n under a read");
      fork
        apb_access(1'b0, 12'h01C, '0, '0, read_data, error, done);
        begin
          repeat (k) @(posedge pclk);
          #(2 + $urandom_range(pclk_ps - 4));
          fall_time = $time;
          rst_n = 1'b0;
          #(core_reset_length());
          rst_n = 1'b1;
        end
      join
      model_enable = 1'b0;
      model_channel = 3'd0;
      check(done && !error, "EVENTS read lost over rst_n");
      if (completion_time < fall_time)
        check(read_data == 32'h100, $sformatf("EVENTS read %08h before rst_n in cycle %0d, expected QUEUE_FULL alone",
                                              read_data, k));
      else
        check(read_data == 32'h0, $sformatf("EVENTS read %08h over rst_n in cycle %0d, expected QUEUE_FULL clear",
                                            read_data, k));
      next_pclk();
      check_events(32'h0, "after rst_n under a read");
    end

    // presetn in each pclk cycle of a read or a clearing write of EVENTS. The
    // read leaves the flag. The write may or may not have been performed, so
    // the model is brought back by a clearing write of both flags.
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k <= transfer_cycles + 1; k++) begin
        fill_once();
        check_events(32'h100, "before presetn under an access");
        fork
          apb_access(kind == 1, 12'h01C, 32'h0000_0100, 4'b0010, read_data, error, done);
          begin
            repeat (k) @(posedge pclk);
            #(2 + $urandom_range(pclk_ps - 4));
            presetn = 1'b0;
            #(4 * pclk_ps);
            presetn = 1'b1;
          end
        join
        next_pclk();
        apb_access(1'b0, 12'h01C, '0, '0, read_data, error, read_done);
        check(read_done && !error, "first EVENTS read after presetn");
        if (kind == 0 || !done)
          check(read_data == 32'h100 || (kind == 1 && read_data == 32'h0),
                $sformatf("EVENTS %08h after presetn in cycle %0d of a %s, expected QUEUE_FULL alone%s", read_data,
                          k, kind == 1 ? "clearing write" : "read", kind == 1 ? " or clear" : ""));
        else
          check(read_data == 32'h0, $sformatf("EVENTS %08h after a clearing write completed before presetn, expected QUEUE_FULL clear",
                                              read_data));
        clear_events();
      end
    end
  endtask

  task automatic release_resets();
    // Random start state, both resets at their minimum length
    presetn = 1'b0;
    rst_n = 1'b0;
    fork
      #(core_reset_length()) rst_n = 1'b1;
      #(4 * pclk_ps + $urandom_range(pclk_ps)) presetn = 1'b1;
    join
    model_enable = 1'b0;
    model_channel = 3'd0;
    next_pclk();
    started = 1'b1;
  endtask

  initial begin
    #1;
    $display("pclk %0d ps, clk %0d ps, seed %0d", pclk_ps, clk_ps, seed);
    release_resets();
    pulses_on = 1'b1;

    measure_transfer();
    test_registers();
    test_soft_reset();
    test_random_traffic();
    test_core_reset();
    test_apb_reset(1'b0);
    test_apb_reset(1'b1);
    test_registers_after();
    test_events();

    settle_pulses();
    check(!in_pulse && !soft_reset_busy, "soft reset still running at the end");
    $display("%0d soft reset pulses, %0d cut short by rst_n", full_pulses, cut_pulses);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "apb_regs_tb failed");
    $finish;
  end

  task automatic test_registers_after();
    // Counters keep counting after all the resets
    checked_access(1'b0, 12'h010, '0, '0);
    checked_access(1'b0, 12'h014, '0, '0);
    checked_access(1'b1, 12'h004, 32'h0000_0601, 4'b0011);
    checked_access(1'b0, 12'h004, '0, '0);
    apb_idle();
    next_pclk();
  endtask

  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "apb_regs_tb timed out");
  end

endmodule
