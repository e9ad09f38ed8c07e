// Log-polar resampling of the two magnitude spectra into 64x64 maps of 8-bit log2 levels.
module log_polar (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         slot,
  output logic         busy,
  output logic         rd_en,
  output logic [5:0]   rd_row,
  output logic [5:0]   rd_col,
  input  logic [17:0]  ref_re,
  input  logic [17:0]  ref_im,
  input  logic [17:0]  cur_re,
  input  logic [17:0]  cur_im,
  output logic         wr_en,
  output logic         wr_slot,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_ref,
  output logic [127:0] wr_cur
);

  // Everything runs in lockstep with one cycle count from the start. Bin b
  // (r = b / 64, a = b % 64) is looked up in slot b (cycles 4b to 4b + 3),
  // its four reads issue in cycles 4b + 6 to 4b + 9 and each is weighted
  // and summed MAC_DELAY cycles after its issue.
  localparam int BINS = 4096;
  localparam int FIRST_READ = 6;
  localparam int MAC_DELAY = 12;
  localparam int LAST_CYCLE = FIRST_READ + 4 * BINS + MAC_DELAY;

  // CONTROL
  logic [14:0] cycle;
  logic [1:0]  phase;
  logic [1:0]  neighbour;   // 0: (iu, iv), 1: (iu + 1, iv), 2: (iu, iv + 1), 3: (iu + 1, iv + 1)
  logic        issue;
  logic        mac_valid;
  logic [11:0] mac_bin;
  logic        map_slot;

  assign phase = cycle[1:0];
  assign neighbour = phase - 2'd2;
  assign issue = busy && cycle >= 15'(FIRST_READ) && cycle < 15'(FIRST_READ + 4 * BINS);
  assign mac_valid = busy && cycle >= 15'(FIRST_READ + MAC_DELAY) && cycle < 15'(LAST_CYCLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cycle <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      cycle <= '0;
    end else if (busy) begin
      cycle <= cycle + 15'd1;
      if (cycle == 15'(LAST_CYCLE))
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy)
      map_slot <= slot;
  end

  // SAMPLING POSITION
  // One 16x9 product a cycle: the low and high bytes of COS, then of SIN,
  // each times RHO, summed with the rounding constant 2^19.
  logic [14:0]        rho;
  logic signed [15:0] cosine;
  logic [14:0]        sine;
  logic [14:0]        rho_held;
  logic signed [15:0] cosine_held;
  logic [14:0]        sine_held;
  logic signed [8:0]  factor;
  logic signed [24:0] product;
  logic signed [30:0] position;
  logic [9:0]         u_position;

  log_polar_rom u_rom (
    .radius (cycle[13:8]),
    .angle  (cycle[7:2]),
    .rho    (rho),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      rho_held <= rho;
      cosine_held <= cosine;
      sine_held <= sine;
    end
  end

  always_comb begin
    case (phase)
      2'd1: factor = {1'b0, cosine_held[7:0]};
      2'd2: factor = {cosine_held[15], cosine_held[15:8]};
      2'd3: factor = {1'b0, sine_held[7:0]};
      default: factor = {2'b00, sine_held[14:8]};
    endcase
    product = $signed({1'b0, rho_held}) * factor;
  end

  // After the high byte of COS the sum holds uq + 2^-1 in Q20; its bits
  // 29:20 are uq modulo 1024, which is all the column and fraction need.
  always_ff @(posedge clk) begin
    if (phase[0])
      position <= 31'sd524288 + 31'(product);
    else
      position <= position + (31'(product) <<< 8);
    if (phase == 2'd3)
      u_position <= position[29:20];
  end

  // NEIGHBOURS
  logic [5:0] column;
  logic [5:0] row;
  logic [3:0] fraction_u [3];
  logic [3:0] fraction_v [3];

  always_ff @(posedge clk) begin
    if (phase == 2'd1) begin
      column <= u_position[9:4];
      fraction_u[0] <= u_position[3:0];
      row <= position[29:24];
      fraction_v[0] <= position[23:20];
      for (int stage = 1; stage < 3; stage++) begin
        fraction_u[stage] <= fraction_u[stage - 1];
        fraction_v[stage] <= fraction_v[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      rd_en <= 1'b0;
    else
      rd_en <= issue;
  end

  always_ff @(posedge clk) begin
    rd_col <= column + 6'(neighbour[0]);
    rd_row <= row + 6'(neighbour[1]);
  end

  // WEIGHTS
  // Formed eight cycles after the issue, where fraction stage 2 holds the
  // bin, then carried to the weighted sum.
  logic [4:0] weight_u;
  logic [4:0] weight_v;
  logic [8:0] weight [4];

  assign weight_u = neighbour[0] ? 5'(fraction_u[2]) : 5'd16 - 5'(fraction_u[2]);
  assign weight_v = neighbour[1] ? 5'(fraction_v[2]) : 5'd16 - 5'(fraction_v[2]);

  always_ff @(posedge clk) begin
    weight[0] <= 9'(weight_u) * 9'(weight_v);
    for (int stage = 1; stage < 4; stage++)
      weight[stage] <= weight[stage - 1];
  end

  // LEVELS AND MAPS
  // Data arrives seven cycles after the issue. A magnitude of 2^16 or more
  // gives m >= 2^32 and so level 255, which lets the squares work on 16 bits.
  logic [17:0]  sample_re [2];
  logic [17:0]  sample_im [2];
  logic [127:0] packed_map [2];

  assign sample_re[0] = ref_re;
  assign sample_im[0] = ref_im;
  assign sample_re[1] = cur_re;
  assign sample_im[1] = cur_im;

  for (genvar map = 0; map < 2; map++) begin : g_map
    logic [15:0] magnitude_re;
    logic [15:0] magnitude_im;
    logic        saturated [4];
    logic [16:0] square_high;
    logic [16:0] square_cross;
    logic [16:0] square_low;
    logic [32:0] energy;
    logic        energy_high;
    logic [19:0] window;
    logic [7:0]  level;
    logic [15:0] total;
    logic [15:0] total_next;

    // STAGE 1: MAGNITUDES
    always_ff @(posedge clk) begin
      logic [17:0] absolute_re;
      logic [17:0] absolute_im;
      absolute_re = sample_re[map][17] ? -sample_re[map] : sample_re[map];
      absolute_im = sample_im[map][17] ? -sample_im[map] : sample_im[map];
      magnitude_re <= absolute_re[15:0];
      magnitude_im <= absolute_im[15:0];
      saturated[0] <= |absolute_re[17:16] || |absolute_im[17:16];
    end

    // STAGE 2: BYTE PRODUCTS
    always_ff @(posedge clk) begin
      square_high <= 17'(magnitude_re[15:8] * magnitude_re[15:8]) + 17'(magnitude_im[15:8] * magnitude_im[15:8]);
      square_cross <= 17'(magnitude_re[15:8] * magnitude_re[7:0]) + 17'(magnitude_im[15:8] * magnitude_im[7:0]);
      square_low <= 17'(magnitude_re[7:0] * magnitude_re[7:0]) + 17'(magnitude_im[7:0] * magnitude_im[7:0]);
      saturated[1] <= saturated[0];
    end

    // STAGE 3: ENERGY re^2 + im^2
    always_ff @(posedge clk) begin
      energy <= {square_high, 16'd0} + {7'd0, square_cross, 9'd0} + {16'd0, square_low};
      saturated[2] <= saturated[1];
    end

    // STAGE 4: COARSE NORMALIZE
    // A 20-bit window that holds the leading one at bit 3 or above and the
    // three bits below it, with zeros below bit 0 of the energy.
    always_ff @(posedge clk) begin
      energy_high <= |energy[32:16];
      window <= |energy[32:16] ? energy[32:13] : {energy[16:0], 3'b000};
      saturated[3] <= saturated[2];
    end

    // STAGE 5: LEVEL
    always_ff @(posedge clk) begin
      logic [4:0] leading;
      logic [2:0] mantissa;
      logic [5:0] exponent;
      leading = '0;
      for (int bit_index = 0; bit_index < 20; bit_index++)
        if (window[bit_index])
          leading = 5'(bit_index);
      mantissa = 3'(window >> (leading - 5'd3));
      exponent = energy_high ? 6'(leading) + 6'd13 : 6'(leading) - 6'd3;
      if (saturated[3])
        level <= 8'd255;
      else if (window == '0)
        level <= 8'd0;
      else if (exponent[5])
        level <= 8'd255;
      else
        level <= {exponent[4:0], mantissa};
    end

    // STAGE 6: WEIGHTED SUM AND PACKING
    assign total_next = (neighbour == 2'd0 ? 16'd128 : total) + 16'(weight[3]) * 16'(level);

    always_ff @(posedge clk) begin
      total <= total_next;
      if (mac_valid && neighbour == 2'd3)
        packed_map[map] <= {total_next[15:8], packed_map[map][127:8]};
    end
  end

  // MAP WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
      mac_bin <= '0;
    end else begin
      wr_en <= mac_valid && neighbour == 2'd3 && mac_bin[3:0] == 4'd15;
      if (start && !busy)
        mac_bin <= '0;
      else if (mac_valid && neighbour == 2'd3)
        mac_bin <= mac_bin + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr <= mac_bin[11:4];
  end

  assign wr_slot = map_slot;
  assign wr_ref = packed_map[0];
  assign wr_cur = packed_map[1];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy)) else $error("log_polar started while busy");
      assert (!(wr_en && !busy)) else $error("map write after the job ended");
    end
  end

endmodule
