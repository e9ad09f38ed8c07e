// Radix-2 butterfly of the FFT with its delay feedback.
module fft_bf2 #(
  parameter int DEPTH = 32         // feedback length in samples
) (
  input  logic        clk,
  input  logic        select,      // input is the second sample of its pair
  input  logic        rotate,      // input is multiplied by -j (forward) or +j (inverse)
  input  logic        inverse,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,
  output logic [17:0] out_re,
  output logic [17:0] out_im
);

  // The scan flip-flop has only an inverted output, so odd stages of the feedback
  // hold the sample inverted, and no inverter sits between stages.
  localparam bit HELD_INVERTED = (DEPTH - 1) % 2 == 1;

  logic [35:0]        feedback [DEPTH];
  logic signed [17:0] held_re;
  logic signed [17:0] held_im;
  logic signed [17:0] operand_re;
  logic signed [17:0] operand_im;
  logic               subtract_re;
  logic               subtract_im;
  logic [17:0]        sum_re;
  logic [17:0]        sum_im;
  logic [17:0]        difference_re;
  logic [17:0]        difference_im;

  // (u + v + 1) >> 1, or (u - v + 1) >> 1 with the two's complement carry folded in
  function automatic logic [17:0] half(input logic signed [17:0] u,
                                       input logic signed [17:0] v,
                                       input logic subtract);
    logic signed [17:0] operand;
    operand = subtract ? ~v : v;
    return 18'((20'(u) + 20'(operand) + (subtract ? 20'sd2 : 20'sd1)) >>> 1);
  endfunction

  assign held_re = HELD_INVERTED ? ~feedback[DEPTH-1][35:18] : feedback[DEPTH-1][35:18];
  assign held_im = HELD_INVERTED ? ~feedback[DEPTH-1][17:0] : feedback[DEPTH-1][17:0];

  // ROTATION
  // -j maps (re, im) to (im, -re) and +j to (-im, re), so only the sign of one lane changes
  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;
  assign subtract_re = rotate && inverse;
  assign subtract_im = rotate && !inverse;

  // BUTTERFLY
  assign sum_re = half(held_re, operand_re, subtract_re);
  assign sum_im = half(held_im, operand_im, subtract_im);
  assign difference_re = half(held_re, operand_re, !subtract_re);
  assign difference_im = half(held_im, operand_im, !subtract_im);

  // OUTPUT AND FEEDBACK
  // A first sample goes into the feedback while the difference of the previous pair
  // comes out. The second sample meets its partner at the feedback's end, the sum
  // goes out at once and the difference waits DEPTH cycles.
  always_ff @(posedge clk) begin
    if (select) begin
      out_re <= sum_re;
      out_im <= sum_im;
      feedback[0] <= {difference_re, difference_im};
    end else begin
      out_re <= held_re;
      out_im <= held_im;
      feedback[0] <= {in_re, in_im};
    end
    for (int k = 1; k < DEPTH; k++)
      feedback[k] <= ~feedback[k-1];
  end

endmodule
