// Unit testbench of log_polar against maps from the reference model.
module log_polar_tb;

  logic         clk;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic         slot = 1'b0;
  logic         busy;
  logic         rd_en;
  logic [5:0]   rd_row;
  logic [5:0]   rd_col;
  logic [17:0]  ref_re;
  logic [17:0]  ref_im;
  logic [17:0]  cur_re;
  logic [17:0]  cur_im;
  logic         wr_en;
  logic         wr_slot;
  logic [7:0]   wr_addr;
  logic [127:0] wr_ref;
  logic [127:0] wr_cur;

  log_polar dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // VECTORS
  logic [71:0]  spectra [$];
  logic [127:0] expected_ref [$];
  logic [127:0] expected_cur [$];
  string        vector_dir;
  int           case_count;

  task automatic load();
    int file;
    logic [17:0] a;
    logic [17:0] b;
    logic [17:0] c;
    logic [17:0] d;
    logic [127:0] ref_word;
    logic [127:0] cur_word;
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/rtl_c/vectors";
    file = $fopen({vector_dir, "/log_polar_spectra.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/log_polar_spectra.hex", vector_dir);
    while (!$feof(file)) begin
      if ($fscanf(file, "%h %h %h %h\n", a, b, c, d) == 4)
        spectra.push_back({a, b, c, d});
    end
    $fclose(file);
    file = $fopen({vector_dir, "/log_polar_maps.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/log_polar_maps.hex", vector_dir);
    while (!$feof(file)) begin
      if ($fscanf(file, "%h %h\n", ref_word, cur_word) == 2) begin
        expected_ref.push_back(ref_word);
        expected_cur.push_back(cur_word);
      end
    end
    $fclose(file);
    case_count = spectra.size() / 4096;
    if (case_count == 0 || spectra.size() != 4096 * case_count || expected_ref.size() != 256 * case_count)
      $fatal(1, "vector files disagree: %0d samples, %0d words", spectra.size(), expected_ref.size());
  endtask

  // SPECTRUM STORE
  // Data is valid exactly six cycles after rd_en and is noise otherwise.
  logic [71:0] spectrum [4096];
  logic        read_valid [5];
  logic [11:0] read_address [5];

  always_ff @(posedge clk) begin
    read_valid[0] <= rd_en;
    read_address[0] <= {rd_row, rd_col};
    for (int stage = 1; stage < 5; stage++) begin
      read_valid[stage] <= read_valid[stage - 1];
      read_address[stage] <= read_address[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    {ref_re, ref_im, cur_re, cur_im} <= {$urandom, $urandom, $urandom[7:0]};
    if (read_valid[4])
      {ref_re, ref_im, cur_re, cur_im} <= spectrum[read_address[4]];
  end

  // MAP SINK
  logic [127:0] written_ref [256];
  logic [127:0] written_cur [256];
  int           write_count [256] = '{default: 0};
  int           write_base [256];
  int           reads = 0;
  int           read_base;
  int           errors = 0;
  int           sink_errors = 0;

  always_ff @(posedge clk) begin
    if (rd_en)
      reads <= reads + 1;
    if (wr_en) begin
      written_ref[wr_addr] <= wr_ref;
      written_cur[wr_addr] <= wr_cur;
      write_count[wr_addr] <= write_count[wr_addr] + 1;
      if (wr_slot !== slot) begin
        $error("write to slot %0d, job slot %0d", wr_slot, slot);
        sink_errors <= sink_errors + 1;
      end
    end
  end

  // SEQUENCE
  // Stimulus changes and checks happen one time unit after the edge, so
  // that they never race the design's own registers.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic run_case(int number, int abort_after);
    int cycles;
    int case_errors;
    for (int address = 0; address < 4096; address++)
      spectrum[address] = spectra[4096 * number + address];
    for (int word = 0; word < 256; word++)
      write_base[word] = write_count[word];
    read_base = reads;
    start <= 1'b1;
    slot <= number[0];
    step();
    start <= 1'b0;
    cycles = 1;
    while (busy) begin
      step();
      cycles++;
      if (abort_after != 0 && cycles == abort_after) begin
        rst <= 1'b1;
        repeat (2) step();
        rst <= 1'b0;
        step();
        if (busy || rd_en || wr_en) begin
          $error("case %0d: still active after a reset in mid-job", number);
          errors++;
        end
        $display("case %0d: reset after %0d cycles", number, abort_after);
        repeat (8) step();
        return;
      end
      if (cycles > 20000)
        $fatal(1, "case %0d: log_polar still busy after %0d cycles", number, cycles);
    end
    case_errors = 0;
    for (int word = 0; word < 256; word++) begin
      if (write_count[word] - write_base[word] != 1) begin
        $error("case %0d: word %0d written %0d times", number, word, write_count[word] - write_base[word]);
        case_errors++;
      end else if (written_ref[word] !== expected_ref[256 * number + word]
                   || written_cur[word] !== expected_cur[256 * number + word]) begin
        if (case_errors < 8)
          $error("case %0d word %0d: ref %h cur %h, expected ref %h cur %h", number, word,
                 written_ref[word], written_cur[word], expected_ref[256 * number + word],
                 expected_cur[256 * number + word]);
        case_errors++;
      end
    end
    if (reads - read_base != 16384) begin
      $error("case %0d: %0d reads, expected 16384", number, reads - read_base);
      case_errors++;
    end
    $display("case %0d: %0d reads, %0d cycles, %0d words wrong", number, reads - read_base, cycles, case_errors);
    errors += case_errors;
    repeat ($urandom % 5) step();
  endtask

  initial begin
    load();
    repeat (4) step();
    rst <= 1'b0;
    repeat (2) step();
    for (int number = 0; number < case_count; number++)
      run_case(number, 0);
    // A reset in mid-job, then the same job again from the start
    run_case(0, 100 + $urandom % 16000);
    run_case(0, 0);
    errors += sink_errors;
    if (errors == 0)
      $display("log_polar_tb: %0d passed, 0 failed", case_count + 1);
    else
      $display("log_polar_tb: 0 passed, %0d failed", errors);
    $finish;
  end

endmodule
