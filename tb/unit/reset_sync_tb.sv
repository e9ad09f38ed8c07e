`timescale 1ps/1ps

module reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b1;
  logic rst_n_out;

  reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  initial forever #471 clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // Rising clk edges since the input was last released
  int edges_since_release = 0;

  always @(posedge clk) begin
    if (rst_n_in)
      edges_since_release++;
    #1;
    if ($time > 2)
      check(rst_n_out == (rst_n_in && edges_since_release >= 2),
            $sformatf("output %0b, %0d edges after release", rst_n_out, edges_since_release));
  end

  initial begin
    void'($urandom(9));
    #1 rst_n_in = 1'b0;
    repeat (2000) begin
      // Keep input changes off the clock edges and the checks after them
      #($urandom_range(1, 3000));
      if ($time % 471 <= 2)
        #3;
      if (rst_n_in) begin
        rst_n_in = 1'b0;
        #1 check(!rst_n_out, "output not asserted at once");
      end else begin
        rst_n_in = 1'b1;
        edges_since_release = 0;
      end
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "reset_sync_tb failed");
    $finish;
  end

endmodule
