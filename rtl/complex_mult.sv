// Twiddle multiplier of the FFT, rounded to 18 bits, four register stages.
module complex_mult (
  input  logic        clk,
  input  logic [17:0] in_re,                // a
  input  logic [17:0] in_im,                // b
  input  logic [17:0] twiddle_cosine,       // c
  input  logic [17:0] twiddle_sum,          // c + d
  input  logic [17:0] twiddle_difference,   // d - c
  output logic [17:0] out_re,
  output logic [17:0] out_im
);

  // Three products instead of four: k1 = c(a + b), k2 = a(d - c), k3 = b(c + d),
  // then ac - bd = k1 - k3 and ad + bc = k1 + k2, exactly.

  logic signed [17:0] a;
  logic signed [17:0] b;
  logic signed [18:0] a_plus_b;
  logic signed [17:0] cosine;
  logic signed [17:0] sum;
  logic signed [17:0] difference;

  logic signed [27:0] k1_high;
  logic signed [27:0] k1_low;
  logic signed [26:0] k2_high;
  logic signed [26:0] k2_low;
  logic signed [26:0] k3_high;
  logic signed [26:0] k3_low;

  logic signed [28:0] re_high;
  logic signed [19:0] re_low;       // bits 28:9 of the lower sum
  logic signed [28:0] im_high;
  logic signed [19:0] im_low;

  // PRE-ADD
  always_ff @(posedge clk) begin
    a <= in_re;
    b <= in_im;
    a_plus_b <= 19'(signed'(in_re)) + 19'(signed'(in_im));
    cosine <= twiddle_cosine;
    sum <= twiddle_sum;
    difference <= twiddle_difference;
  end

  // PARTIAL PRODUCTS
  // Each twiddle factor is split into a signed upper and an unsigned lower 9 bits.
  always_ff @(posedge clk) begin
    k1_high <= 28'(a_plus_b * signed'(cosine[17:9]));
    k1_low <= 28'(a_plus_b * signed'({1'b0, cosine[8:0]}));
    k2_high <= 27'(a * signed'(difference[17:9]));
    k2_low <= 27'(a * signed'({1'b0, difference[8:0]}));
    k3_high <= 27'(b * signed'(sum[17:9]));
    k3_low <= 27'(b * signed'({1'b0, sum[8:0]}));
  end

  // PARTIAL SUMS
  // The rounding constant 2^15 goes in with the lower halves. Their bits 8:0 meet
  // only zeros of the upper halves and bring no carry, so they are dropped here.
  always_ff @(posedge clk) begin
    re_high <= 29'(k1_high) - 29'(k3_high);
    im_high <= 29'(k1_high) + 29'(k2_high);
    re_low <= 20'((29'(k1_low) - 29'(k3_low) + 29'sd32768) >>> 9);
    im_low <= 20'((29'(k1_low) + 29'(k2_low) + 29'sd32768) >>> 9);
  end

  // ROUNDED RESULT
  always_ff @(posedge clk) begin
    out_re <= 18'((30'(re_high) + 30'(re_low)) >>> 7);
    out_im <= 18'((30'(im_high) + 30'(im_low)) >>> 7);
  end

endmodule
