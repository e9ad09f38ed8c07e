`timescale 1ps/1ps

module result_queue_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        push_valid = 1'b0;
  logic [63:0] push_data = '0;
  logic        push_ready;
  logic [3:0]  count;
  logic        head_valid;
  logic [63:0] head_data;
  logic        pop = 1'b0;

  result_queue dut (
    .clk        (clk),
    .rst        (rst),
    .push_valid (push_valid),
    .push_data  (push_data),
    .push_ready (push_ready),
    .count      (count),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop)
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
  logic [63:0] model [$];
  int          push_percent = 50;
  int          pop_percent = 50;
  int          full_cycles = 0;
  int          empty_cycles = 0;
  int          both_when_full = 0;

  always @(posedge clk) begin
    if (rst) begin
      model.delete();
    end else begin
      check(count == model.size(), $sformatf("count %0d, expected %0d", count, model.size()));
      check(push_ready == (model.size() < 8), "push_ready");
      check(head_valid == (model.size() > 0), "head_valid");
      if (model.size() > 0)
        check(head_data == model[0], $sformatf("head %016h, expected %016h", head_data, model[0]));
      if (model.size() == 8)
        full_cycles++;
      if (model.size() == 0)
        empty_cycles++;
      if (model.size() == 8 && push_valid && pop)
        both_when_full++;
      if (push_valid && model.size() < 8) begin
        if (pop)
          void'(model.pop_front());
        model.push_back(push_data);
      end else if (pop) begin
        void'(model.pop_front());
      end
    end
  end

  // STIMULUS
  // Inputs change just after the edge, and pop only while the head is valid.
  always @(posedge clk) begin
    #1;
    push_valid = $urandom_range(99) < push_percent;
    push_data = {$urandom, $urandom};
    #1;
    pop = head_valid && ($urandom_range(99) < pop_percent);
  end

  initial begin
    void'($urandom(7));
    repeat (4) @(posedge clk);
    #5 rst = 1'b0;

    // Fill, then drain
    push_percent = 100;
    pop_percent = 0;
    repeat (20) @(posedge clk);
    push_percent = 0;
    pop_percent = 100;
    repeat (20) @(posedge clk);

    // Random mixes around full and empty
    for (int phase = 0; phase < 40; phase++) begin
      push_percent = $urandom_range(100);
      pop_percent = $urandom_range(100);
      repeat (200) @(posedge clk);
    end

    // Push and pop together while full
    push_percent = 100;
    pop_percent = 0;
    repeat (12) @(posedge clk);
    pop_percent = 100;
    repeat (20) @(posedge clk);

    // Reset in mid-traffic empties the queue
    push_percent = 70;
    pop_percent = 30;
    repeat (30) @(posedge clk);
    #5 rst = 1'b1;
    @(posedge clk);
    #5 rst = 1'b0;
    #1 check(count == 0 && !head_valid && push_ready, "queue not empty after reset");
    repeat (500) @(posedge clk);

    check(full_cycles > 0 && empty_cycles > 0 && both_when_full > 0, "full, empty or full push and pop not reached");
    $display("full %0d cycles, empty %0d cycles, push and pop while full %0d times",
             full_cycles, empty_cycles, both_when_full);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "result_queue_tb failed");
    $finish;
  end

endmodule
