// Spectrum store, FFT and peak unit of one block, wired as in gme_top, with the FFT direction mutant.
module fft_direction_units #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         job_rst,
  input  logic         scan_en,
  input  logic         issue_valid,
  input  logic [2:0]   issue_pass,
  input  logic [11:0]  issue_pos,
  input  logic         issue_maps,
  input  logic [5:0]   phase,
  input  logic         win_valid,
  input  logic [17:0]  win_re,
  input  logic [3:0]   win_tag,
  input  logic         cross_out_valid,
  input  logic [17:0]  cross_out_re,
  input  logic [17:0]  cross_out_im,
  input  logic [3:0]   cross_out_tag,
  input  logic         lp_rd_en,
  input  logic [5:0]   lp_rd_row,
  input  logic [5:0]   lp_rd_col,
  input  logic [2:0]   channel,
  input  logic [15:0]  peak_tag,
  input  logic         rot_ready
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic         fft_clk;
  logic         peak_clk;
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
  logic [47:0]  cand_index;
  logic [71:0]  cand_value;
  logic         peak_done;
  logic         peak_busy;
  logic         rot_valid;
  logic [63:0]  rot_data;
  /* verilator lint_on UNUSEDSIGNAL */

  clock_gate u_gate_fft (
    .clk         (clk),
    .enable      (fft_in_valid || fft_busy || rst),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  clock_gate u_gate_peak (
    .clk         (clk),
    .enable      (peak_valid || peak_busy || job_rst),
    .test_enable (scan_en),
    .gclk        (peak_clk)
  );

  if (MUTANT) begin : unit
    fft64_direction u_fft (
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
  end else begin : unit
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
  end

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

  peak_top4 u_peak (
    .clk        (peak_clk),
    .rst        (job_rst),
    .in_valid   (peak_valid),
    .in_first   (peak_first),
    .in_last    (peak_last),
    .in_maps    (peak_maps),
    .in_index   (peak_index),
    .in_value   (peak_value),
    .channel    (channel),
    .tag        (peak_tag),
    .cand_index (cand_index),
    .cand_value (cand_value),
    .done       (peak_done),
    .busy       (peak_busy),
    .msg_valid  (rot_valid),
    .msg_data   (rot_data),
    .msg_ready  (rot_ready)
  );

endmodule

// The original and the mutant share every input. The phase comes from the sequencer, and the pass
// stream is free, which covers every stream that the sequencer can issue.
module fft_direction (
  input  logic         clk,
  input  logic         rst,
  input  logic         soft_reset,
  input  logic         scan_en,
  input  logic         pair_done,
  input  logic         pair_slot,
  input  logic [15:0]  pair_tag,
  input  logic         pair_select,
  input  logic         fill_busy,
  input  logic         fill_slot,
  input  logic         ver_busy,
  input  logic         lp_busy,
  input  logic         peak_done,
  input  logic         rotation_pending,
  input  logic         rotation_taken,
  input  logic         issue_valid,
  input  logic [2:0]   issue_pass,
  input  logic [11:0]  issue_pos,
  input  logic         issue_maps,
  input  logic         win_valid,
  input  logic [17:0]  win_re,
  input  logic [3:0]   win_tag,
  input  logic         cross_out_valid,
  input  logic [17:0]  cross_out_re,
  input  logic [17:0]  cross_out_im,
  input  logic [3:0]   cross_out_tag,
  input  logic         lp_rd_en,
  input  logic [5:0]   lp_rd_row,
  input  logic [5:0]   lp_rd_col,
  input  logic [2:0]   channel,
  input  logic [15:0]  peak_tag,
  input  logic         rot_ready
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic         job_rst;
  logic [5:0]   phase;
  logic [1:0]   slot_free;
  logic         rotation_block;
  logic         sequencer_issue_valid;
  logic [2:0]   sequencer_issue_pass;
  logic [11:0]  sequencer_issue_pos;
  logic         sequencer_issue_slot;
  logic         sequencer_issue_maps;
  logic         ver_start;
  logic         ver_slot;
  logic [15:0]  ver_tag;
  logic         lp_start;
  logic         lp_slot;
  logic [15:0]  sequencer_peak_tag;
  logic [4:0]   job_status;
  /* verilator lint_on UNUSEDSIGNAL */

  assign job_rst = rst || soft_reset;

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
    .issue_valid      (sequencer_issue_valid),
    .issue_pass       (sequencer_issue_pass),
    .issue_pos        (sequencer_issue_pos),
    .issue_slot       (sequencer_issue_slot),
    .issue_maps       (sequencer_issue_maps),
    .phase            (phase),
    .ver_start        (ver_start),
    .ver_slot         (ver_slot),
    .ver_tag          (ver_tag),
    .ver_busy         (ver_busy),
    .lp_start         (lp_start),
    .lp_slot          (lp_slot),
    .lp_busy          (lp_busy),
    .peak_done        (peak_done),
    .rotation_pending (rotation_pending),
    .rotation_taken   (rotation_taken),
    .peak_tag         (sequencer_peak_tag),
    .status           (job_status)
  );

  fft_direction_units #(.MUTANT(1'b0)) gold (.*);
  fft_direction_units #(.MUTANT(1'b1)) gate (.*);

  // The proof script connects the open inputs to the copies' registers.
  fft_direction_invariants u_invariants (
    .clk           (clk),
    .rst           (rst),
    .phase         (phase),
    .fft_in_index  (),
    .index_1       (),
    .valid_line    (),
    .previous_flag (),
    .flag_gold     (),
    .flag_gate     (),
    .sample_valid  (),
    .placed_first  (),
    .stayed        ()
  );

endmodule

// Induction invariants of the direction flag. A sample in valid_line[j] entered j + 1 ticks ago,
// and the FFT index has counted by one at every tick since then. Once that run of indices has
// passed 10 and then 12, both copies took the same flag, and the copies differ only while the
// original has taken the next flag at 10 and the mutant waits for 12.
module fft_direction_invariants (
  input  logic        clk,
  input  logic        rst,
  input  logic [5:0]  phase,
  input  logic [5:0]  fft_in_index,
  input  logic [5:0]  index_1,
  input  logic [87:0] valid_line,
  input  logic        previous_flag,
  input  logic        flag_gold,
  input  logic        flag_gate,
  input  logic        sample_valid,
  input  logic        placed_first,
  input  logic [3:0]  stayed
);

  // The peak unit's comparison with the sample before is read only when that sample was valid.
  (* keep *) logic over_last_read;

  assign over_last_read = sample_valid && (placed_first || stayed != 4'hf);

  logic rst_1 = 1'b1;

  always_ff @(posedge clk)
    rst_1 <= rst;

  // The run of the last j indices ends at index_1 - 1 and holds 12 with 10 before it.
  function automatic logic covered(input logic [5:0] index, input int j);
    return j >= 66 || (j >= 3 && int'(6'(index - 6'd13)) <= j - 3);
  endfunction

  always_comb begin
    if (!rst_1 && !rst)
      assert (fft_in_index == 6'(phase - 6'd31));
    if (!rst && valid_line != '0)
      assert (fft_in_index == 6'(index_1 + 6'd1));
    for (int j = 0; j < 88; j++) begin
      if (!rst && valid_line[j]) begin
        if (index_1 == 6'd11 && j >= 1)
          assert (flag_gold == previous_flag);
        if (index_1 == 6'd12 && j >= 2)
          assert (flag_gold == previous_flag);
        if (index_1 != 6'd11 && index_1 != 6'd12 && covered(index_1, j))
          assert (flag_gold == flag_gate);
      end
    end
  end

endmodule
