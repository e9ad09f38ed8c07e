// Global motion and zoom estimator, one channel.
module gme_top #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // tile stream
  input  logic [127:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // result ring
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */   // read once the chains are stitched
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // RESETS AND CLOCKS
  logic         core_rst_n;
  logic         rst;
  logic         job_rst;
  logic         fft_clk;
  logic         cross_clk;
  logic         verifier_clk;
  logic         logpolar_clk;
  logic         peak_clk;
  logic         queue_clk;

  // configuration
  logic         cfg_enable;
  logic [2:0]   cfg_channel;
  logic         soft_reset;
  logic         soft_reset_busy;
  logic [8:0]   status;
  logic [4:0]   job_status;

  // ingest
  logic         fill_busy;
  logic         fill_slot;
  logic         pair_done;
  logic         pair_drop;
  logic         pair_slot;
  logic [15:0]  pair_tag;
  logic         pair_select;
  logic         in_wr_en;
  logic         in_wr_slot;
  logic         in_wr_which;
  logic [7:0]   in_wr_addr;
  logic [127:0] in_wr_data;

  // sequencer
  logic [1:0]   slot_free;
  logic         rotation_block;
  logic         issue_valid;
  logic [2:0]   issue_pass;
  logic [11:0]  issue_pos;
  logic         issue_slot;
  logic         issue_maps;
  logic [5:0]   phase;
  logic         ver_start;
  logic         ver_slot;
  logic [15:0]  ver_tag;
  logic         lp_start;
  logic         lp_slot;
  logic [15:0]  peak_tag;

  // window
  logic         win_rd_en;
  logic         win_rd_slot;
  logic         win_rd_which;
  logic [7:0]   win_rd_addr;
  logic [127:0] win_rd_data;
  logic         win_valid;
  logic [17:0]  win_re;
  logic [3:0]   win_tag;

  // FFT and cross-power
  logic         fft_in_valid;
  logic [5:0]   fft_in_index;
  logic         fft_in_inverse;
  logic [17:0]  fft_in_re;
  logic [17:0]  fft_in_im;
  logic [3:0]   fft_in_tag;
  logic         fft_out_valid;
  logic [5:0]   fft_out_index;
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
  logic         cross_out_valid;
  logic [17:0]  cross_out_re;
  logic [17:0]  cross_out_im;
  logic [3:0]   cross_out_tag;
  logic         cross_busy;

  // peak
  logic         peak_valid;
  logic         peak_first;
  logic         peak_last;
  logic         peak_maps;
  logic [11:0]  peak_index;
  logic [17:0]  peak_value;
  logic [47:0]  cand_index;
  logic [71:0]  cand_value;
  logic         peak_done;
  logic         peak_busy;
  logic         rot_valid;
  logic [63:0]  rot_data;
  logic         rot_ready;

  // verifier
  logic         ver_busy;
  logic         ver_rd_en;
  logic         ver_rd_slot;
  logic [7:0]   ver_rd_addr;
  logic [127:0] ver_ref_data;
  logic [127:0] ver_cur_data;
  logic         ver_msg_valid;
  logic [63:0]  ver_msg_data;

  // log-polar
  logic         lp_busy;
  logic         lp_rd_en;
  logic [5:0]   lp_rd_row;
  logic [5:0]   lp_rd_col;
  logic [17:0]  lp_ref_re;
  logic [17:0]  lp_ref_im;
  logic [17:0]  lp_cur_re;
  logic [17:0]  lp_cur_im;
  logic         lp_wr_en;
  logic         lp_wr_slot;
  logic [7:0]   lp_wr_addr;
  logic [127:0] lp_wr_ref;
  logic [127:0] lp_wr_cur;

  // results
  logic         push_valid;
  logic [63:0]  push_data;
  logic         push_ready;
  logic [3:0]   queue_count;
  logic         head_valid;
  logic [63:0]  head_data;
  logic         pop;

  /* verilator lint_off UNUSEDSIGNAL */   // sideband that the stores do not need
  logic         fft_out_inverse;
  logic [5:0]   cross_out_index;
  /* verilator lint_on UNUSEDSIGNAL */

  // RESETS
  // The soft reset clears the job state and the units behind it, and leaves
  // the configuration, the crossings, the FFT, the cross-power unit and the
  // ring node to the chip reset alone.
  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  assign rst = !core_rst_n;
  assign job_rst = rst || soft_reset;

  // CLOCK GATES
  // Each enable includes the unit's reset so that the reset reaches its flops.
  clock_gate u_gate_fft (
    .clk         (clk),
    .enable      (fft_in_valid || fft_busy || rst),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  clock_gate u_gate_cross (
    .clk         (clk),
    .enable      (cross_in_valid || cross_busy || rst),
    .test_enable (scan_en),
    .gclk        (cross_clk)
  );

  clock_gate u_gate_verifier (
    .clk         (clk),
    .enable      (ver_start || ver_busy || job_rst),
    .test_enable (scan_en),
    .gclk        (verifier_clk)
  );

  clock_gate u_gate_logpolar (
    .clk         (clk),
    .enable      (lp_start || lp_busy || job_rst),
    .test_enable (scan_en),
    .gclk        (logpolar_clk)
  );

  clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (peak_valid || peak_busy || job_rst),
    .test_enable (scan_en),
    .gclk        (peak_clk)
  );

  // The queue changes only when it takes or gives a message.
  clock_gate u_gate_queue (
    .clk         (clk),
    .enable      ((push_valid && push_ready) || pop || job_rst),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  // CONFIGURATION
  apb_regs #(
    .LANES (LANES)
  ) u_apb (
    .pclk            (pclk),
    .presetn         (presetn),
    .rst_n           (rst_n),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_pstrb       (apb_pstrb),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst             (rst),
    .cfg_enable      (cfg_enable),
    .cfg_channel     (cfg_channel),
    .soft_reset      (soft_reset),
    .soft_reset_busy (soft_reset_busy),
    .status          (status),
    .pair_done       (pair_done),
    .pair_drop       (pair_drop)
  );

  assign status = {queue_count, job_status};

  // INGEST AND PIXELS
  axis_ingest u_ingest (
    .clk             (clk),
    .rst             (job_rst),
    .core_rst_n      (core_rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .cfg_enable      (cfg_enable),
    .soft_reset_busy (soft_reset_busy),
    .slot_free       (slot_free),
    .rotation_block  (rotation_block),
    .fill_busy       (fill_busy),
    .fill_slot       (fill_slot),
    .pair_done       (pair_done),
    .pair_drop       (pair_drop),
    .pair_slot       (pair_slot),
    .pair_tag        (pair_tag),
    .pair_select     (pair_select),
    .wr_en           (in_wr_en),
    .wr_slot         (in_wr_slot),
    .wr_which        (in_wr_which),
    .wr_addr         (in_wr_addr),
    .wr_data         (in_wr_data)
  );

  pixel_store u_pixel (
    .clk          (clk),
    .rst          (job_rst),
    .core_rst     (rst),
    .scan_en      (scan_en),
    .in_wr_en     (in_wr_en),
    .in_wr_slot   (in_wr_slot),
    .in_wr_which  (in_wr_which),
    .in_wr_addr   (in_wr_addr),
    .in_wr_data   (in_wr_data),
    .win_rd_en    (win_rd_en),
    .win_rd_slot  (win_rd_slot),
    .win_rd_which (win_rd_which),
    .win_rd_addr  (win_rd_addr),
    .win_rd_data  (win_rd_data),
    .ver_rd_en    (ver_rd_en),
    .ver_rd_slot  (ver_rd_slot),
    .ver_rd_addr  (ver_rd_addr),
    .ver_ref_data (ver_ref_data),
    .ver_cur_data (ver_cur_data),
    .lp_wr_en     (lp_wr_en),
    .lp_wr_slot   (lp_wr_slot),
    .lp_wr_addr   (lp_wr_addr),
    .lp_wr_ref    (lp_wr_ref),
    .lp_wr_cur    (lp_wr_cur)
  );

  // SEQUENCER
  pass_sequencer u_sequencer (
    .clk              (clk),
    .rst              (job_rst),
    .core_rst         (rst),
    .pair_done        (pair_done),
    .pair_slot        (pair_slot),
    .pair_tag         (pair_tag),
    .pair_select      (pair_select),
    .fill_busy        (fill_busy),
    .fill_slot        (fill_slot),
    .slot_free        (slot_free),
    .rotation_block   (rotation_block),
    .issue_valid      (issue_valid),
    .issue_pass       (issue_pass),
    .issue_pos        (issue_pos),
    .issue_slot       (issue_slot),
    .issue_maps       (issue_maps),
    .phase            (phase),
    .ver_start        (ver_start),
    .ver_slot         (ver_slot),
    .ver_tag          (ver_tag),
    .ver_busy         (ver_busy),
    .lp_start         (lp_start),
    .lp_slot          (lp_slot),
    .lp_busy          (lp_busy),
    .peak_done        (peak_done),
    .rotation_pending (rot_valid),
    .rotation_taken   (rot_valid && rot_ready),
    .peak_tag         (peak_tag),
    .status           (job_status)
  );

  // WINDOW, FFT AND SPECTRA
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

  cross_power u_cross (
    .clk       (cross_clk),
    .rst       (rst),
    .in_valid  (cross_in_valid),
    .cur_re    (cross_cur_re),
    .cur_im    (cross_cur_im),
    .ref_re    (cross_ref_re),
    .ref_im    (cross_ref_im),
    .in_index  (cross_in_index),
    .in_tag    (cross_in_tag),
    .out_valid (cross_out_valid),
    .out_re    (cross_out_re),
    .out_im    (cross_out_im),
    .out_index (cross_out_index),
    .out_tag   (cross_out_tag),
    .busy      (cross_busy)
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

  // PEAK AND VERIFICATION
  peak_top4 u_peak (
    .clk        (peak_clk),
    .rst        (job_rst),
    .in_valid   (peak_valid),
    .in_first   (peak_first),
    .in_last    (peak_last),
    .in_maps    (peak_maps),
    .in_index   (peak_index),
    .in_value   (peak_value),
    .channel    (cfg_channel),
    .tag        (peak_tag),
    .cand_index (cand_index),
    .cand_value (cand_value),
    .done       (peak_done),
    .busy       (peak_busy),
    .msg_valid  (rot_valid),
    .msg_data   (rot_data),
    .msg_ready  (rot_ready)
  );

  verifier #(
    .LANES (LANES)
  ) u_verifier (
    .clk        (verifier_clk),
    .rst        (job_rst),
    .start      (ver_start),
    .start_slot (ver_slot),
    .start_tag  (ver_tag),
    .cand_index (cand_index),
    .cand_value (cand_value),
    .channel    (cfg_channel),
    .busy       (ver_busy),
    .rd_en      (ver_rd_en),
    .rd_slot    (ver_rd_slot),
    .rd_addr    (ver_rd_addr),
    .ref_data   (ver_ref_data),
    .cur_data   (ver_cur_data),
    .msg_valid  (ver_msg_valid),
    .msg_data   (ver_msg_data),
    .msg_ready  (push_ready)
  );

  log_polar u_logpolar (
    .clk     (logpolar_clk),
    .rst     (job_rst),
    .start   (lp_start),
    .slot    (lp_slot),
    .busy    (lp_busy),
    .rd_en   (lp_rd_en),
    .rd_row  (lp_rd_row),
    .rd_col  (lp_rd_col),
    .ref_re  (lp_ref_re),
    .ref_im  (lp_ref_im),
    .cur_re  (lp_cur_re),
    .cur_im  (lp_cur_im),
    .wr_en   (lp_wr_en),
    .wr_slot (lp_wr_slot),
    .wr_addr (lp_wr_addr),
    .wr_ref  (lp_wr_ref),
    .wr_cur  (lp_wr_cur)
  );

  // RESULTS
  // The schedule never has both messages ready at once, and the verifier
  // goes first if it did.
  assign push_valid = ver_msg_valid || rot_valid;
  assign push_data = ver_msg_valid ? ver_msg_data : rot_data;
  assign rot_ready = push_ready && !ver_msg_valid;

  result_queue u_queue (
    .clk        (queue_clk),
    .rst        (job_rst),
    .push_valid (push_valid),
    .push_data  (push_data),
    .push_ready (push_ready),
    .count      (queue_count),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pop        (pop)
  );

  ring_node u_ring (
    .clk            (clk),
    .rst            (rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .pop            (pop)
  );

  assign scan_out = '0;

endmodule
