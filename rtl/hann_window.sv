// Hann window: one pixel word every 16 cycles in, one real sample a cycle out.
module hann_window (
  input  logic         clk,
  input  logic         rst,

  // pass stream
  input  logic         issue_valid,
  input  logic [2:0]   issue_pass,
  input  logic [11:0]  issue_pos,
  input  logic         issue_slot,
  input  logic         issue_maps,

  // pixel reads, data 3 cycles after rd_en and held until the next read
  output logic         rd_en,
  output logic         rd_slot,
  output logic         rd_which,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,

  // samples to the FFT feed
  output logic         sample_valid,
  output logic [17:0]  sample_re,
  output logic [3:0]   sample_tag
);

  logic [3:0]  rd_tag;
  logic        window_pass;
  logic [1:0]  rd_delay;
  logic        load;
  logic        live;
  logic [3:0]  pixel_index;
  logic [7:0]  word_addr;
  logic [3:0]  word_tag;
  logic [5:0]  x;
  logic [5:0]  y;
  logic [15:0] weight_x;
  logic [15:0] weight_y;

  // pipeline, stage k at index k or suffix _k
  logic        valid [1:6];
  logic [3:0]  tag [1:6];
  logic [7:0]  pixel [1:4];
  logic [15:0] weight_x_1;
  logic [15:0] weight_y_1;
  logic [19:0] part_2 [4];                 // w[x] times nibble k of w[y]
  logic [15:0] part_low_3;                 // bits 23:8 of w[x]*w[y][7:0]
  logic [23:0] part_high_3;                // w[x]*w[y][15:8]
  logic [15:0] weight_4;
  logic [11:0] sample_part_5 [4];          // p times nibble k of wxy
  /* verilator lint_off UNUSEDSIGNAL */     // low bits only carry or round
  logic [23:0] low_sum;
  logic [24:0] weight_sum;
  logic [23:0] sample_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // READ REQUESTS
  // Word w is read at stream position 16w+11, which puts sample t at the
  // feed 21 cycles after its position, the same as the spectrum path.
  assign window_pass = issue_valid && (issue_pass == 3'd1 || issue_pass == 3'd2);

  always_ff @(posedge clk) begin
    if (rst)
      rd_en <= 1'b0;
    else
      rd_en <= window_pass && issue_pos[3:0] == 4'd11;
  end

  always_ff @(posedge clk) begin
    if (window_pass && issue_pos[3:0] == 4'd11) begin
      rd_addr <= issue_pos[11:4];
      rd_slot <= issue_slot;
      rd_which <= issue_pass == 3'd2;
      rd_tag <= {issue_maps, issue_pass};
    end
  end

  // WORD SELECTION
  always_ff @(posedge clk) begin
    if (rst)
      rd_delay <= '0;
    else
      rd_delay <= {rd_delay[0], rd_en};
  end

  assign load = rd_delay[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= 1'b0;
      pixel_index <= '0;
    end else if (load) begin
      live <= 1'b1;
      pixel_index <= '0;
    end else if (live) begin
      // The index stops with the last pixel of a word, so that the coefficient
      // tables and multipliers stay still outside passes 1 and 2.
      if (pixel_index == 4'd15)
        live <= 1'b0;
      pixel_index <= pixel_index + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word_addr <= rd_addr;
      word_tag <= rd_tag;
    end
  end

  assign x = {word_addr[1:0], pixel_index};
  assign y = word_addr[7:2];

  hann_rom u_rom_x (
    .index (x),
    .value (weight_x)
  );

  hann_rom u_rom_y (
    .index (y),
    .value (weight_y)
  );

  // VALID AND TAG
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= 6; k++)
        valid[k] <= 1'b0;
    end else begin
      valid[1] <= live;
      for (int k = 2; k <= 6; k++)
        valid[k] <= valid[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    tag[1] <= word_tag;
    for (int k = 2; k <= 6; k++)
      tag[k] <= tag[k - 1];
    for (int k = 2; k <= 4; k++)
      pixel[k] <= pixel[k - 1];
  end

  // STAGE 1: pixel and coefficients
  always_ff @(posedge clk) begin
    pixel[1] <= rd_data[8*pixel_index +: 8];
    weight_x_1 <= weight_x;
    weight_y_1 <= weight_y;
  end

  // STAGE 2: w[x]*w[y] as four 16x4 partial products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      part_2[k] <= 20'(weight_x_1) * 20'(weight_y_1[4*k +: 4]);
  end

  // STAGE 3: the products by bytes of w[y]
  // Bits 7:0 of the low product bring no carry into the rounded weight.
  assign low_sum = {4'd0, part_2[0]} + {part_2[1], 4'd0};

  always_ff @(posedge clk) begin
    part_low_3 <= low_sum[23:8];
    part_high_3 <= {4'd0, part_2[2]} + {part_2[3], 4'd0};
  end

  // STAGE 4: wxy, rounded
  // (high*256 + low + 32768) >> 16 is (high + low[23:8] + 128) >> 8.
  assign weight_sum = {9'd0, part_low_3} + {1'b0, part_high_3} + 25'd128;

  always_ff @(posedge clk) begin
    weight_4 <= weight_sum[23:8];
  end

  // STAGE 5: p*wxy as four 8x4 partial products
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      sample_part_5[k] <= 12'(pixel[4]) * 12'(weight_4[4*k +: 4]);
  end

  // STAGE 6: sample, rounded
  assign sample_sum = {12'd0, sample_part_5[0]} + {8'd0, sample_part_5[1], 4'd0}
                    + {4'd0, sample_part_5[2], 8'd0} + {sample_part_5[3], 12'd0} + 24'd64;

  always_ff @(posedge clk) begin
    sample_re <= {1'b0, sample_sum[23:7]};
  end

  assign sample_valid = valid[6];
  assign sample_tag = tag[6];

endmodule
