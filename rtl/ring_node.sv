// Ring stop: forwards occupied slots and fills empty ones from the queue.
module ring_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        pop
);

  logic        slot_valid;                 // input stage
  logic [63:0] slot_data;

  // INPUT STAGE
  always_ff @(posedge clk) begin
    if (rst)
      slot_valid <= 1'b0;
    else
      slot_valid <= ring_in_valid;
  end

  // The data loads only with a valid slot, so that it stays still while the ring is empty.
  always_ff @(posedge clk) begin
    if (ring_in_valid)
      slot_data <= ring_in_data;
  end

  // INSERTION
  assign pop = head_valid && !slot_valid;

  // OUTPUT STAGE
  always_ff @(posedge clk) begin
    if (rst)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= slot_valid || head_valid;
  end

  always_ff @(posedge clk) begin
    if (slot_valid)
      ring_out_data <= slot_data;
    else
      ring_out_data <= head_data;
  end

endmodule
