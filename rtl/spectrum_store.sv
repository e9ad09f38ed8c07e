// Spectrum store: four banks, address generation, bank steering and the FFT feed.
module spectrum_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        scan_en,

  // pass stream
  input  logic        issue_valid,
  input  logic [2:0]  issue_pass,
  input  logic [11:0] issue_pos,
  input  logic        issue_maps,
  input  logic [5:0]  phase,

  // window samples
  input  logic        win_valid,
  input  logic [17:0] win_re,
  input  logic [3:0]  win_tag,

  // cross-power unit
  output logic        cross_in_valid,
  output logic [17:0] cross_cur_re,
  output logic [17:0] cross_cur_im,
  output logic [17:0] cross_ref_re,
  output logic [17:0] cross_ref_im,
  output logic [5:0]  cross_in_index,
  output logic [3:0]  cross_in_tag,
  input  logic        cross_out_valid,
  input  logic [17:0] cross_out_re,
  input  logic [17:0] cross_out_im,
  input  logic [3:0]  cross_out_tag,

  // FFT
  output logic        fft_in_valid,
  output logic [5:0]  fft_in_index,
  output logic        fft_in_inverse,
  output logic [17:0] fft_in_re,
  output logic [17:0] fft_in_im,
  output logic [3:0]  fft_in_tag,
  input  logic        fft_out_valid,
  input  logic [5:0]  fft_out_index,
  input  logic [17:0] fft_out_re,
  input  logic [17:0] fft_out_im,
  input  logic [3:0]  fft_out_tag,

  // log-polar reads of R and C, data 6 cycles after lp_rd_en
  input  logic        lp_rd_en,
  input  logic [5:0]  lp_rd_row,
  input  logic [5:0]  lp_rd_col,
  output logic [17:0] lp_ref_re,
  output logic [17:0] lp_ref_im,
  output logic [17:0] lp_cur_re,
  output logic [17:0] lp_cur_im,

  // pass 6 samples to the peak unit
  output logic        peak_valid,
  output logic        peak_first,
  output logic        peak_last,
  output logic        peak_maps,
  output logic [11:0] peak_index,
  output logic [17:0] peak_value
);

  // The write of the sample read in cycle t reaches the banks in cycle
  // t + 120 on every pass. 120 is 8 modulo 16, so with bit-reversed output
  // the read and the write of a cycle always fall in different banks of a
  // pair. Passes 3, 4 and 6 run through a 16-stage pad that matches the
  // cross-power unit, so every pass reaches the FFT at the same phase, and
  // the feed has 10 stages so that the whole loop is 120 cycles.
  localparam int PAD_STAGES = 16;
  localparam int FEED_STAGES = 10;
  localparam logic [5:0] FEED_PHASE = 6'd30;

  logic [5:0]   row;
  logic [5:0]   col;
  logic         column_pass;
  logic         read_pass;

  logic         rd_valid;
  logic         rd_ref;
  logic         rd_cur;
  logic         rd_bank;
  logic [10:0]  rd_addr;
  logic         rd_cross;
  logic [3:0]   rd_tag;
  logic [5:0]   rd_index;

  logic         lp_valid [2];
  logic         lp_bank [2];
  logic [10:0]  lp_addr [2];

  logic         out_valid;
  logic [5:0]   out_index;
  logic [3:0]   out_tag;
  logic [17:0]  out_re;
  logic [17:0]  out_im;
  logic [5:0]   frame;
  logic [5:0]   out_position;
  logic [2:0]   out_pass;
  logic         out_column_pass;
  logic [5:0]   wr_row;
  logic [5:0]   wr_col;

  logic         wr_valid;
  logic         wr_cur;
  logic         wr_bank;
  logic [10:0]  wr_addr;
  logic [35:0]  wr_data;

  logic [3:0]   read_hit;
  logic [3:0]   map_hit;
  logic [3:0]   write_hit;
  logic [3:0]   pin_ce;
  logic [3:0]   pin_we;
  logic [10:0]  pin_addr [4];
  logic [35:0]  pin_wdata [4];
  logic [38:0]  ram_rdata [4];
  logic [3:0]   read_done;
  logic [35:0]  data_pin [4];
  logic [3:0]   ram_clk;

  // read control from the pin stage to the steering stage
  logic         ctl_valid [3];
  logic         ctl_bank [3];
  logic         ctl_cross [3];
  logic [3:0]   ctl_tag [3];
  logic [5:0]   ctl_index [3];

  logic         steer_valid;
  logic         steer_cross;
  logic [3:0]   steer_tag;
  logic [5:0]   steer_index;
  logic [35:0]  steer_ref;
  logic [35:0]  steer_cur;

  logic         pad_valid [PAD_STAGES];
  logic [3:0]   pad_tag [PAD_STAGES];
  logic [35:0]  pad_data [PAD_STAGES];

  logic         feed_valid [FEED_STAGES];
  logic [3:0]   feed_tag [FEED_STAGES];
  logic [35:0]  feed_data [FEED_STAGES];

  localparam bit PAD_INVERTED = (PAD_STAGES - 1) % 2 == 1;
  localparam bit FEED_INVERTED = (FEED_STAGES - 1) % 2 == 1;
  logic [3:0]   pad_out_tag;
  logic [35:0]  pad_out_data;
  logic [3:0]   feed_out_tag;
  logic [35:0]  feed_out_data;

  // READ ADDRESSES
  // Column passes read natural row order within a column, pass 6 reads rows.
  assign read_pass = issue_valid && issue_pass >= 3'd3;
  assign column_pass = issue_pass != 3'd6;
  assign row = column_pass ? issue_pos[5:0] : issue_pos[11:6];
  assign col = column_pass ? issue_pos[11:6] : issue_pos[5:0];

  always_ff @(posedge clk) begin
    if (rst)
      rd_valid <= 1'b0;
    else
      rd_valid <= read_pass;
  end

  always_ff @(posedge clk) begin
    rd_ref <= issue_pass == 3'd3 || issue_pass == 3'd5;
    rd_cur <= issue_pass != 3'd3;
    rd_bank <= row[2] ^ row[3];
    rd_addr <= {row[5:3], row[1:0], col};
    rd_cross <= issue_pass == 3'd5;
    rd_tag <= {issue_maps, issue_pass};
    rd_index <= issue_pos[5:0];
  end

  // Log-polar requests take one stage more, from the north band.
  always_ff @(posedge clk) begin
    if (rst) begin
      lp_valid[0] <= 1'b0;
      lp_valid[1] <= 1'b0;
    end else begin
      lp_valid[0] <= lp_rd_en;
      lp_valid[1] <= lp_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    lp_bank[0] <= lp_rd_row[2] ^ lp_rd_row[3];
    lp_addr[0] <= {lp_rd_row[5:3], lp_rd_row[1:0], lp_rd_col};
    lp_bank[1] <= lp_bank[0];
    lp_addr[1] <= lp_addr[0];
  end

  // FFT OUTPUT
  // The frame number restarts after any cycle without a sample, because a
  // pass never pauses and every pass starts after a gap or right after a
  // whole pass.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      frame <= '0;
    end else begin
      out_valid <= fft_out_valid;
      if (!out_valid)
        frame <= '0;
      else if (out_index == 6'd63)
        frame <= frame + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    out_index <= fft_out_index;
    out_tag <= fft_out_tag;
    out_re <= fft_out_re;
    out_im <= fft_out_im;
  end

  // WRITE ADDRESSES
  // Output position p holds frequency bitrev6(p). Row passes write it as
  // the column, column passes as the row.
  assign out_position = {out_index[0], out_index[1], out_index[2], out_index[3], out_index[4], out_index[5]};
  assign out_pass = out_tag[2:0];
  assign out_column_pass = out_pass >= 3'd3;
  assign wr_row = out_column_pass ? out_position : frame;
  assign wr_col = out_column_pass ? frame : out_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      peak_valid <= 1'b0;
    end else begin
      wr_valid <= out_valid && out_pass != 3'd6;
      peak_valid <= out_valid && out_pass == 3'd6;
    end
  end

  always_ff @(posedge clk) begin
    wr_cur <= out_pass != 3'd1 && out_pass != 3'd3;
    wr_bank <= wr_row[2] ^ wr_row[3];
    wr_addr <= {wr_row[5:3], wr_row[1:0], wr_col};
    wr_data <= {out_re, out_im};
    peak_first <= frame == 6'd0 && out_index == 6'd0;
    peak_last <= frame == 6'd63 && out_index == 6'd63;
    peak_maps <= out_tag[3];
    peak_index <= {frame, out_position};
    peak_value <= out_re;
  end

  // BANK REQUESTS
  // Bank j is S0 to S3: pair j[1] (0 is R, 1 is C), bank j[0] of the pair.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      read_hit[j] = rd_valid && (j[1] ? rd_cur : rd_ref) && rd_bank == j[0];
      map_hit[j] = lp_valid[1] && lp_bank[1] == j[0];
      write_hit[j] = wr_valid && wr_cur == j[1] && wr_bank == j[0];
    end
  end

  // INPUT PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_ce <= '0;
      pin_we <= '0;
    end else begin
      pin_ce <= read_hit | map_hit | write_hit;
      pin_we <= write_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (write_hit[j])
        pin_addr[j] <= wr_addr;
      else if (map_hit[j])
        pin_addr[j] <= lp_addr[1];
      else
        pin_addr[j] <= rd_addr;
      // The write data of a bank loads only for its own writes.
      if (write_hit[j])
        pin_wdata[j] <= wr_data;
    end
  end

  // CLOCK GATES
  // Each bank is clocked only in the cycles in which its pin registers hold an access. The chip
  // reset opens every gate, so that each gated clock rises after every chip reset.

  clock_gate u_gate_s0 (
    .clk         (clk),
    .enable      (pin_ce[0] || core_rst),
    .test_enable (scan_en),
    .gclk        (ram_clk[0])
  );

  clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      (pin_ce[1] || core_rst),
    .test_enable (scan_en),
    .gclk        (ram_clk[1])
  );

  clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (pin_ce[2] || core_rst),
    .test_enable (scan_en),
    .gclk        (ram_clk[2])
  );

  clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (pin_ce[3] || core_rst),
    .test_enable (scan_en),
    .gclk        (ram_clk[3])
  );

  // BANKS
  sram_2048x39 u_s0 (
    .clk   (ram_clk[0]),
    .ce    (pin_ce[0]),
    .we    (pin_we[0]),
    .addr  (pin_addr[0]),
    .wdata ({3'd0, pin_wdata[0]}),
    .rdata (ram_rdata[0])
  );

  sram_2048x39 u_s1 (
    .clk   (ram_clk[1]),
    .ce    (pin_ce[1]),
    .we    (pin_we[1]),
    .addr  (pin_addr[1]),
    .wdata ({3'd0, pin_wdata[1]}),
    .rdata (ram_rdata[1])
  );

  sram_2048x39 u_s2 (
    .clk   (ram_clk[2]),
    .ce    (pin_ce[2]),
    .we    (pin_we[2]),
    .addr  (pin_addr[2]),
    .wdata ({3'd0, pin_wdata[2]}),
    .rdata (ram_rdata[2])
  );

  sram_2048x39 u_s3 (
    .clk   (ram_clk[3]),
    .ce    (pin_ce[3]),
    .we    (pin_we[3]),
    .addr  (pin_addr[3]),
    .wdata ({3'd0, pin_wdata[3]}),
    .rdata (ram_rdata[3])
  );

  // OUTPUT PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst)
      read_done <= '0;
    else
      read_done <= pin_ce & ~pin_we;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (read_done[j])
        data_pin[j] <= ram_rdata[j][35:0];
    end
  end

  // READ CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_valid[0] <= 1'b0;
      ctl_valid[1] <= 1'b0;
      ctl_valid[2] <= 1'b0;
    end else begin
      ctl_valid[0] <= rd_valid;
      ctl_valid[1] <= ctl_valid[0];
      ctl_valid[2] <= ctl_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    ctl_bank[0] <= lp_valid[1] ? lp_bank[1] : rd_bank;
    ctl_cross[0] <= rd_cross;
    ctl_tag[0] <= rd_tag;
    ctl_index[0] <= rd_index;
    for (int k = 1; k < 3; k++) begin
      ctl_bank[k] <= ctl_bank[k - 1];
      ctl_cross[k] <= ctl_cross[k - 1];
      ctl_tag[k] <= ctl_tag[k - 1];
      ctl_index[k] <= ctl_index[k - 1];
    end
  end

  // BANK STEERING
  // A stage of its own, because the data of S2 and S3 crosses two strips.
  always_ff @(posedge clk) begin
    if (rst)
      steer_valid <= 1'b0;
    else
      steer_valid <= ctl_valid[2];
  end

  always_ff @(posedge clk) begin
    steer_cross <= ctl_cross[2];
    steer_tag <= ctl_tag[2];
    steer_index <= ctl_index[2];
    steer_ref <= ctl_bank[2] ? data_pin[1] : data_pin[0];
    steer_cur <= ctl_bank[2] ? data_pin[3] : data_pin[2];
  end

  assign lp_ref_re = steer_ref[35:18];
  assign lp_ref_im = steer_ref[17:0];
  assign lp_cur_re = steer_cur[35:18];
  assign lp_cur_im = steer_cur[17:0];

  // CROSS-POWER
  assign cross_in_valid = steer_valid && steer_cross;
  assign cross_cur_re = steer_cur[35:18];
  assign cross_cur_im = steer_cur[17:0];
  assign cross_ref_re = steer_ref[35:18];
  assign cross_ref_im = steer_ref[17:0];
  assign cross_in_index = steer_index;
  assign cross_in_tag = steer_tag;

  // PAD
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < PAD_STAGES; k++)
        pad_valid[k] <= 1'b0;
    end else begin
      pad_valid[0] <= steer_valid && !steer_cross;
      for (int k = 1; k < PAD_STAGES; k++)
        pad_valid[k] <= pad_valid[k - 1];
    end
  end

  // The scan flip-flop has only an inverted output, so odd stages of the pad and the
  // feed hold tag and sample inverted, and no inverter sits between stages.
  always_ff @(posedge clk) begin
    // The pad loads only the samples that take it, so that it rests in pass 5.
    if (steer_valid && !steer_cross) begin
      pad_tag[0] <= steer_tag;
      pad_data[0] <= steer_tag[2:0] == 3'd3 ? steer_ref : steer_cur;
    end
    for (int k = 1; k < PAD_STAGES; k++) begin
      pad_tag[k] <= ~pad_tag[k - 1];
      pad_data[k] <= ~pad_data[k - 1];
    end
  end

  assign pad_out_tag = PAD_INVERTED ? ~pad_tag[PAD_STAGES - 1] : pad_tag[PAD_STAGES - 1];
  assign pad_out_data = PAD_INVERTED ? ~pad_data[PAD_STAGES - 1] : pad_data[PAD_STAGES - 1];

  // FEED
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < FEED_STAGES; k++)
        feed_valid[k] <= 1'b0;
    end else begin
      feed_valid[0] <= win_valid || pad_valid[PAD_STAGES - 1] || cross_out_valid;
      for (int k = 1; k < FEED_STAGES; k++)
        feed_valid[k] <= feed_valid[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (cross_out_valid) begin
      feed_tag[0] <= cross_out_tag;
      feed_data[0] <= {cross_out_re, cross_out_im};
    end else if (win_valid) begin
      feed_tag[0] <= win_tag;
      feed_data[0] <= {win_re, 18'd0};
    end else begin
      feed_tag[0] <= pad_out_tag;
      feed_data[0] <= pad_out_data;
    end
    for (int k = 1; k < FEED_STAGES; k++) begin
      feed_tag[k] <= ~feed_tag[k - 1];
      feed_data[k] <= ~feed_data[k - 1];
    end
  end

  assign feed_out_tag = FEED_INVERTED ? ~feed_tag[FEED_STAGES - 1] : feed_tag[FEED_STAGES - 1];
  assign feed_out_data = FEED_INVERTED ? ~feed_data[FEED_STAGES - 1] : feed_data[FEED_STAGES - 1];

  // The FFT frame index runs freely at the feed's phase, so it keeps
  // counting through the cycles without a sample.
  always_ff @(posedge clk) begin
    fft_in_index <= phase - FEED_PHASE;
  end

  assign fft_in_valid = feed_valid[FEED_STAGES - 1];
  assign fft_in_tag = feed_out_tag;
  assign fft_in_inverse = feed_out_tag[2:0] >= 3'd5;
  assign fft_in_re = feed_out_data[35:18];
  assign fft_in_im = feed_out_data[17:0];

  // CHECKS
    // The checks start after the first reset, since a random power-up state
  // may hold valid samples. Synthesis removes this flag, which nothing reads.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst) begin
      for (int j = 0; j < 4; j++)
        assert (int'(read_hit[j]) + int'(map_hit[j]) + int'(write_hit[j]) <= 1)
          else $error("spectrum bank S%0d has two accesses in one cycle", j);
      assert (int'(win_valid) + int'(pad_valid[PAD_STAGES - 1]) + int'(cross_out_valid) <= 1);
      if (rd_valid)
        assert (rd_index == phase - 6'd1);
    end
  end

endmodule
