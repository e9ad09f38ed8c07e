// Smoke test of gme_top: one tile pair in, its four messages out of the ring.
module gme_top_smoke_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int BEATS = 512;
  localparam int MESSAGES = 4;
  localparam int TIMEOUT = 80000;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic [16:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  initial if ($test$plusargs("scan_en")) scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  gme_top dut (.*);

  always #0.5 clk = !clk;
  always #5 pclk = !pclk;

  logic [159:0] stream [8192];
  logic [63:0]  expected [1280];
  logic [63:0]  received [$];
  int           cycle = 0;
  int           first_beat_cycle = -1;
  int           last_beat_cycle = -1;
  int           errors = 0;
  int           beats;
  string        stream_file;
  string        expect_file;

  always @(posedge clk)
    cycle <= cycle + 1;

  // RING
  always @(posedge clk) begin
    if (rst_n && ring_out_valid) begin
      received.push_back(ring_out_data);
      $display("cycle %0d: message %016h", cycle, ring_out_data);
    end
  end

  // BANKS
  // Counted here as well as asserted inside, so that a run with assertions
  // off still fails on a bank with two accesses in one cycle.
  int bank_clashes = 0;

  always @(posedge clk) begin
    if (rst_n && !dut.job_rst) begin
      for (int j = 0; j < 4; j++) begin
        if (int'(dut.u_spectrum.read_hit[j]) + int'(dut.u_spectrum.map_hit[j])
            + int'(dut.u_spectrum.write_hit[j]) > 1)
          bank_clashes++;
      end
    end
  end

  // PEAK
  always @(posedge clk) begin
    if (rst_n && dut.peak_done)
      $display("cycle %0d: candidates %h values %h", cycle, dut.cand_index, dut.cand_value);
  end

  // Inputs change on falling edges, and a transfer is judged from the
  // values that the rising edge sampled.
  logic accepted = 1'b0;
  logic apb_done = 1'b0;

  always @(posedge clk)
    accepted <= s_axis_tvalid && s_axis_tready;

  always @(posedge pclk)
    apb_done <= apb_psel && apb_penable && apb_pready;

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    @(negedge pclk);
    apb_paddr = addr;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    apb_pwrite = 1'b1;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    do @(negedge pclk); while (!apb_done);
    if (apb_pslverr) begin
      $display("FAIL: APB write to %h reported an error", addr);
      errors++;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("stream=%s", stream_file))
      stream_file = "tests/cases/short.stream.hex";
    if (!$value$plusargs("expect=%s", expect_file))
      expect_file = "tests/cases/short.expect.hex";
    $readmemh(stream_file, stream);
    $readmemh(expect_file, expected);

    // RESET
    // The pins fall after time 0, so that the synchronizers see an edge
    // whatever state the run starts from.
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (150) @(negedge clk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // CONFIGURATION: enable, channel from the expected messages
    apb_write(12'h004, {21'd0, expected[0][61:59], 7'd0, 1'b1});

    // ONE PAIR
    @(negedge clk);
    if (!$value$plusargs("beats=%d", beats))
      beats = BEATS;
    for (int beat = 0; beat < beats; beat++) begin
      s_axis_tdata = stream[beat][127:0];
      s_axis_tuser = stream[beat][144:128];
      s_axis_tlast = stream[beat][145];
      s_axis_tvalid = 1'b1;
      do @(negedge clk); while (!accepted);
      if (beat == 0)
        first_beat_cycle = cycle;
      last_beat_cycle = cycle;
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;

    // RESULTS
    fork
      wait (received.size() >= MESSAGES);
      repeat (TIMEOUT) @(posedge clk);
    join_any
    repeat (200) @(posedge clk);

    if (received.size() != MESSAGES) begin
      $display("FAIL: %0d messages left the ring, expected %0d", received.size(), MESSAGES);
      errors++;
    end
    for (int k = 0; k < MESSAGES && k < received.size(); k++) begin
      if (received[k] !== expected[k]) begin
        $display("FAIL: message %0d is %016h, expected %016h", k, received[k], expected[k]);
        errors++;
      end
    end
    if (bank_clashes != 0) begin
      $display("FAIL: %0d cycles with two accesses to one spectrum bank", bank_clashes);
      errors++;
    end
    $display("pair accepted in cycles %0d to %0d", first_beat_cycle, last_beat_cycle);
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
