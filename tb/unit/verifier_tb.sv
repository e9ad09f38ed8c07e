// Unit testbench of the verifier against vectors from the reference model.
module verifier_tb;

  parameter int LANES = 5;

  logic         clk;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic         start_slot = 1'b0;
  logic [15:0]  start_tag = '0;
  logic [47:0]  cand_index = '0;
  logic [71:0]  cand_value = '0;
  logic [2:0]   channel = '0;
  logic         busy;
  logic         rd_en;
  logic         rd_slot;
  logic [7:0]   rd_addr;
  logic [127:0] ref_data;
  logic [127:0] cur_data;
  logic         msg_valid;
  logic [63:0]  msg_data;
  logic         msg_ready = 1'b0;

  verifier #(.LANES(LANES)) dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // VECTORS
  typedef struct {
    logic        slot;
    logic [2:0]  channel;
    logic [15:0] tag;
    int          ready_mode;
    logic [47:0] index;
    logic [71:0] value;
  } case_t;

  case_t        cases [$];
  logic [127:0] pixels [$];
  logic [63:0]  expected [$];
  string        vector_dir;

  task automatic load();
    int file;
    int fields;
    case_t entry;
    logic [127:0] word;
    logic [63:0] message;
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/rtl_c/vectors";
    file = $fopen({vector_dir, "/verifier_cases.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/verifier_cases.hex", vector_dir);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", entry.slot, entry.channel, entry.tag,
                       entry.ready_mode, entry.index, entry.value);
      if (fields == 6)
        cases.push_back(entry);
    end
    $fclose(file);
    file = $fopen({vector_dir, "/verifier_pixels.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/verifier_pixels.hex", vector_dir);
    while (!$feof(file)) begin
      if ($fscanf(file, "%h\n", word) == 1)
        pixels.push_back(word);
    end
    $fclose(file);
    file = $fopen({vector_dir, "/verifier_expected.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/verifier_expected.hex", vector_dir);
    while (!$feof(file)) begin
      if ($fscanf(file, "%h\n", message) == 1)
        expected.push_back(message);
    end
    $fclose(file);
    if (cases.size() == 0 || pixels.size() != 512 * cases.size() || expected.size() != 4 * cases.size())
      $fatal(1, "vector files disagree: %0d cases, %0d words, %0d messages",
             cases.size(), pixels.size(), expected.size());
  endtask

  // PIXEL STORE
  // Both slots hold the case's windows in the slot under test and noise in
  // the other. Data is valid exactly three cycles after rd_en and is noise
  // in every other cycle.
  logic [127:0] ref_memory [2][256];
  logic [127:0] cur_memory [2][256];
  logic         read_valid [3];
  logic         read_slot [3];
  logic [7:0]   read_addr [3];

  always_ff @(posedge clk) begin
    read_valid[0] <= rd_en;
    read_slot[0] <= rd_slot;
    read_addr[0] <= rd_addr;
    for (int stage = 1; stage < 3; stage++) begin
      read_valid[stage] <= read_valid[stage - 1];
      read_slot[stage] <= read_slot[stage - 1];
      read_addr[stage] <= read_addr[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    ref_data <= {$urandom, $urandom, $urandom, $urandom};
    cur_data <= {$urandom, $urandom, $urandom, $urandom};
    if (read_valid[1]) begin
      ref_data <= ref_memory[read_slot[1]][read_addr[1]];
      cur_data <= cur_memory[read_slot[1]][read_addr[1]];
    end
  end

  // MESSAGE SINK
  int ready_mode = 0;
  int cycle = 0;
  int case_start = 0;
  int errors = 0;
  int case_number = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    case (ready_mode)
      0: msg_ready <= 1'b1;
      1: msg_ready <= ($urandom % 2) == 0;
      2: msg_ready <= ($urandom % 8) == 0;
      default: msg_ready <= cycle - case_start > 6000 && ($urandom % 4) == 0;
    endcase
  end

  int sink_errors = 0;
  int hold_errors = 0;
  int messages_total = 0;
  int case_first = 0;

  always_ff @(posedge clk) begin
    if (msg_valid && msg_ready) begin
      if (messages_total - case_first >= 4) begin
        $error("case %0d: message %0d beyond four: %h", case_number, messages_total - case_first, msg_data);
        sink_errors <= sink_errors + 1;
      end else if (msg_data !== expected[4 * case_number + messages_total - case_first]) begin
        $error("case %0d rank %0d: got %h, expected %h", case_number, messages_total - case_first, msg_data,
               expected[4 * case_number + messages_total - case_first]);
        sink_errors <= sink_errors + 1;
      end
      messages_total <= messages_total + 1;
    end
  end

  // The message may not change or go away while it waits.
  logic        held_valid = 1'b0;
  logic [63:0] held_data;

  always_ff @(posedge clk) begin
    held_valid <= msg_valid && !msg_ready;
    held_data <= msg_data;
    if (held_valid && !(msg_valid && msg_data == held_data)) begin
      $error("message changed or dropped while waiting");
      hold_errors <= hold_errors + 1;
    end
  end

  // SEQUENCE
  int verified_count;
  int busy_cycles;

  function automatic int count_verified(logic [47:0] index);
    int count = 0;
    for (int rank = 0; rank < 4; rank++) begin
      int x = int'(index[12*rank +: 6]);
      int y = int'(index[12*rank + 6 +: 6]);
      x = x < 32 ? x : x - 64;
      y = y < 32 ? y : y - 64;
      if (x >= -14 && x <= 14 && y >= -14 && y <= 14)
        count++;
    end
    return count;
  endfunction

  // Stimulus changes and checks happen one time unit after the edge, so
  // that they never race the design's own registers.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic run_case(int number, int abort_after);
    case_t entry;
    int budget;
    budget = 640 * ((20 + LANES - 1) / LANES) + 64;
    entry = cases[number];
    for (int address = 0; address < 256; address++) begin
      ref_memory[entry.slot][address] = pixels[512 * number + address];
      cur_memory[entry.slot][address] = pixels[512 * number + 256 + address];
      ref_memory[!entry.slot][address] = {$urandom, $urandom, $urandom, $urandom};
      cur_memory[!entry.slot][address] = {$urandom, $urandom, $urandom, $urandom};
    end
    case_number <= number;
    case_first = messages_total;
    ready_mode <= entry.ready_mode;
    case_start <= cycle;
    start <= 1'b1;
    start_slot <= entry.slot;
    start_tag <= entry.tag;
    cand_index <= entry.index;
    cand_value <= entry.value;
    channel <= entry.channel;
    step();
    start <= 1'b0;
    start_slot <= 1'bx;
    start_tag <= 'x;
    busy_cycles = 1;
    while (busy) begin
      step();
      busy_cycles++;
      if (abort_after != 0 && busy_cycles == abort_after) begin
        rst <= 1'b1;
        repeat (2) step();
        rst <= 1'b0;
        step();
        if (busy || msg_valid || rd_en) begin
          $error("case %0d: still active after a reset in mid-job", number);
          errors++;
        end
        $display("case %0d: reset after %0d cycles", number, abort_after);
        repeat (2) step();
        return;
      end
      if (busy_cycles > 100000)
        $fatal(1, "case %0d: verifier still busy after %0d cycles", number, busy_cycles);
    end
    if (messages_total - case_first != 4) begin
      $error("case %0d: %0d messages", number, messages_total - case_first);
      errors++;
    end
    verified_count = count_verified(entry.index);
    $display("case %0d: %0d verified, %0d cycles, ready mode %0d", number, verified_count,
             busy_cycles, entry.ready_mode);
    // Four verified candidates within 640*ceil(20/LANES) + 64 cycles
    if (entry.ready_mode == 0 && verified_count == 4 && busy_cycles > budget) begin
      $error("case %0d: %0d cycles, over the budget of %0d", number, busy_cycles, budget);
      errors++;
    end
    if (entry.ready_mode == 0 && busy_cycles > 8192) begin
      $error("case %0d: %0d cycles, over 8192", number, busy_cycles);
      errors++;
    end
    cand_index <= 'x;
    cand_value <= 'x;
    repeat ($urandom % 5) step();
  endtask

  initial begin
    load();
    repeat (4) step();
    rst <= 1'b0;
    repeat (2) step();
    for (int number = 0; number < cases.size(); number++)
      run_case(number, 0);
    // A reset in mid-job, then the same job again from the start
    run_case(0, 700 + $urandom % 1000);
    run_case(0, 0);
    run_case(cases.size() - 1, 640 * ((20 + LANES - 1) / LANES) - 20 + $urandom % 30);
    run_case(cases.size() - 1, 0);
    errors += sink_errors + hold_errors;
    if (errors == 0)
      $display("verifier_tb LANES=%0d: %0d passed, 0 failed", LANES, cases.size() + 2);
    else
      $display("verifier_tb LANES=%0d: 0 passed, %0d failed", LANES, errors);
    $finish;
  end

endmodule
