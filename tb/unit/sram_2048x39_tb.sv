`timescale 1ps/1ps

module sram_2048x39_tb;

  localparam int WORDS = 2048;
  localparam int BITS = 39;

  logic             clk = 1'b0;
  logic             ce = 1'b0;
  logic             we = 1'b0;
  logic [10:0]      addr = '0;
  logic [BITS-1:0]  wdata = '0;
  logic [BITS-1:0]  rdata;

  sram_2048x39 dut (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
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

  // MODEL
  logic [BITS-1:0] model [WORDS];
  bit              written [WORDS];
  bit              read_last = 1'b0;
  logic [BITS-1:0] expected = '0;
  bit              expected_known = 1'b0;
  bit              four_state;
  int              reads_checked = 0;

  always @(posedge clk) begin
    #1;
    if (read_last && expected_known) begin
      check(rdata === expected, $sformatf("read %010h, expected %010h", rdata, expected));
      reads_checked++;
    end else if (!read_last && four_state) begin
      check($isunknown(rdata), "read data known after a cycle without a read");
    end
  end

  task automatic cycle(input bit enable, input bit write, input logic [10:0] address, input logic [BITS-1:0] data);
    @(posedge clk);
    // Model the edge that just passed, then drive the next cycle
    if (ce && we) begin
      model[addr] = wdata;
      written[addr] = 1'b1;
    end
    read_last = ce && !we;
    expected_known = written[addr];
    expected = model[addr];
    #2;
    ce = enable;
    we = write;
    addr = address;
    wdata = data;
  endtask

  initial begin
    logic probe;
    int   choice;
    probe = 1'bx;
    four_state = $isunknown(probe);
    void'($urandom(5));

    // Write every word, then read it back
    for (int n = 0; n < WORDS; n++)
      cycle(1'b1, 1'b1, 11'(n), {$urandom, $urandom});
    for (int n = 0; n < WORDS; n++)
      cycle(1'b1, 1'b0, 11'(n), '0);

    // A write replaces the word
    cycle(1'b1, 1'b1, 11'd5, '1);
    cycle(1'b1, 1'b1, 11'd5, '0);
    cycle(1'b1, 1'b0, 11'd5, '0);

    // Random reads, writes and idle cycles
    repeat (20000) begin
      choice = $urandom_range(3);
      cycle(choice != 0, choice == 1, 11'($urandom), {$urandom, $urandom});
    end
    cycle(1'b0, 1'b0, '0, '0);
    cycle(1'b0, 1'b0, '0, '0);

    $display("%0d reads checked, four-state %0b", reads_checked, four_state);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "sram_2048x39_tb failed");
    $finish;
  end

endmodule
