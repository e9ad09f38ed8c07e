// Sum of absolute differences over eight pixel pairs, two register stages.
module sad_lane (
  input  logic        clk,
  input  logic [63:0] cur_pixels,
  input  logic [63:0] ref_pixels,
  output logic [10:0] sad
);

  // DIFFERENCES
  // A negative difference is kept as its ones' complement and the missing
  // ones are added back as a count in the sum, which saves eight incrementers.
  logic [7:0] magnitude [8];
  logic [7:0] negative;

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic [8:0] difference;
      difference = {1'b0, cur_pixels[8*pixel +: 8]} - {1'b0, ref_pixels[8*pixel +: 8]};
      magnitude[pixel] <= difference[7:0] ^ {8{difference[8]}};
      negative[pixel] <= difference[8];
    end
  end

  // SUM
  // One compression of eight magnitudes and the count, then the carry adder
  always_ff @(posedge clk) begin
    sad <= 11'(magnitude[0]) + 11'(magnitude[1]) + 11'(magnitude[2]) + 11'(magnitude[3])
         + 11'(magnitude[4]) + 11'(magnitude[5]) + 11'(magnitude[6]) + 11'(magnitude[7])
         + 11'($countones(negative));
  end

endmodule
