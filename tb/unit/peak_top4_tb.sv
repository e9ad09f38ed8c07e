// Unit testbench of peak_top4: ranking with ties, held candidates, rotation message.
module peak_top4_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        in_last = 1'b0;
  logic        in_maps = 1'b0;
  logic [11:0] in_index = '0;
  logic [17:0] in_value = '0;
  logic [2:0]  channel = 3'd6;
  logic [15:0] tag = 16'hBEEF;
  logic [47:0] cand_index;
  logic [71:0] cand_value;
  logic        done;
  logic        busy;
  logic        msg_valid;
  logic [63:0] msg_data;
  logic        msg_ready = 1'b0;

  peak_top4 dut (.*);

  always #5 clk = !clk;

  int errors = 0;
  int best_index [4];
  int best_value [4];

  // REFERENCE
  // Value descending, then index ascending, as a plain insertion.
  function automatic bit ranks_above(input int value_a, input int index_a, input int value_b,
                                     input int index_b);
    return value_a > value_b || (value_a == value_b && index_a < index_b);
  endfunction

  // shape 0: uniform in -range..range; 1: rising with noise, so that most
  // samples enter the list one after another; 2: falling with noise, so that
  // the largest come first; 3: strictly falling, so that samples 1 to 3 go
  // just below the one before
  task automatic run_pass(input int range, input bit maps, input bit gaps, input int shape = 0);
    int order [4096];
    int values [4096];
    int count;
    for (int k = 0; k < 4096; k++)
      order[k] = k;
    order.shuffle();
    for (int k = 0; k < 4096; k++) begin
      values[k] = $urandom_range(2 * range, 0) - range;
      if (shape == 1)
        values[k] += k / 4;
      else if (shape == 2)
        values[k] -= k / 4;
      else if (shape == 3)
        values[k] = -k;
    end
    count = 0;
    for (int k = 0; k < 4096; k++) begin
      int value;
      int index;
      int slot;
      value = values[k];
      index = order[k];
      slot = count;
      while (slot > 0 && ranks_above(value, index, best_value[slot - 1], best_index[slot - 1]))
        slot--;
      if (slot < 4) begin
        for (int m = 3; m > slot; m--) begin
          best_value[m] = best_value[m - 1];
          best_index[m] = best_index[m - 1];
        end
        best_value[slot] = value;
        best_index[slot] = index;
        if (count < 4)
          count++;
      end
    end

    // one sample a cycle, as the FFT delivers them, or with random gaps
    for (int k = 0; k < 4096; k++) begin
      if (gaps) begin
        repeat ($urandom_range(2, 0)) begin
          in_valid <= 1'b0;
          in_index <= 12'($urandom);
          in_value <= 18'($urandom);
          @(posedge clk);
        end
      end
      in_valid <= 1'b1;
      in_first <= k == 0;
      in_last <= k == 4095;
      in_maps <= maps;
      in_index <= 12'(order[k]);
      in_value <= 18'(values[k]);
      @(posedge clk);
    end
    in_valid <= 1'b0;
    in_first <= 1'b0;
    in_last <= 1'b0;
    @(posedge clk);
    while (!done)
      @(posedge clk);
    for (int k = 0; k < 4; k++) begin
      if (int'(cand_index[12*k +: 12]) != best_index[k] || $signed(cand_value[18*k +: 18]) != best_value[k]) begin
        $display("FAIL: candidate %0d is %0d at %0d, expected %0d at %0d", k,
                 $signed(cand_value[18*k +: 18]), cand_index[12*k +: 12], best_value[k], best_index[k]);
        errors++;
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // tile passes: wide values, heavy ties, all equal
    run_pass(131071, 1'b0, 1'b0);
    run_pass(3, 1'b0, 1'b0);
    run_pass(0, 1'b0, 1'b0);
    run_pass(2, 1'b0, 1'b1);
    run_pass(50, 1'b0, 1'b1);
    for (int shape = 1; shape < 3; shape++) begin
      run_pass(0, 1'b0, 1'b0, shape);
      run_pass(2, 1'b0, 1'b0, shape);
      run_pass(6, 1'b0, 1'b1, shape);
    end
    for (int round = 0; round < 6; round++) begin
      run_pass(4, 1'b0, 1'b0, 1);
      run_pass(1, 1'b0, 1'b0, 2);
    end
    run_pass(0, 1'b0, 1'b0, 3);
    if (msg_valid) begin
      $display("FAIL: a tile pass raised the rotation message");
      errors++;
    end

    // maps: the message waits for ready and holds candidate 0
    run_pass(5000, 1'b1, 1'b0);
    repeat (5) @(posedge clk);
    if (!msg_valid || msg_data !== {2'b10, channel, tag, 6'(best_index[0]), 6'(best_index[0] >> 6),
                                    18'(best_value[0]), 13'd0}) begin
      $display("FAIL: rotation message %b %016h", msg_valid, msg_data);
      errors++;
    end
    msg_ready <= 1'b1;
    @(posedge clk);
    msg_ready <= 1'b0;
    @(posedge clk);
    if (msg_valid || busy) begin
      $display("FAIL: message still valid (%b) or unit busy (%b) after it was taken", msg_valid, busy);
      errors++;
    end

    // candidates stay while idle
    repeat (20) @(posedge clk);
    if (int'(cand_index[11:0]) != best_index[0]) begin
      $display("FAIL: candidates changed while idle");
      errors++;
    end

    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
