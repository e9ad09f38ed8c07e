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
  // (r = b / 64, a = b % 64) has its position products in slot b (cycles 4b
  // to 4b + 3), its four reads issue in cycles 4b + 6 to 4b + 9 and each is
  // added into the bin's sum MAC_DELAY cycles after its issue.
  localparam int BINS = 4096;
  localparam int FIRST_READ = 6;
  localparam int MAC_DELAY = 13;
  localparam int MAC_FIRST = FIRST_READ + MAC_DELAY;
  localparam int LAST_CYCLE = FIRST_READ + 4 * BINS + MAC_DELAY;

  // CONTROL
  logic [14:0] cycle;
  logic [14:0] cycle_next;
  logic [1:0]  phase_next;
  logic        issue;
  logic        mac_next;
  logic [11:0] mac_bin;
  logic        map_slot;

  always_comb begin
    if (start && !busy)
      cycle_next = '0;
    else if (busy)
      cycle_next = cycle + 15'd1;
    else
      cycle_next = cycle;
  end

  assign phase_next = cycle_next[1:0];
  assign issue = busy && cycle >= 15'(FIRST_READ) && cycle < 15'(FIRST_READ + 4 * BINS);
  assign mac_next = cycle_next >= 15'(MAC_FIRST) && cycle_next < 15'(LAST_CYCLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cycle <= '0;
    end else begin
      cycle <= cycle_next;
      if (start && !busy)
        busy <= 1'b1;
      else if (busy && cycle == 15'(LAST_CYCLE))
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy)
      map_slot <= slot;
  end

  // PHASE SELECTS
  // The phase is decoded a cycle early into one register per consumer group,
  // so no select reaches its logic through the fanout tree of the counter.
  logic       tables_due;           // phase 3
  logic       load_tables;
  logic       restart_position;     // phases 1 and 3
  logic       take_u;               // phase 3
  logic       take_bin;             // phase 1
  logic [1:0] read_neighbour;       // 0: (iu, iv), 1: (iu + 1, iv), 2: (iu, iv + 1), 3: (iu + 1, iv + 1)
  logic [1:0] weight_neighbour;
  logic       map_first [2];        // phase 3, first neighbour into the sum
  logic       map_pack [2];         // phase 2, last neighbour, bin complete
  logic       write_pack;

  always_ff @(posedge clk) begin
    if (rst) begin
      tables_due <= 1'b0;
      restart_position <= 1'b0;
      take_u <= 1'b0;
      take_bin <= 1'b0;
      read_neighbour <= '0;
      weight_neighbour <= '0;
      map_first[0] <= 1'b0;
      map_first[1] <= 1'b0;
      map_pack[0] <= 1'b0;
      map_pack[1] <= 1'b0;
      write_pack <= 1'b0;
    end else begin
      tables_due <= phase_next == 2'd3;
      restart_position <= phase_next[0];
      take_u <= phase_next == 2'd3;
      take_bin <= phase_next == 2'd1;
      read_neighbour <= phase_next - 2'd2;
      weight_neighbour <= phase_next - 2'd2;
      map_first[0] <= phase_next == 2'd3;
      map_first[1] <= phase_next == 2'd3;
      map_pack[0] <= mac_next && phase_next == 2'd2;
      map_pack[1] <= mac_next && phase_next == 2'd2;
      write_pack <= mac_next && phase_next == 2'd2;
    end
  end

  // SAMPLING POSITION
  // One 16x9 product a cycle: the low and high bytes of COS, then of SIN,
  // each times RHO, summed with the rounding constant 2^19 a cycle later.
  // The tables for bin b are read with the next count in cycle 4b - 1 (the
  // start cycle for bin 0), and the four factors are shifted out of one
  // register, so no select sits before the multiplier.
  logic [14:0]        rho;
  logic signed [15:0] cosine;
  logic [14:0]        sine;
  logic [14:0]        rho_held;
  logic [35:0]        factors;      // next factor in bits 8:0
  logic signed [24:0] product;
  logic signed [30:0] position;
  logic [9:0]         u_position;

  assign load_tables = tables_due || (start && !busy);

  log_polar_rom u_rom (
    .radius (cycle_next[13:8]),
    .angle  (cycle_next[7:2]),
    .rho    (rho),
    .cosine (cosine),
    .sine   (sine)
  );

  always_ff @(posedge clk) begin
    if (load_tables) begin
      rho_held <= rho;
      factors <= {2'b00, sine[14:8], 1'b0, sine[7:0], cosine[15], cosine[15:8], 1'b0, cosine[7:0]};
    end else begin
      factors <= {9'd0, factors[35:9]};
    end
    product <= $signed({1'b0, rho_held}) * $signed(factors[8:0]);
  end

  // After the high byte of COS the sum holds uq + 2^-1 in Q20; its bits
  // 29:20 are uq modulo 1024, which is all the column and fraction need.
  always_ff @(posedge clk) begin
    if (restart_position)
      position <= 31'sd524288 + 31'(product);
    else
      position <= position + (31'(product) <<< 8);
    if (take_u)
      u_position <= position[29:20];
  end

  // NEIGHBOURS
  logic [5:0] column;
  logic [5:0] row;
  logic [3:0] fraction_u [3];
  logic [3:0] fraction_v [3];

  always_ff @(posedge clk) begin
    if (take_bin) begin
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
    rd_col <= column + 6'(read_neighbour[0]);
    rd_row <= row + 6'(read_neighbour[1]);
  end

  // WEIGHTS
  // Formed eight cycles after the issue, where fraction stage 2 holds the
  // bin, then carried to the product stage.
  logic [4:0] weight_u;
  logic [4:0] weight_v;
  logic [8:0] weight [4];

  assign weight_u = weight_neighbour[0] ? 5'(fraction_u[2]) : 5'd16 - 5'(fraction_u[2]);
  assign weight_v = weight_neighbour[1] ? 5'(fraction_v[2]) : 5'd16 - 5'(fraction_v[2]);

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
    logic        saturated [3];
    logic [15:0] square_high [2];  // re and im
    logic [15:0] square_cross [2];
    logic [15:0] square_low [2];
    logic [17:0] energy_low;       // energy bits 15:0 and the carry into bit 16
    logic [16:0] energy_upper;     // energy bits 32:16 without that carry
    logic [16:0] energy_top;
    logic        energy_high;
    logic        energy_high_next;
    logic [19:0] window;
    logic [19:0] window_next;
    logic [4:0]  group_any;        // a one in window bits 4g+3:4g
    logic        full;             // level 255
    logic [7:0]  level;
    logic [11:0] product_low;      // weight times level bits 3:0
    logic [11:0] product_high;     // weight times level bits 7:4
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
      square_high[0] <= magnitude_re[15:8] * magnitude_re[15:8];
      square_high[1] <= magnitude_im[15:8] * magnitude_im[15:8];
      square_cross[0] <= magnitude_re[15:8] * magnitude_re[7:0];
      square_cross[1] <= magnitude_im[15:8] * magnitude_im[7:0];
      square_low[0] <= magnitude_re[7:0] * magnitude_re[7:0];
      square_low[1] <= magnitude_im[7:0] * magnitude_im[7:0];
      saturated[1] <= saturated[0];
    end

    // STAGE 3: ENERGY re^2 + im^2, IN TWO HALVES
    // m = 2^16 * high + 2^9 * cross + low, split at bit 16.
    always_ff @(posedge clk) begin
      energy_low <= 18'(square_low[0]) + 18'(square_low[1])
                  + {2'd0, square_cross[0][6:0], 9'd0} + {2'd0, square_cross[1][6:0], 9'd0};
      energy_upper <= 17'(square_high[0]) + 17'(square_high[1])
                    + 17'(square_cross[0][15:7]) + 17'(square_cross[1][15:7]);
      saturated[2] <= saturated[1];
    end

    // STAGE 4: COARSE NORMALIZE
    // A 20-bit window that holds the leading one at bit 3 or above and the
    // three bits below it, with zeros below bit 0 of the energy, and which
    // of its five nibbles hold a one. Bit 32 alone gives E = 32. The carry
    // into bit 16 cannot wrap, so the select does not wait for the sum.
    assign energy_top = energy_upper + 17'(energy_low[17:16]);
    assign energy_high_next = |energy_upper || |energy_low[17:16];
    assign window_next = energy_high_next ? {energy_top, energy_low[15:13]} : {1'b0, energy_low[15:0], 3'b000};

    always_ff @(posedge clk) begin
      energy_high <= energy_high_next;
      window <= window_next;
      for (int group = 0; group < 5; group++)
        group_any[group] <= |window_next[4 * group +: 4];
      full <= saturated[2] || energy_top[16];
    end

    // STAGE 5: LEVEL
    // The leading nibble and the three bits below it, then the one inside it.
    // The leading one is at bit 4 * group + offset of the window.
    always_ff @(posedge clk) begin
      logic [22:0] extended;
      logic [2:0]  group_index;
      logic [4:0]  group_top;
      logic [6:0]  nibble;
      logic [1:0]  offset;
      logic [2:0]  mantissa;
      logic [4:0]  exponent;
      extended = {window, 3'b000};
      group_index = '0;
      group_top = '0;
      for (int group = 0; group < 5; group++) begin
        if (group_any[group]) begin
          group_index = 3'(group);
          group_top = 5'(1 << group);
        end
      end
      nibble = '0;
      for (int group = 0; group < 5; group++)
        nibble = nibble | ({7{group_top[group]}} & extended[4 * group +: 7]);
      offset = '0;
      for (int bit_index = 0; bit_index < 4; bit_index++)
        if (nibble[3 + bit_index])
          offset = 2'(bit_index);
      mantissa = nibble[3'(offset) +: 3];
      // E = position + 13 above bit 16 of the energy, else position - 3
      exponent = {group_index[2:0], offset} + (energy_high ? 5'd13 : 5'd29);
      if (full)
        level <= 8'd255;
      else if (group_any == '0)
        level <= 8'd0;
      else
        level <= {exponent, mantissa};
    end

    // STAGE 6: WEIGHTED LEVEL
    // Two products of the weight (at most 256) and a level nibble, 12 bits each.
    always_ff @(posedge clk) begin
      product_low <= 12'(weight[3]) * 12'(level[3:0]);
      product_high <= 12'(weight[3]) * 12'(level[7:4]);
    end

    // STAGE 7: SUM AND PACKING
    assign total_next = (map_first[map] ? 16'd128 : total) + 16'(product_low) + {product_high, 4'd0};

    always_ff @(posedge clk) begin
      total <= total_next;
      if (map_pack[map])
        packed_map[map] <= {total_next[15:8], packed_map[map][127:8]};
    end
  end

  // MAP WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
      mac_bin <= '0;
    end else begin
      wr_en <= write_pack && mac_bin[3:0] == 4'd15;
      if (start && !busy)
        mac_bin <= '0;
      else if (write_pack)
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
