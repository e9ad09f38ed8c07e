// Peak unit: the four largest correlation samples, and the rotation message.
module peak_top4 (
  input  logic        clk,
  input  logic        rst,

  // pass 6 samples
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_maps,
  input  logic [11:0] in_index,
  input  logic [17:0] in_value,

  input  logic [2:0]  channel,
  input  logic [15:0] tag,

  // candidates, rank 0 in the low bits, held until the next pass 6
  output logic [47:0] cand_index,
  output logic [71:0] cand_value,
  output logic        done,
  output logic        busy,

  // rotation message
  output logic        msg_valid,
  output logic [63:0] msg_data,
  input  logic        msg_ready
);

  logic        next_valid;                 // input stage
  logic        next_first;
  logic        next_last;
  logic        next_maps;
  logic [11:0] next_index;
  logic [17:0] next_value;
  logic [3:0]  next_ahead;
  logic        next_over_sample;

  logic        sample_valid;               // ranking stage
  logic        sample_first;
  logic        sample_last;
  logic        sample_maps;
  logic [11:0] sample_index;
  logic [17:0] sample_value;
  logic [3:0]  sample_ahead;               // against the list of a cycle ago
  logic        sample_over_last;           // against the sample placed since
  logic [3:0]  stayed;                     // candidates above that sample
  logic [3:0]  placed;                     // where that sample went, one-hot
  logic        placed_first;

  logic        collecting;
  logic        last_maps;

  logic [3:0]  held;
  logic [11:0] index [4];
  logic [17:0] value [4];
  logic [3:0]  beats;
  logic [3:0]  kept;

  // INPUT STAGE
  always_ff @(posedge clk) begin
    if (rst)
      next_valid <= 1'b0;
    else
      next_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    next_first <= in_first;
    next_last <= in_last;
    next_maps <= in_maps;
    next_index <= in_index;
    next_value <= in_value;
  end

  // COMPARISONS
  // A sample beats a candidate that is empty, smaller, or equal with a
  // higher index. The comparisons are made a cycle early, against the list
  // and against the sample that enters it at the same edge, so that the
  // insertion loop holds only multiplexers.
  function automatic logic ranks_above(input logic [17:0] value_a, input logic [11:0] index_a,
                                       input logic [17:0] value_b, input logic [11:0] index_b);
    return $signed(value_a) > $signed(value_b) || (value_a == value_b && index_a < index_b);
  endfunction

  always_comb begin
    for (int k = 0; k < 4; k++)
      next_ahead[k] = !held[k] || ranks_above(next_value, next_index, value[k], index[k]);
    next_over_sample = ranks_above(next_value, next_index, sample_value, sample_index);
  end

  // RANKING STAGE
  always_ff @(posedge clk) begin
    if (rst)
      sample_valid <= 1'b0;
    else
      sample_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    sample_first <= next_first;
    sample_last <= next_last;
    sample_maps <= next_maps;
    sample_index <= next_index;
    sample_value <= next_value;
    sample_ahead <= next_ahead;
    sample_over_last <= next_over_sample;
  end

  // The list moved by one insertion since the comparisons: candidates above
  // the placed sample stay, the placed sample takes its own comparison, and
  // those below moved down a place. On the first sample of a pass every
  // candidate counts as empty, so the list restarts without a clearing cycle.
  always_comb begin
    beats[0] = sample_first
      || (!placed_first && stayed[0] ? sample_ahead[0] : sample_over_last);
    for (int k = 1; k < 4; k++) begin
      beats[k] = sample_first || placed_first
        || (stayed[k] ? sample_ahead[k] : placed[k] ? sample_over_last : sample_ahead[k - 1]);
    end
  end

  assign kept = sample_first ? 4'b0000 : held;

  // INSERTION
  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      stayed <= '1;
      placed <= '0;
      placed_first <= 1'b0;
    end else begin
      if (sample_valid) begin
        held[0] <= beats[0] || kept[0];
        for (int k = 1; k < 4; k++)
          held[k] <= beats[k - 1] ? kept[k - 1] : beats[k] || kept[k];
      end

      stayed[0] <= !sample_valid || !beats[0];
      placed[0] <= sample_valid && beats[0];
      for (int k = 1; k < 4; k++) begin
        stayed[k] <= !sample_valid || !beats[k];
        placed[k] <= sample_valid && beats[k] && !beats[k - 1];
      end
      placed_first <= sample_valid && sample_first;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      if (beats[0]) begin
        index[0] <= sample_index;
        value[0] <= sample_value;
      end
      for (int k = 1; k < 4; k++) begin
        if (beats[k - 1]) begin
          index[k] <= index[k - 1];
          value[k] <= value[k - 1];
        end else if (beats[k]) begin
          index[k] <= sample_index;
          value[k] <= sample_value;
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cand_index[12*k +: 12] = index[k];
      cand_value[18*k +: 18] = value[k];
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    if (rst) begin
      collecting <= 1'b0;
      done <= 1'b0;
    end else begin
      if (sample_valid && sample_first)
        collecting <= 1'b1;
      else if (sample_valid && sample_last)
        collecting <= 1'b0;
      done <= sample_valid && sample_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && sample_last)
      last_maps <= sample_maps;
  end

  // ROTATION MESSAGE
  // Candidate 0 of the maps gives the angle shift (x) and the log-radius
  // shift (y); a 6-bit field of the index is already the signed shift.
  always_ff @(posedge clk) begin
    if (rst)
      msg_valid <= 1'b0;
    else if (done && last_maps)
      msg_valid <= 1'b1;
    else if (msg_ready)
      msg_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (done && last_maps)
      msg_data <= {2'b10, channel, tag, index[0][5:0], index[0][11:6], value[0], 13'd0};
  end

  assign busy = next_valid || sample_valid || collecting || done || msg_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(done && last_maps && msg_valid));
      assert (!(sample_valid && sample_first && collecting));
    end
  end

endmodule
