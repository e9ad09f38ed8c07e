`timescale 1ps/1ps

module ring_node_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic [63:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [63:0] ring_out_data;
  logic        push_valid = 1'b0;
  logic [63:0] push_data = '0;
  logic        push_ready;
  logic [3:0]  count;
  logic        head_valid;
  logic [63:0] head_data;
  logic        pop;

  // The queue feeds the node as it does in the block
  result_queue u_queue (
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

  ring_node dut (
    .clk            (clk),
    .rst            (rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .pop            (pop)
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
  // Messages carry a source bit (63) so that the origin of each output slot
  // is known: 1 for the northern neighbour, 0 for this node.
  logic        slot_valid = 1'b0;
  logic [63:0] slot_data = '0;
  logic        out_valid = 1'b0;
  logic [63:0] out_data = '0;
  logic [63:0] queue_model [$];
  logic [63:0] own_sent [$];
  logic [63:0] own_seen [$];
  int          passed_through = 0;
  int          inserted = 0;
  int          latency_checked = 0;
  int          ring_percent = 50;
  int          push_percent = 30;
  bit          model_started = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      slot_valid = 1'b0;
      out_valid = 1'b0;
      queue_model.delete();
      model_started = 1'b1;
    end else if (model_started) begin
      // Outputs of the cycle that ends here
      check(ring_out_valid == out_valid, $sformatf("ring_out_valid %0b, expected %0b", ring_out_valid, out_valid));
      if (out_valid) begin
        check(ring_out_data == out_data, $sformatf("ring_out_data %016h, expected %016h", ring_out_data, out_data));
        if (out_data[63])
          passed_through++;
        else
          own_seen.push_back(out_data);
      end
      check(pop == (queue_model.size() > 0 && !slot_valid), "pop");

      // Next state
      out_valid = slot_valid || queue_model.size() > 0;
      if (slot_valid) begin
        out_data = slot_data;
      end else if (queue_model.size() > 0) begin
        out_data = queue_model.pop_front();
        inserted++;
      end
      if (push_valid && push_ready) begin
        queue_model.push_back(push_data);
        own_sent.push_back(push_data);
      end
      slot_valid = ring_in_valid;
      slot_data = ring_in_data;
    end
  end

  // STIMULUS
  int serial = 0;

  always @(posedge clk) begin
    #1;
    ring_in_valid = $urandom_range(99) < ring_percent;
    ring_in_data = {1'b1, 31'($urandom), 32'(serial)};
    push_valid = $urandom_range(99) < push_percent;
    push_data = {1'b0, 31'($urandom), 32'(serial)};
    serial++;
  end

  // Two cycles through: a slot seen at the input edge leaves after two more
  logic [63:0] in_history [2];
  logic        in_valid_history [2];

  always @(posedge clk) begin
    if (!rst && in_valid_history[1]) begin
      check(ring_out_valid && ring_out_data == in_history[1], "slot not forwarded in two cycles");
      latency_checked++;
    end
    in_valid_history[1] <= in_valid_history[0] && !rst;
    in_history[1] <= in_history[0];
    in_valid_history[0] <= ring_in_valid && !rst;
    in_history[0] <= ring_in_data;
  end

  initial begin
    void'($urandom(11));
    in_valid_history[0] = 1'b0;
    in_valid_history[1] = 1'b0;
    repeat (4) @(posedge clk);
    #5 rst = 1'b0;

    // Saturated ring: nothing is inserted
    ring_percent = 100;
    push_percent = 100;
    repeat (100) @(posedge clk);
    check(count == 8, "queue not full under a saturated ring");

    // Empty ring drains the queue
    ring_percent = 0;
    push_percent = 0;
    repeat (20) @(posedge clk);
    check(count == 0, "queue not drained by an empty ring");

    for (int phase = 0; phase < 30; phase++) begin
      ring_percent = $urandom_range(100);
      push_percent = $urandom_range(100);
      repeat (300) @(posedge clk);
    end

    // Drain, then check that every own message left once and in order
    ring_percent = 0;
    push_percent = 0;
    repeat (20) @(posedge clk);
    check(own_seen.size() == own_sent.size(),
          $sformatf("%0d own messages sent, %0d seen", own_sent.size(), own_seen.size()));
    for (int n = 0; n < own_sent.size() && n < own_seen.size(); n++)
      check(own_seen[n] == own_sent[n], $sformatf("own message %0d out of order", n));

    // Reset clears the valid registers
    ring_percent = 100;
    push_percent = 100;
    repeat (10) @(posedge clk);
    #5 rst = 1'b1;
    @(posedge clk);
    #5 check(!ring_out_valid && count == 0, "valid after reset");
    rst = 1'b0;
    repeat (10) @(posedge clk);

    $display("%0d slots passed through, %0d inserted, %0d latencies checked",
             passed_through, inserted, latency_checked);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "ring_node_tb failed");
    $finish;
  end

endmodule
