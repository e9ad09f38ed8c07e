// Unit testbench of fft64 against vectors from the reference model.
module fft64_tb;

  logic        clk;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [5:0]  in_index = '0;
  logic        in_inverse = 1'b0;
  logic [17:0] in_re = '0;
  logic [17:0] in_im = '0;
  logic [3:0]  in_tag = '0;
  logic        out_valid;
  logic [5:0]  out_index;
  logic        out_inverse;
  logic [17:0] out_re;
  logic [17:0] out_im;
  logic [3:0]  out_tag;
  logic        busy;

  fft64 dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // VECTORS
  typedef struct {
    int          cycle;
    logic [5:0]  index;
    logic        inverse;
    logic [3:0]  tag;
    logic [17:0] re;
    logic [17:0] im;
  } sample_t;

  sample_t stimulus [$];
  sample_t expected [$];
  logic    stimulus_valid [$];

  string vector_dir;
  int    errors = 0;
  int    checked = 0;
  int    cycle = 0;

  task automatic load();
    int file;
    int fields;
    logic valid;
    sample_t entry;
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/fft64_cross";
    file = $fopen({vector_dir, "/fft64_stimulus.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/fft64_stimulus.hex", vector_dir);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", valid, entry.index, entry.inverse,
                       entry.tag, entry.re, entry.im);
      if (fields == 6) begin
        stimulus.push_back(entry);
        stimulus_valid.push_back(valid);
      end
    end
    $fclose(file);
    file = $fopen({vector_dir, "/fft64_expected.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/fft64_expected.hex", vector_dir);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", entry.cycle, entry.index, entry.inverse,
                       entry.tag, entry.re, entry.im);
      if (fields == 6)
        expected.push_back(entry);
    end
    $fclose(file);
    if (stimulus.size() == 0 || expected.size() == 0)
      $fatal(1, "empty vector files in %s", vector_dir);
  endtask

  // OUTPUT CHECK
  // Outputs are compared in the cycle in which the model expects them.
  task automatic check_output();
    sample_t want;
    if (expected.size() != 0 && expected[0].cycle == cycle) begin
      want = expected.pop_front();
      checked++;
      if (!out_valid || out_index !== want.index || out_inverse !== want.inverse
          || out_tag !== want.tag || out_re !== want.re || out_im !== want.im) begin
        errors++;
        if (errors <= 10)
          $display("cycle %0d: got valid %b index %0d inverse %b tag %h re %h im %h, expected index %0d inverse %b tag %h re %h im %h",
                   cycle, out_valid, out_index, out_inverse, out_tag, out_re, out_im,
                   want.index, want.inverse, want.tag, want.re, want.im);
      end
    end else if (out_valid) begin
      errors++;
      if (errors <= 10)
        $display("cycle %0d: unexpected output", cycle);
    end
  endtask

  initial begin
    load();
    $display("fft64_tb: %0d stimulus cycles, %0d expected outputs", stimulus.size(), expected.size());

    // RESET
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // STREAM
    // The vectors count cycles from the first stimulus line.
    foreach (stimulus[k]) begin
      @(negedge clk);
      if (k != 0)
        cycle++;
      check_output();
      in_valid = stimulus_valid[k];
      in_index = stimulus[k].index;
      in_inverse = stimulus[k].inverse;
      in_tag = stimulus[k].tag;
      in_re = stimulus[k].re;
      in_im = stimulus[k].im;
    end
    @(negedge clk);
    cycle++;
    check_output();
    in_valid = 1'b0;
    if (expected.size() != 0) begin
      errors++;
      $display("%0d expected outputs never came", expected.size());
    end
    if (busy) begin
      errors++;
      $display("busy still high after the last output");
    end

    // RESET IN FLIGHT
    // A frame is cut by rst; nothing of it may come out.
    for (int p = 0; p < 40; p++) begin
      in_valid = 1'b1;
      in_index = 6'(p);
      @(negedge clk);
      if (out_valid) begin
        errors++;
        $display("output before the reset test could produce one");
      end
    end
    in_valid = 1'b0;
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    if (busy) begin
      errors++;
      $display("busy high after rst");
    end
    for (int k = 0; k < 100; k++) begin
      in_index = in_index + 6'd1;
      @(negedge clk);
      if (out_valid) begin
        errors++;
        $display("output after rst");
      end
    end

    $display("fft64_tb: %0d outputs checked, %0d errors", checked, errors);
    if (errors == 0)
      $display("PASS fft64_tb");
    else
      $fatal(1, "FAIL fft64_tb");
    $finish;
  end

endmodule
