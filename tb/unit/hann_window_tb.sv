// Unit testbench of hann_window: latency, order and values of the windowed samples.
module hann_window_tb;

  localparam int LATENCY = 21;               // issue to sample, as the spectrum path

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         issue_valid = 1'b0;
  logic [2:0]   issue_pass = 3'd1;
  logic [11:0]  issue_pos = '0;
  logic         issue_slot = 1'b0;
  logic         issue_maps = 1'b0;
  logic         rd_en;
  logic         rd_slot;
  logic         rd_which;
  logic [7:0]   rd_addr;
  logic [127:0] rd_data;
  logic         sample_valid;
  logic [17:0]  sample_re;
  logic [3:0]   sample_tag;

  hann_window dut (.*);

  always #5 clk = !clk;

  // PIXELS
  // Four windows, as slot*2 + which, with data 3 cycles after the read.
  logic [7:0]   pixels [4][64][64];
  logic [127:0] read_line [3];
  logic         read_valid [3];

  always @(posedge clk) begin
    read_valid[0] <= rd_en;
    read_valid[1] <= read_valid[0];
    read_valid[2] <= read_valid[1];
    for (int i = 0; i < 16; i++)
      read_line[0][8*i +: 8] <= pixels[{rd_slot, rd_which}][rd_addr[7:2]][16*rd_addr[1:0] + i];
    read_line[1] <= read_line[0];
    if (read_valid[1])
      read_line[2] <= read_line[1];
  end

  assign rd_data = read_line[2];

  // REFERENCE
  int weight [64];

  function automatic int expected_sample(input int window, input int position);
    int x;
    int y;
    longint wxy;
    x = position % 64;
    y = position / 64;
    wxy = (longint'(weight[x]) * weight[y] + 32768) >>> 16;
    return int'((longint'(pixels[window][y][x]) * wxy + 64) >>> 7);
  endfunction

  // CHECK
  typedef struct {
    int         cycle;
    int         window;
    int         position;
    logic [3:0] tag;
  } sample_t;

  sample_t pending [$];
  int      cycle = 0;
  int      errors = 0;
  int      checked = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (issue_valid && (issue_pass == 3'd1 || issue_pass == 3'd2))
      pending.push_back('{cycle + LATENCY, 2 * issue_slot + (issue_pass == 3'd2 ? 1 : 0),
                          int'(issue_pos), {issue_maps, issue_pass}});
    if (!rst && sample_valid) begin
      if (pending.size() == 0) begin
        $display("FAIL: sample at cycle %0d with none expected", cycle);
        errors++;
      end else begin
        sample_t want;
        want = pending.pop_front();
        if (want.cycle != cycle || int'(sample_re) != expected_sample(want.window, want.position)
            || sample_tag != want.tag) begin
          if (errors < 10)
            $display("FAIL: cycle %0d window %0d position %0d: %0d tag %h, expected %0d tag %h at cycle %0d",
                     cycle, want.window, want.position, sample_re, sample_tag,
                     expected_sample(want.window, want.position), want.tag, want.cycle);
          errors++;
        end
        checked++;
      end
    end
  end

  // STIMULUS
  // Passes 1 and 2 back to back as the sequencer issues them, then a pass 3
  // that the window must ignore.
  task automatic run_pass(input logic [2:0] pass, input logic slot, input logic maps);
    for (int t = 0; t < 4096; t++) begin
      issue_valid <= 1'b1;
      issue_pass <= pass;
      issue_pos <= 12'(t);
      issue_slot <= slot;
      issue_maps <= maps;
      @(posedge clk);
    end
  endtask

  initial begin
    for (int n = 0; n < 64; n++)
      weight[n] = int'($floor(65536.0 * 0.5 * (1.0 - $cos(2.0 * 3.141592653589793 * n / 64.0)) + 0.5));
    for (int n = 0; n < 64; n++)
      if (weight[n] > 65535)
        weight[n] = 65535;
    for (int w = 0; w < 4; w++)
      for (int y = 0; y < 64; y++)
        for (int x = 0; x < 64; x++)
          pixels[w][y][x] = (w == 3 && y > 20) ? 8'd255 : 8'($urandom);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);
    run_pass(3'd1, 1'b1, 1'b0);
    run_pass(3'd2, 1'b1, 1'b0);
    run_pass(3'd3, 1'b1, 1'b0);
    issue_valid <= 1'b0;
    repeat (64) @(posedge clk);
    run_pass(3'd1, 1'b0, 1'b1);
    run_pass(3'd2, 1'b0, 1'b1);
    issue_valid <= 1'b0;
    repeat (64) @(posedge clk);

    if (pending.size() != 0) begin
      $display("FAIL: %0d samples never came", pending.size());
      errors++;
    end
    if (checked != 4 * 4096) begin
      $display("FAIL: %0d samples checked, expected %0d", checked, 4 * 4096);
      errors++;
    end
    $display("hann_window: %0d samples checked, %0d errors", checked, errors);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
