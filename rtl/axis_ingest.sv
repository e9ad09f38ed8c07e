// Tile stream ingest: framing, slot fill and the ready register.
module axis_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst_n,             // reset synchronizer output

  // tile stream
  input  logic [127:0] s_axis_tdata,
  input  logic [16:0]  s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  input  logic         cfg_enable,
  input  logic         soft_reset_busy,

  // slots
  input  logic [1:0]   slot_free,
  input  logic         rotation_block,
  output logic         fill_busy,
  output logic         fill_slot,

  // pair events
  output logic         pair_done,
  output logic         pair_drop,
  output logic         pair_slot,
  output logic [15:0]  pair_tag,
  output logic         pair_select,

  // pixel writes
  output logic         wr_en,
  output logic         wr_slot,
  output logic         wr_which,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data
);

  logic       ready;
  logic       fire;
  logic [8:0] beat;
  logic       discarding;
  logic       first_beat;
  logic       last_beat;
  logic       complete;
  logic       early_last;
  logic       missing_last;
  logic [1:0] open_slots;
  logic       chosen_slot;
  logic [1:0] done_mask;
  logic       stay_block;
  logic       stay_open;
  logic       last_open;
  logic       ready_idle;
  logic       ready_more;
  logic       ready_last;

  assign fire = s_axis_tvalid && s_axis_tready;

  assign first_beat = beat == 9'd0;
  assign last_beat = beat == 9'd511;
  assign complete = fire && !discarding && last_beat && s_axis_tlast;
  assign early_last = fire && !discarding && !last_beat && s_axis_tlast;
  assign missing_last = fire && !discarding && last_beat && !s_axis_tlast;

  // SLOT CHOICE
  // Masks are muxed rather than shifted, so that an unknown slot number
  // behind a low strobe stays out of four-state runs.
  assign done_mask = !pair_done ? 2'b00 : pair_slot ? 2'b10 : 2'b01;
  assign open_slots = slot_free & ~done_mask;
  assign chosen_slot = !open_slots[0];

  // FRAMING
  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      discarding <= 1'b0;
      fill_busy <= 1'b0;
    end else if (fire) begin
      if (discarding) begin
        if (s_axis_tlast)
          discarding <= 1'b0;
      end else if (s_axis_tlast || last_beat) begin
        beat <= '0;
        fill_busy <= 1'b0;
        discarding <= !s_axis_tlast;
      end else begin
        beat <= beat + 9'd1;
        if (first_beat)
          fill_busy <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fire && !discarding && first_beat) begin
      fill_slot <= chosen_slot;
      pair_tag <= s_axis_tuser[15:0];
      pair_select <= s_axis_tuser[16];
    end
  end

  // PAIR EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_done <= 1'b0;
      pair_drop <= 1'b0;
    end else begin
      pair_done <= complete;
      pair_drop <= early_last || missing_last;
    end
  end

  always_ff @(posedge clk) begin
    if (complete)
      pair_slot <= fill_slot;
  end

  // PIXEL WRITES
  always_ff @(posedge clk) begin
    if (rst)
      wr_en <= 1'b0;
    else
      wr_en <= fire && !discarding;
  end

  // The control fields load every cycle so that tvalid, which arrives late, drives
  // few enables. The data loads only with a beat, so that the word lines to the
  // four pixel SRAMs stay still between beats.
  always_ff @(posedge clk) begin
    wr_slot <= first_beat ? chosen_slot : fill_slot;
    wr_which <= beat[8];
    wr_addr <= beat[7:0];
  end

  always_ff @(posedge clk) begin
    if (fire)
      wr_data <= s_axis_tdata;
  end

  // READY
  // The register looks one beat ahead. A beat inside a pair or a discard
  // needs nothing more, while a beat 0 needs an open slot and no rotation
  // job in the way. A pair that completes this cycle or the last one is not
  // yet full in the sequencer's slot state, so its slot is masked here.
  // tvalid and tlast arrive late, so the three outcomes are formed from
  // registers and those two inputs only choose between them.
  assign stay_block = rotation_block || (pair_done && pair_select);
  assign stay_open = (slot_free & ~done_mask) != 2'b00;
  assign last_open = (slot_free & ~done_mask & ~(fill_slot ? 2'b10 : 2'b01)) != 2'b00;

  assign ready_idle = fill_busy || discarding || (!stay_block && stay_open);
  assign ready_more = (fill_busy ? !last_beat : (!discarding && first_beat))
    || discarding || last_beat || (!stay_block && stay_open);
  assign ready_last = (discarding || !last_beat)
    ? (!stay_block && stay_open)
    : (!stay_block && !pair_select && last_open);

  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else if (!cfg_enable || soft_reset_busy)
      ready <= 1'b0;
    else if (!fire)
      ready <= ready_idle;
    else if (!s_axis_tlast)
      ready <= ready_more;
    else
      ready <= ready_last;
  end

  assign s_axis_tready = ready && core_rst_n;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(fire && !discarding && first_beat && !fill_busy && open_slots == 2'b00));
    end
  end

endmodule
