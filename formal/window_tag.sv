// Window, spectrum store and FFT of one block, wired as in gme_top, with the window tag mutant.
module window_tag_units #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         job_rst,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [2:0]   issue_pass,
  input  logic [11:0]  issue_pos,
  input  logic         issue_slot,
  input  logic         issue_maps,
  input  logic [5:0]   phase,
  input  logic [127:0] win_rd_data,
  input  logic         cross_out_valid,
  input  logic [17:0]  cross_out_re,
  input  logic [17:0]  cross_out_im,
  input  logic [3:0]   cross_out_tag,
  input  logic         lp_rd_en,
  input  logic [5:0]   lp_rd_row,
  input  logic [5:0]   lp_rd_col
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic         win_rd_en;
  logic         win_rd_slot;
  logic         win_rd_which;
  logic [7:0]   win_rd_addr;
  logic         win_valid;
  logic [17:0]  win_re;
  logic [3:0]   win_tag;
  logic         fft_clk;
  logic         fft_in_valid;
  logic [5:0]   fft_in_index;
  logic         fft_in_inverse;
  logic [17:0]  fft_in_re;
  logic [17:0]  fft_in_im;
  logic [3:0]   fft_in_tag;
  logic         fft_out_valid;
  logic [5:0]   fft_out_index;
  logic         fft_out_inverse;
  logic [17:0]  fft_out_re;
  logic [17:0]  fft_out_im;
  logic [3:0]   fft_out_tag;
  logic         fft_busy;
  logic         cross_in_valid;
  logic [17:0]  cross_cur_re;
  logic [17:0]  cross_cur_im;
  logic [17:0]  cross_ref_re;
  logic [17:0]  cross_ref_im;
  logic [5:0]   cross_in_index;
  logic [3:0]   cross_in_tag;
  logic [17:0]  lp_ref_re;
  logic [17:0]  lp_ref_im;
  logic [17:0]  lp_cur_re;
  logic [17:0]  lp_cur_im;
  logic         peak_valid;
  logic         peak_first;
  logic         peak_last;
  logic         peak_maps;
  logic [11:0]  peak_index;
  logic [17:0]  peak_value;
  /* verilator lint_on UNUSEDSIGNAL */

  clock_gate u_gate_fft (
    .clk         (clk),
    .enable      (fft_in_valid || fft_busy || rst),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  if (MUTANT) begin : unit
    hann_window_tag u_window (
      .clk          (clk),
      .rst          (job_rst),
      .issue_valid  (issue_valid),
      .issue_pass   (issue_pass),
      .issue_pos    (issue_pos),
      .issue_slot   (issue_slot),
      .issue_maps   (issue_maps),
      .rd_en        (win_rd_en),
      .rd_slot      (win_rd_slot),
      .rd_which     (win_rd_which),
      .rd_addr      (win_rd_addr),
      .rd_data      (win_rd_data),
      .sample_valid (win_valid),
      .sample_re    (win_re),
      .sample_tag   (win_tag)
    );
  end else begin : unit
    hann_window u_window (
      .clk          (clk),
      .rst          (job_rst),
      .issue_valid  (issue_valid),
      .issue_pass   (issue_pass),
      .issue_pos    (issue_pos),
      .issue_slot   (issue_slot),
      .issue_maps   (issue_maps),
      .rd_en        (win_rd_en),
      .rd_slot      (win_rd_slot),
      .rd_which     (win_rd_which),
      .rd_addr      (win_rd_addr),
      .rd_data      (win_rd_data),
      .sample_valid (win_valid),
      .sample_re    (win_re),
      .sample_tag   (win_tag)
    );
  end

  fft64 u_fft (
    .clk         (fft_clk),
    .rst         (rst),
    .in_valid    (fft_in_valid),
    .in_index    (fft_in_index),
    .in_inverse  (fft_in_inverse),
    .in_re       (fft_in_re),
    .in_im       (fft_in_im),
    .in_tag      (fft_in_tag),
    .out_valid   (fft_out_valid),
    .out_index   (fft_out_index),
    .out_inverse (fft_out_inverse),
    .out_re      (fft_out_re),
    .out_im      (fft_out_im),
    .out_tag     (fft_out_tag),
    .busy        (fft_busy)
  );

  spectrum_store u_spectrum (
    .clk             (clk),
    .rst             (job_rst),
    .core_rst        (rst),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_pass      (issue_pass),
    .issue_pos       (issue_pos),
    .issue_maps      (issue_maps),
    .phase           (phase),
    .win_valid       (win_valid),
    .win_re          (win_re),
    .win_tag         (win_tag),
    .cross_in_valid  (cross_in_valid),
    .cross_cur_re    (cross_cur_re),
    .cross_cur_im    (cross_cur_im),
    .cross_ref_re    (cross_ref_re),
    .cross_ref_im    (cross_ref_im),
    .cross_in_index  (cross_in_index),
    .cross_in_tag    (cross_in_tag),
    .cross_out_valid (cross_out_valid),
    .cross_out_re    (cross_out_re),
    .cross_out_im    (cross_out_im),
    .cross_out_tag   (cross_out_tag),
    .fft_in_valid    (fft_in_valid),
    .fft_in_index    (fft_in_index),
    .fft_in_inverse  (fft_in_inverse),
    .fft_in_re       (fft_in_re),
    .fft_in_im       (fft_in_im),
    .fft_in_tag      (fft_in_tag),
    .fft_out_valid   (fft_out_valid),
    .fft_out_index   (fft_out_index),
    .fft_out_re      (fft_out_re),
    .fft_out_im      (fft_out_im),
    .fft_out_tag     (fft_out_tag),
    .lp_rd_en        (lp_rd_en),
    .lp_rd_row       (lp_rd_row),
    .lp_rd_col       (lp_rd_col),
    .lp_ref_re       (lp_ref_re),
    .lp_ref_im       (lp_ref_im),
    .lp_cur_re       (lp_cur_re),
    .lp_cur_im       (lp_cur_im),
    .peak_valid      (peak_valid),
    .peak_first      (peak_first),
    .peak_last       (peak_last),
    .peak_maps       (peak_maps),
    .peak_index      (peak_index),
    .peak_value      (peak_value)
  );

endmodule

// The original and the mutant share every input, the phase included.
module window_tag (
  input  logic         clk,
  input  logic         rst,
  input  logic         soft_reset,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [2:0]   issue_pass,
  input  logic [11:0]  issue_pos,
  input  logic         issue_slot,
  input  logic         issue_maps,
  input  logic [5:0]   phase,
  input  logic [127:0] win_rd_data,
  input  logic         cross_out_valid,
  input  logic [17:0]  cross_out_re,
  input  logic [17:0]  cross_out_im,
  input  logic [3:0]   cross_out_tag,
  input  logic         lp_rd_en,
  input  logic [5:0]   lp_rd_row,
  input  logic [5:0]   lp_rd_col
);

  logic job_rst;

  assign job_rst = rst || soft_reset;

  window_tag_units #(.MUTANT(1'b0)) gold (.*);
  window_tag_units #(.MUTANT(1'b1)) gate (.*);

endmodule
