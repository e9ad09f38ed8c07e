`timescale 1ps/1ps

module clock_gate_tb;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gclk;

  clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Expected gate: the enable seen at the end of the low phase
  logic expected_open = 1'b0;
  int   gated_edges = 0;
  int   clk_edges = 0;

  always @(negedge clk or enable or test_enable) begin
    if (!clk)
      expected_open = enable || test_enable;
  end

  always @(posedge clk) begin
    #1 check(gclk == expected_open, $sformatf("gclk %0b in a high phase, expected %0b", gclk, expected_open));
    clk_edges++;
  end

  always @(posedge gclk)
    gated_edges++;

  // No edge of gclk outside an edge of clk
  always @(gclk) begin
    if (gclk)
      check(clk, "gclk rose while clk was low");
    else
      check(!clk || !expected_open, "gclk fell inside a high phase");
  end

  initial begin
    void'($urandom(3));
    fork
      forever #500 clk = !clk;
    join_none
    // Enable and test enable change at random points of both phases, never
    // on a clock edge itself
    repeat (4000) begin
      #($urandom_range(1, 700));
      if ($time % 500 == 0)
        #1;
      if ($urandom_range(3) == 0)
        test_enable = $urandom_range(5) == 0;
      else
        enable = $urandom_range(1);
    end
    $display("%0d of %0d clock edges passed the gate", gated_edges, clk_edges);
    check(gated_edges > 0 && gated_edges < clk_edges, "gate never opened or never closed");
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "clock_gate_tb failed");
    $finish;
  end

endmodule
