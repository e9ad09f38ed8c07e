// Normalized cross-power of the current and reference spectra, 16 cycles.
module cross_power (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [17:0] cur_re,
  input  logic [17:0] cur_im,
  input  logic [17:0] ref_re,
  input  logic [17:0] ref_im,
  input  logic [5:0]  in_index,
  input  logic [3:0]  in_tag,
  output logic        out_valid,
  output logic [17:0] out_re,
  output logic [17:0] out_im,
  output logic [5:0]  out_index,
  output logic [3:0]  out_tag,
  output logic        busy
);

  localparam int LATENCY = 16;
  localparam int PADDING = 2;       // plain registers after the result register

  // SIDEBAND
  logic [LATENCY-1:0] valid_line;
  logic [5:0]         index_line [LATENCY];
  logic [3:0]         tag_line [LATENCY];

  // PRODUCT
  logic signed [17:0] a;            // current
  logic signed [17:0] b;
  logic signed [17:0] c;            // reference
  logic signed [17:0] d;
  logic signed [26:0] ac_high;
  logic signed [26:0] ac_low;
  logic signed [26:0] bd_high;
  logic signed [26:0] bd_low;
  logic signed [26:0] bc_high;
  logic signed [26:0] bc_low;
  logic signed [26:0] ad_high;
  logic signed [26:0] ad_low;
  logic signed [27:0] qr_high;
  logic signed [27:0] qr_low;
  logic signed [27:0] qi_high;
  logic signed [27:0] qi_low;
  logic signed [36:0] product_re;   // Qr
  logic signed [36:0] product_im;   // Qi

  // NORMALIZATION
  logic [35:0]        ones_re;
  logic [35:0]        ones_im;
  logic               power_re;
  logic               power_im;
  logic [35:0]        length_re;
  logic [35:0]        length_im;
  logic [39:0]        lead_bits;        // padded to five whole groups
  logic [4:0]         group_any;
  logic [4:0]         group_top;
  logic signed [36:0] held_re;
  logic signed [36:0] held_im;
  logic [35:0]        held_lead;
  logic [39:0]        held_groups;      // padded like lead_bits
  logic [4:0]         held_group;
  logic [55:0]        extended_re;
  logic [55:0]        extended_im;
  logic [22:0]        window_re;
  logic [22:0]        window_im;
  logic [7:0]         window_lead;
  logic [22:0]        coarse_re;
  logic [22:0]        coarse_im;
  logic [7:0]         coarse_lead;
  logic [7:0]         fine_top;
  logic [15:0]        fine_re;
  logic [15:0]        fine_im;

  // MAGNITUDE
  logic signed [15:0] qr [5];       // one copy a stage, until the final product
  logic signed [15:0] qi [5];
  logic signed [23:0] square_re_high;
  logic signed [23:0] square_re_low;
  logic signed [23:0] square_im_high;
  logic signed [23:0] square_im_low;
  logic signed [24:0] magnitude_high;
  logic signed [24:0] magnitude_low;
  logic [9:0]         magnitude;    // bits 31:22 of m
  logic               quadrupled;   // e
  logic [6:0]         table_index;
  logic [15:0]        table_value;
  logic [15:0]        scale;        // T
  logic               scale_quadrupled;
  logic               part_quadrupled;
  logic               round_quadrupled;

  // RESULT
  logic signed [19:0] part_re [4];  // q times nibble k of T
  logic signed [19:0] part_im [4];
  logic signed [23:0] result_re_high;
  logic signed [23:0] result_re_low;
  logic signed [23:0] result_im_high;
  logic signed [23:0] result_im_low;
  logic signed [18:0] result_re;    // bits 31:13 of the rounded sum
  logic signed [18:0] result_im;
  logic [35:0]        result;
  logic [35:0]        padding [PADDING];

  // SIDEBAND
  always_ff @(posedge clk) begin
    if (rst)
      valid_line <= '0;
    else
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    index_line[0] <= in_index;
    tag_line[0] <= in_tag;
    for (int k = 1; k < LATENCY; k++) begin
      index_line[k] <= index_line[k-1];
      tag_line[k] <= tag_line[k-1];
    end
  end

  assign out_valid = valid_line[LATENCY-1];
  assign out_index = index_line[LATENCY-1];
  assign out_tag = tag_line[LATENCY-1];
  assign busy = |valid_line;

  // CYCLE 1: INPUT REGISTER
  always_ff @(posedge clk) begin
    a <= cur_re;
    b <= cur_im;
    c <= ref_re;
    d <= ref_im;
  end

  // CYCLE 2: PARTIAL PRODUCTS
  // The reference is split into a signed upper and an unsigned lower 9 bits.
  always_ff @(posedge clk) begin
    ac_high <= 27'(a * signed'(c[17:9]));
    ac_low <= 27'(a * signed'({1'b0, c[8:0]}));
    bd_high <= 27'(b * signed'(d[17:9]));
    bd_low <= 27'(b * signed'({1'b0, d[8:0]}));
    bc_high <= 27'(b * signed'(c[17:9]));
    bc_low <= 27'(b * signed'({1'b0, c[8:0]}));
    ad_high <= 27'(a * signed'(d[17:9]));
    ad_low <= 27'(a * signed'({1'b0, d[8:0]}));
  end

  // CYCLE 3: PARTIAL SUMS
  always_ff @(posedge clk) begin
    qr_high <= 28'(ac_high) + 28'(bd_high);
    qr_low <= 28'(ac_low) + 28'(bd_low);
    qi_high <= 28'(bc_high) - 28'(ad_high);
    qi_low <= 28'(bc_low) - 28'(ad_low);
  end

  // CYCLE 4: QR AND QI
  // The lower sum brings no carry into bit 9.
  always_ff @(posedge clk) begin
    product_re <= {28'(qr_high) + 28'(signed'(qr_low[27:9])), qr_low[8:0]};
    product_im <= {28'(qi_high) + 28'(signed'(qi_low[27:9])), qi_low[8:0]};
  end

  // CYCLE 5: BIT LENGTH, BY GROUPS OF EIGHT
  // The ones' complement of a negative value has the bit length of its magnitude,
  // except for -2^j, whose complement is a run of j ones. That case is detected
  // without a carry and the run extended by one bit.
  assign ones_re = product_re[35:0] ^ {36{product_re[36]}};
  assign ones_im = product_im[35:0] ^ {36{product_im[36]}};
  assign power_re = product_re[36] && &(~ones_re[35:1] | ones_re[34:0]);
  assign power_im = product_im[36] && &(~ones_im[35:1] | ones_im[34:0]);
  assign length_re = power_re ? {ones_re[34:0], 1'b1} : ones_re;
  assign length_im = power_im ? {ones_im[34:0], 1'b1} : ones_im;
  assign lead_bits = {4'd0, length_re | length_im};

  always_comb begin
    for (int g = 0; g < 5; g++)
      group_any[g] = |lead_bits[8*g +: 8];
  end

  always_comb begin
    group_top = '0;
    for (int g = 0; g < 5; g++)
      if (group_any[g])
        group_top = 5'(1 << g);
  end

  always_ff @(posedge clk) begin
    held_re <= product_re;
    held_im <= product_im;
    held_lead <= lead_bits[35:0];
    held_group <= group_top;
  end

  // CYCLE 6: COARSE SHIFT
  // With n the bit length, q is bits n+15:n of Q with 15 zeros appended below it.
  // Group g holds n = 8g + 1 to 8g + 8, so it keeps bits 8g+23:8g+1 of that word.
  // A zero product selects no group and gives q = 0, and so a zero result.
  assign extended_re = {{4{held_re[36]}}, held_re, 15'd0};
  assign extended_im = {{4{held_im[36]}}, held_im, 15'd0};
  assign held_groups = {4'd0, held_lead};

  always_comb begin
    window_re = '0;
    window_im = '0;
    window_lead = '0;
    for (int g = 0; g < 5; g++) begin
      window_re = window_re | ({23{held_group[g]}} & extended_re[8*g+1 +: 23]);
      window_im = window_im | ({23{held_group[g]}} & extended_im[8*g+1 +: 23]);
      window_lead = window_lead | (held_groups[8*g +: 8] & {8{held_group[g]}});
    end
  end

  always_ff @(posedge clk) begin
    coarse_re <= window_re;
    coarse_im <= window_im;
    coarse_lead <= window_lead;
  end

  // CYCLE 7: FINE SHIFT
  always_comb begin
    fine_top = '0;
    for (int f = 0; f < 8; f++)
      if (coarse_lead[f])
        fine_top = 8'(1 << f);
  end

  always_comb begin
    fine_re = '0;
    fine_im = '0;
    for (int f = 0; f < 8; f++) begin
      fine_re = fine_re | ({16{fine_top[f]}} & coarse_re[f +: 16]);
      fine_im = fine_im | ({16{fine_top[f]}} & coarse_im[f +: 16]);
    end
  end

  // Q is kept for the final product, one copy a cycle up to cycle 11.
  always_ff @(posedge clk) begin
    qr[0] <= fine_re;
    qi[0] <= fine_im;
    for (int k = 1; k < 5; k++) begin
      qr[k] <= qr[k-1];
      qi[k] <= qi[k-1];
    end
  end

  // CYCLE 8: SQUARES, PARTIAL
  always_ff @(posedge clk) begin
    square_re_high <= 24'(qr[0] * signed'(qr[0][15:8]));
    square_re_low <= 24'(qr[0] * signed'({1'b0, qr[0][7:0]}));
    square_im_high <= 24'(qi[0] * signed'(qi[0][15:8]));
    square_im_low <= 24'(qi[0] * signed'({1'b0, qi[0][7:0]}));
  end

  // CYCLE 9: SQUARES, PARTIAL SUMS
  always_ff @(posedge clk) begin
    magnitude_high <= 25'(square_re_high) + 25'(square_im_high);
    magnitude_low <= 25'(square_re_low) + 25'(square_im_low);
  end

  // CYCLE 10: M
  // Only bits 31:22 of m choose e and the table entry.
  always_ff @(posedge clk) begin
    magnitude <= 10'((33'(magnitude_high) * 33'sd256 + 33'(magnitude_low)) >>> 22);
  end

  // CYCLE 11: TABLE
  assign quadrupled = magnitude[9:8] == 2'b00;

  always_comb begin
    if (quadrupled)
      table_index = magnitude[7] ? {1'b1, magnitude[6:1]} : {1'b0, magnitude[5:0]};
    else
      table_index = magnitude[9] ? {1'b1, magnitude[8:3]} : {1'b0, magnitude[7:2]};
  end

  rsqrt_table u_table (
    .index (table_index),
    .value (table_value)
  );

  always_ff @(posedge clk) begin
    scale <= table_value;
    scale_quadrupled <= quadrupled;
  end

  // CYCLE 12: RESULT, NIBBLE PRODUCTS
  // T is unsigned and split into four unsigned nibbles.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      part_re[k] <= 20'(qr[4] * signed'({1'b0, scale[4*k +: 4]}));
      part_im[k] <= 20'(qi[4] * signed'({1'b0, scale[4*k +: 4]}));
    end
    part_quadrupled <= scale_quadrupled;
  end

  // CYCLE 13: RESULT, PRODUCTS BY BYTES OF T
  always_ff @(posedge clk) begin
    result_re_high <= 24'(part_re[2]) + (24'(part_re[3]) <<< 4);
    result_re_low <= 24'(part_re[0]) + (24'(part_re[1]) <<< 4);
    result_im_high <= 24'(part_im[2]) + (24'(part_im[3]) <<< 4);
    result_im_low <= 24'(part_im[0]) + (24'(part_im[1]) <<< 4);
    round_quadrupled <= part_quadrupled;
  end

  // CYCLE 14: RESULT, ROUNDED
  // (qT + 2^(13-e)) >> (14-e), taken as bits 31:13 and then shifted once more for e = 0
  assign result_re = 19'((32'(result_re_high) * 32'sd256 + 32'(result_re_low)
                          + (round_quadrupled ? 32'sd4096 : 32'sd8192)) >>> 13);
  assign result_im = 19'((32'(result_im_high) * 32'sd256 + 32'(result_im_low)
                          + (round_quadrupled ? 32'sd4096 : 32'sd8192)) >>> 13);

  always_ff @(posedge clk) begin
    if (round_quadrupled)
      result <= {result_re[17:0], result_im[17:0]};
    else
      result <= {result_re[18:1], result_im[18:1]};
  end

  // CYCLES 15 AND 16: LATENCY PADDING
  // Pass 5 needs exactly 16 cycles here. The plain registers at the end can be
  // spread along the wire to the FFT channel.
  always_ff @(posedge clk) begin
    padding[0] <= result;
    for (int k = 1; k < PADDING; k++)
      padding[k] <= padding[k-1];
  end

  assign out_re = padding[PADDING-1][35:18];
  assign out_im = padding[PADDING-1][17:0];

endmodule
