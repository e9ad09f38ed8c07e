// Eight-entry queue of result messages in front of the ring.
module result_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        push_ready,
  output logic [3:0]  count,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop
);

  logic [63:0] entries [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        push;

  assign push_ready = !count[3];
  assign head_valid = count != 4'd0;
  assign push = push_valid && push_ready;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      if (push && !pop)
        count <= count + 4'd1;
      else if (pop && !push)
        count <= count - 4'd1;
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= push_data;
  end

  assign head_data = entries[read_pointer];

  // CHECKS
  // The ring pops only a valid head, so pop is not gated here.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count <= 4'd8);
      assert (!(pop && !head_valid));
    end
  end

endmodule
