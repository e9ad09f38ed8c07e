// Unit testbench of cross_power against vectors from the reference model.
module cross_power_tb;

  logic        clk;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [17:0] cur_re = '0;
  logic [17:0] cur_im = '0;
  logic [17:0] ref_re = '0;
  logic [17:0] ref_im = '0;
  logic [5:0]  in_index = '0;
  logic [3:0]  in_tag = '0;
  logic        out_valid;
  logic [17:0] out_re;
  logic [17:0] out_im;
  logic [5:0]  out_index;
  logic [3:0]  out_tag;
  logic        busy;

  cross_power dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  // VECTORS
  typedef struct {
    logic        valid;
    logic [5:0]  index;
    logic [3:0]  tag;
    logic [17:0] a;
    logic [17:0] b;
    logic [17:0] c;
    logic [17:0] d;
  } stimulus_t;

  typedef struct {
    int          cycle;
    logic [5:0]  index;
    logic [3:0]  tag;
    logic [17:0] re;
    logic [17:0] im;
  } result_t;

  stimulus_t stimulus [$];
  result_t   expected [$];

  string vector_dir;
  int    errors = 0;
  int    checked = 0;
  int    cycle = 0;

  task automatic load();
    int file;
    int fields;
    logic valid;
    stimulus_t entry;
    result_t result;
    if (!$value$plusargs("vectors=%s", vector_dir))
      vector_dir = "build/fft64_cross";
    file = $fopen({vector_dir, "/cross_power_stimulus.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/cross_power_stimulus.hex", vector_dir);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n", valid, entry.index, entry.tag,
                       entry.a, entry.b, entry.c, entry.d);
      entry.valid = valid;
      if (fields == 7)
        stimulus.push_back(entry);
    end
    $fclose(file);
    file = $fopen({vector_dir, "/cross_power_expected.hex"}, "r");
    if (file == 0)
      $fatal(1, "cannot open %s/cross_power_expected.hex", vector_dir);
    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h\n", result.cycle, result.index, result.tag,
                       result.re, result.im);
      if (fields == 5)
        expected.push_back(result);
    end
    $fclose(file);
    if (stimulus.size() == 0 || expected.size() == 0)
      $fatal(1, "empty vector files in %s", vector_dir);
  endtask

  // OUTPUT CHECK
  task automatic check_output();
    result_t want;
    if (expected.size() != 0 && expected[0].cycle == cycle) begin
      want = expected.pop_front();
      checked++;
      if (!out_valid || out_index !== want.index || out_tag !== want.tag
          || out_re !== want.re || out_im !== want.im) begin
        errors++;
        if (errors <= 10)
          $display("cycle %0d: got valid %b index %0d tag %h re %h im %h, expected index %0d tag %h re %h im %h",
                   cycle, out_valid, out_index, out_tag, out_re, out_im,
                   want.index, want.tag, want.re, want.im);
      end
    end else if (out_valid) begin
      errors++;
      if (errors <= 10)
        $display("cycle %0d: unexpected output", cycle);
    end
  endtask

  initial begin
    load();
    $display("cross_power_tb: %0d stimulus cycles, %0d expected outputs", stimulus.size(), expected.size());

    // RESET
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // STREAM
    foreach (stimulus[k]) begin
      @(negedge clk);
      if (k != 0)
        cycle++;
      check_output();
      in_valid = stimulus[k].valid;
      in_index = stimulus[k].index;
      in_tag = stimulus[k].tag;
      cur_re = stimulus[k].a;
      cur_im = stimulus[k].b;
      ref_re = stimulus[k].c;
      ref_im = stimulus[k].d;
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
    in_valid = 1'b1;
    repeat (8) @(negedge clk);
    in_valid = 1'b0;
    rst = 1'b1;
    @(negedge clk);
    rst = 1'b0;
    if (busy) begin
      errors++;
      $display("busy high after rst");
    end
    repeat (30) begin
      @(negedge clk);
      if (out_valid) begin
        errors++;
        $display("output after rst");
      end
    end

    $display("cross_power_tb: %0d outputs checked, %0d errors", checked, errors);
    if (errors == 0)
      $display("PASS cross_power_tb");
    else
      $fatal(1, "FAIL cross_power_tb");
    $finish;
  end

endmodule
