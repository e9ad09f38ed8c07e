// Block matching of the four peak candidates over their +/-2 neighbourhoods.
module verifier #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         start_slot,
  input  logic [15:0]  start_tag,
  input  logic [47:0]  cand_index,
  input  logic [71:0]  cand_value,
  input  logic [2:0]   channel,
  output logic         busy,
  output logic         rd_en,
  output logic         rd_slot,
  output logic [7:0]   rd_addr,
  input  logic [127:0] ref_data,
  input  logic [127:0] cur_data,
  output logic         msg_valid,
  output logic [63:0]  msg_data,
  input  logic         msg_ready
);

  // A row group pairs one current row with one reference row for the five
  // horizontal offsets: 20 segments of eight pixels, spread over the lanes.
  localparam int SEGMENTS = 20;
  localparam int CYCLES = (SEGMENTS + LANES - 1) / LANES;
  localparam int CYCLE_BITS = CYCLES > 4 ? 3 : 2;
  localparam int CYCLE_SLOTS = 1 << CYCLE_BITS;

  // Issue to data: the address register here plus three cycles in the pixel store
  localparam int READ_DELAY = 4;
  localparam int LANE_DELAY = 2;   // register stages in sad_lane

  // SEGMENT MAP
  // Segment n holds offset n/4 (i + 2) and the eight current pixels from
  // 8*(n%4). Lane k takes a run of consecutive segments, one a cycle.
  function automatic int lane_first(int lane);
    return (SEGMENTS * lane) / LANES;
  endfunction

  function automatic int lane_count(int lane);
    return lane_first(lane + 1) - lane_first(lane);
  endfunction

  function automatic int lane_segment(int lane, int cycle);
    return lane_first(lane) + (cycle < lane_count(lane) ? cycle : lane_count(lane) - 1);
  endfunction

  function automatic int segment_block(int segment);
    return segment % 4;
  endfunction

  // Position of the segment's first reference pixel in the 36-pixel window
  function automatic int segment_ref(int segment);
    return 8 * (segment % 4) + 4 - segment / 4;
  endfunction

  // The lanes read from a per-cycle window of the row registers, so that a
  // lane whose position in that window never moves needs no selector.
  function automatic int cur_base(int cycle);
    int lowest = 3;
    for (int lane = 0; lane < LANES; lane++)
      lowest = segment_block(lane_segment(lane, cycle)) < lowest ? segment_block(lane_segment(lane, cycle)) : lowest;
    return lowest;
  endfunction

  function automatic int ref_base(int cycle);
    int lowest = 28;
    for (int lane = 0; lane < LANES; lane++)
      lowest = segment_ref(lane_segment(lane, cycle)) < lowest ? segment_ref(lane_segment(lane, cycle)) : lowest;
    return lowest;
  endfunction

  function automatic int cur_span();
    int widest = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++)
      for (int lane = 0; lane < LANES; lane++)
        if (segment_block(lane_segment(lane, cycle)) - cur_base(cycle) + 1 > widest)
          widest = segment_block(lane_segment(lane, cycle)) - cur_base(cycle) + 1;
    return widest;
  endfunction

  function automatic int ref_span();
    int widest = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++)
      for (int lane = 0; lane < LANES; lane++)
        if (segment_ref(lane_segment(lane, cycle)) - ref_base(cycle) + 8 > widest)
          widest = segment_ref(lane_segment(lane, cycle)) - ref_base(cycle) + 8;
    return widest;
  endfunction

  localparam int CUR_SPAN = cur_span();   // in eight-pixel blocks
  localparam int REF_SPAN = ref_span();   // in pixels

  // CANDIDATES
  logic signed [5:0] peak_x [4];
  logic signed [5:0] peak_y [4];
  logic [3:0]        verified;

  always_comb begin
    for (int rank = 0; rank < 4; rank++) begin
      peak_x[rank] = cand_index[12*rank +: 6];
      peak_y[rank] = cand_index[12*rank + 6 +: 6];
      verified[rank] = peak_x[rank] >= -6'sd14 && peak_x[rank] <= 6'sd14 && peak_y[rank] >= -6'sd14 && peak_y[rank] <= 6'sd14;
    end
  end

  // JOB STATE
  logic        slot;
  logic [15:0] tag;
  logic        result_load;
  logic [1:0]  result_rank;
  logic        results_sent;
  logic        result_ready;
  logic [63:0] result_message;

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      slot <= start_slot;
      tag <= start_tag;
    end
  end

  // ROW ORDER
  // A candidate visits reference rows 0 to 35 (window row 14 - dy + row) in
  // four blocks b = 0..3: row 32 + b, then rows b, b + 4, .. b + 28. Inside a
  // row the vertical offset j rises, so j steps by one modulo 5 from group to
  // group as the rotating sums need; the partial rows 32 + b and b make one
  // turn between them. Each row from b + 4 on starts on the current row that
  // the row before it ended on, which saves two reads.
  typedef struct packed {
    logic       valid;
    logic [1:0] rank;
    logic [1:0] block;
    logic [3:0] step;   // 0 is row 32 + block, then rows block + 4*(step - 1)
  } row_position_t;

  typedef struct packed {
    logic signed [2:0] first_offset;
    logic signed [2:0] last_offset;
    logic [5:0]        first_cur_row;
    logic [7:0]        ref_address;
    logic [3:0]        align;
  } row_info_t;

  function automatic row_position_t row_after(row_position_t position, logic [3:0] targets);
    row_position_t following;
    following = position;
    if (position.step != 4'd8) begin
      following.step = position.step + 4'd1;
    end else if (position.block != 2'd3) begin
      following.block = position.block + 2'd1;
      following.step = 4'd0;
    end else begin
      following.valid = 1'b0;
      following.block = 2'd0;
      following.step = 4'd0;
      for (int rank = 3; rank >= 0; rank--) begin
        if (rank > position.rank && targets[rank]) begin
          following.valid = 1'b1;
          following.rank = 2'(rank);
        end
      end
    end
    return following;
  endfunction

  row_position_t next_row;
  row_position_t row_following;
  row_position_t first_row;
  logic [1:0]    source_rank;
  logic [1:0]    source_block;
  logic [3:0]    source_step;
  row_info_t     next_info;
  row_info_t     source_info;

  always_comb begin
    first_row = '0;
    for (int rank = 3; rank >= 0; rank--) begin
      if (verified[rank]) begin
        first_row.valid = 1'b1;
        first_row.rank = 2'(rank);
      end
    end
  end

  assign row_following = row_after(next_row, verified);
  assign {source_rank, source_block, source_step} = busy ? {row_following.rank, row_following.block, row_following.step}
                                                         : {first_row.rank, first_row.block, first_row.step};

  always_comb begin
    logic [5:0] row;
    logic [5:0] ref_row;
    logic [4:0] ref_column;
    row = 6'(source_block) + (source_step == 4'd0 ? 6'd32 : 6'(source_step - 4'd1) << 2);
    source_info.first_offset = row < 6'd4 ? 3'(2 - int'(row)) : -3'sd2;
    source_info.last_offset = row > 6'd31 ? 3'(33 - int'(row)) : 3'sd2;
    source_info.first_cur_row = 6'(14 + int'(row) + int'(source_info.first_offset));
    ref_row = 6'd14 - 6'(peak_y[source_rank]) + row;
    ref_column = 5'd14 - 5'(peak_x[source_rank]);
    source_info.ref_address = {ref_row, 2'b00} + 8'(ref_column[4]);
    source_info.align = ref_column[3:0];
  end

  // READ WALK
  // Window R issues, in order, the upper current word of group R, the lower
  // current word of group R + 1 and the reference words of the row after R's
  // row. A current word is skipped where a group keeps the current row of the
  // group before it. Group R computes READ_DELAY + 1 cycles after its window
  // opens, and its upper current word lands on the edge that starts it, so
  // only the lower word needs a staging register. A window lasts CYCLES
  // cycles or longer where the reads need it.
  logic              walk_active;
  logic              walk_prologue;
  logic [1:0]        group_block;
  logic [3:0]        group_step;
  logic signed [2:0] group_offset;
  logic signed [2:0] group_last_offset;
  logic [5:0]        group_cur_row;
  logic              group_row_start;
  logic              group_cur_new;
  logic [2:0]        window_cycle;
  logic              low_issued;
  logic [2:0]        ref_issued;

  logic       final_row;
  logic       last_of_row;
  logic       has_following;
  logic [5:0] following_cur_row;
  logic       following_cur_new;
  logic       high_pending;
  logic       low_pending;
  logic       ref_pending;
  logic       hold_for_result;
  logic       window_open;
  logic       issue_high;
  logic       issue_low;
  logic       issue_ref;
  logic       window_done;
  logic       best_valid;

  assign final_row = group_block == 2'd3 && group_step == 4'd8;
  assign last_of_row = walk_prologue || group_offset == group_last_offset;
  assign has_following = !last_of_row || next_row.valid;
  assign following_cur_row = last_of_row ? next_info.first_cur_row : group_cur_row + 6'd1;
  assign following_cur_new = has_following && (walk_prologue || following_cur_row != group_cur_row);
  assign high_pending = !walk_prologue && group_cur_new && window_cycle == 3'd0;
  assign low_pending = following_cur_new && !low_issued;
  assign ref_pending = next_row.valid && ref_issued != 3'd4;

  // The best-result register is free again long before a candidate reaches
  // its last row, unless the message queue is full.
  assign hold_for_result = window_cycle == 3'd0 && !walk_prologue && final_row && group_offset == -3'sd2 && best_valid;
  assign window_open = walk_active && !hold_for_result;
  assign issue_high = window_open && high_pending;
  assign issue_low = window_open && !high_pending && low_pending;
  assign issue_ref = window_open && !high_pending && !low_pending && ref_pending;

  always_comb begin
    logic cur_complete;
    logic ref_complete;
    cur_complete = !following_cur_new || low_issued || issue_low;
    ref_complete = !last_of_row || !next_row.valid || ref_issued + 3'(issue_ref) == 3'd4;
    window_done = window_open && (walk_prologue || window_cycle >= 3'(CYCLES - 1)) && cur_complete && ref_complete;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_active <= 1'b0;
      walk_prologue <= 1'b0;
      next_row <= '0;
      next_info <= '0;
      group_block <= '0;
      group_step <= '0;
      group_offset <= '0;
      group_last_offset <= '0;
      group_cur_row <= '0;
      group_row_start <= 1'b0;
      group_cur_new <= 1'b0;
      window_cycle <= '0;
      low_issued <= 1'b0;
      ref_issued <= '0;
    end else if (start && !busy) begin
      walk_active <= first_row.valid;
      walk_prologue <= 1'b1;
      next_row <= first_row;
      next_info <= source_info;
      window_cycle <= '0;
      low_issued <= 1'b0;
      ref_issued <= '0;
    end else if (window_done) begin
      window_cycle <= '0;
      low_issued <= 1'b0;
      ref_issued <= ref_issued + 3'(issue_ref);
      if (!has_following) begin
        walk_active <= 1'b0;
      end else if (!last_of_row) begin
        group_offset <= group_offset + 3'sd1;
        group_cur_row <= group_cur_row + 6'd1;
        group_row_start <= 1'b0;
        group_cur_new <= 1'b1;
      end else begin
        walk_prologue <= 1'b0;
        group_block <= next_row.block;
        group_step <= next_row.step;
        group_offset <= next_info.first_offset;
        group_last_offset <= next_info.last_offset;
        group_cur_row <= next_info.first_cur_row;
        group_row_start <= 1'b1;
        group_cur_new <= following_cur_new;
        next_row <= row_following;
        next_info <= source_info;
        ref_issued <= '0;
      end
    end else if (window_open) begin
      window_cycle <= window_cycle + 3'd1;
      low_issued <= low_issued || issue_low;
      ref_issued <= ref_issued + 3'(issue_ref);
    end
  end

  // PIXEL READS
  typedef struct packed {
    logic       is_ref;
    logic [1:0] word;
    logic [3:0] align;
  } read_tag_t;

  logic      read_valid [READ_DELAY];
  read_tag_t read_tag [READ_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      for (int stage = 0; stage < READ_DELAY; stage++)
        read_valid[stage] <= 1'b0;
    end else begin
      rd_en <= issue_high || issue_low || issue_ref;
      read_valid[0] <= issue_high || issue_low || issue_ref;
      for (int stage = 1; stage < READ_DELAY; stage++)
        read_valid[stage] <= read_valid[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    rd_slot <= slot;
    rd_addr <= issue_high ? {group_cur_row, 2'b10} : issue_low ? {following_cur_row, 2'b01} : next_info.ref_address + 8'(ref_issued);
    read_tag[0].is_ref <= !issue_high && !issue_low;
    read_tag[0].word <= issue_high ? 2'd1 : issue_low ? 2'd0 : ref_issued[1:0];
    read_tag[0].align <= next_info.align;
    for (int stage = 1; stage < READ_DELAY; stage++)
      read_tag[stage] <= read_tag[stage - 1];
  end

  // STAGING
  // Reference words go through an aligner that takes 16 pixels from the
  // word pair at the candidate's column offset. The first word of a row only
  // primes the aligner.
  logic         landed;
  read_tag_t    landing;
  logic [127:0] ref_previous;
  logic [127:0] ref_aligned;
  logic [127:0] cur_staged;
  logic [287:0] ref_staged;

  assign landed = read_valid[READ_DELAY - 1];
  assign landing = read_tag[READ_DELAY - 1];
  assign ref_aligned = 128'({ref_data, ref_previous} >> {landing.align, 3'b000});

  always_ff @(posedge clk) begin
    if (landed && landing.is_ref) begin
      ref_previous <= ref_data;
      case (landing.word)
        2'd1: ref_staged[127:0] <= ref_aligned;
        2'd2: ref_staged[255:128] <= ref_aligned;
        2'd3: ref_staged[287:256] <= ref_aligned[31:0];
        default: ;
      endcase
    end
    if (landed && !landing.is_ref && !landing.word[0])
      cur_staged <= cur_data;
  end

  // GROUP LAUNCH
  typedef struct packed {
    logic       valid;
    logic       new_ref;
    logic       new_cur;
    logic       first_turn;   // first visit of every offset row: accumulators start at 0
    logic       final_turn;   // last visit: the sums are complete
  } group_token_t;

  group_token_t launch;
  group_token_t token [READ_DELAY];

  always_comb begin
    launch.valid = window_open && window_cycle == 3'd0 && !walk_prologue;
    launch.new_ref = group_row_start;
    launch.new_cur = group_cur_new;
    launch.first_turn = group_block == 2'd0 && group_step <= 4'd1;
    launch.final_turn = final_row;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < READ_DELAY; stage++)
        token[stage].valid <= 1'b0;
    end else begin
      token[0] <= launch;
      for (int stage = 1; stage < READ_DELAY; stage++)
        token[stage] <= token[stage - 1];
    end
  end

  // The group's data has landed by the time its token leaves the delay line;
  // the reads of the next window land from the same edge on.
  logic [255:0] cur_row;
  logic [287:0] ref_row;

  always_ff @(posedge clk) begin
    if (token[READ_DELAY - 1].valid && token[READ_DELAY - 1].new_cur)
      cur_row <= {cur_data, cur_staged};
    if (token[READ_DELAY - 1].valid && token[READ_DELAY - 1].new_ref)
      ref_row <= ref_staged;
  end

  // COMPUTE
  logic                  compute_active;
  logic [CYCLE_BITS-1:0] compute_cycle;
  logic                  compute_first;
  logic                  compute_final;

  always_ff @(posedge clk) begin
    if (rst) begin
      compute_active <= 1'b0;
    end else if (token[READ_DELAY - 1].valid) begin
      compute_active <= 1'b1;
    end else if (compute_active && compute_cycle == CYCLE_BITS'(CYCLES - 1)) begin
      compute_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (token[READ_DELAY - 1].valid) begin
      compute_cycle <= '0;
      compute_first <= token[READ_DELAY - 1].first_turn;
      compute_final <= token[READ_DELAY - 1].final_turn;
    end else begin
      compute_cycle <= compute_cycle + CYCLE_BITS'(1);
    end
  end

  // LANE WINDOWS
  logic [64*(4+CUR_SPAN)-1:0] cur_padded;
  logic [8*(36+REF_SPAN)-1:0] ref_padded;
  logic [64*CUR_SPAN-1:0]     cur_option [CYCLE_SLOTS];
  logic [8*REF_SPAN-1:0]      ref_option [CYCLE_SLOTS];
  logic [64*CUR_SPAN-1:0]     cur_window;
  logic [8*REF_SPAN-1:0]      ref_window;

  assign cur_padded = {(64*CUR_SPAN)'(0), cur_row};
  assign ref_padded = {(8*REF_SPAN)'(0), ref_row};

  for (genvar cycle = 0; cycle < CYCLE_SLOTS; cycle++) begin : g_window
    localparam int PICK = cycle < CYCLES ? cycle : CYCLES - 1;
    assign cur_option[cycle] = cur_padded[64*cur_base(PICK) +: 64*CUR_SPAN];
    assign ref_option[cycle] = ref_padded[8*ref_base(PICK) +: 8*REF_SPAN];
  end

  assign cur_window = cur_option[compute_cycle];
  assign ref_window = ref_option[compute_cycle];

  // LANES
  logic [63:0] lane_cur [LANES];
  logic [63:0] lane_ref [LANES];
  logic [10:0] lane_sad [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [63:0] cur_choice [CYCLE_SLOTS];
    logic [63:0] ref_choice [CYCLE_SLOTS];

    for (genvar cycle = 0; cycle < CYCLE_SLOTS; cycle++) begin : g_choice
      localparam int PICK = cycle < CYCLES ? cycle : CYCLES - 1;
      localparam int SEGMENT = lane_segment(lane, PICK);
      assign cur_choice[cycle] = cur_window[64*(segment_block(SEGMENT) - cur_base(PICK)) +: 64];
      assign ref_choice[cycle] = ref_window[8*(segment_ref(SEGMENT) - ref_base(PICK)) +: 64];
    end

    assign lane_cur[lane] = cur_choice[compute_cycle];
    assign lane_ref[lane] = ref_choice[compute_cycle];

    sad_lane u_lane (
      .clk        (clk),
      .cur_pixels (lane_cur[lane]),
      .ref_pixels (lane_ref[lane]),
      .sad        (lane_sad[lane])
    );
  end

  // ACCUMULATE
  // Five entries of five 18-bit sums, one entry an offset row j. Entry 0 is
  // the row being summed; the ring turns by one at the end of each group.
  logic                  sum_valid [LANE_DELAY];
  logic [CYCLE_BITS-1:0] sum_cycle [LANE_DELAY];
  logic                  sum_first [LANE_DELAY];
  logic                  sum_final [LANE_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < LANE_DELAY; stage++)
        sum_valid[stage] <= 1'b0;
    end else begin
      sum_valid[0] <= compute_active;
      for (int stage = 1; stage < LANE_DELAY; stage++)
        sum_valid[stage] <= sum_valid[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    sum_cycle[0] <= compute_cycle;
    sum_first[0] <= compute_first;
    sum_final[0] <= compute_final;
    for (int stage = 1; stage < LANE_DELAY; stage++) begin
      sum_cycle[stage] <= sum_cycle[stage - 1];
      sum_first[stage] <= sum_first[stage - 1];
      sum_final[stage] <= sum_final[stage - 1];
    end
  end

  logic                  add_valid;
  logic [CYCLE_BITS-1:0] add_cycle;
  logic                  add_first;
  logic                  add_final;
  logic                  add_last;
  logic [2:0]            lane_target [LANES];
  logic [12:0]           contribution [5];
  logic [89:0]           entry [5];
  logic [89:0]           head_sum;

  assign add_valid = sum_valid[LANE_DELAY - 1];
  assign add_cycle = sum_cycle[LANE_DELAY - 1];
  assign add_first = sum_first[LANE_DELAY - 1];
  assign add_final = sum_final[LANE_DELAY - 1];
  assign add_last = add_valid && add_cycle == CYCLE_BITS'(CYCLES - 1);

  // Offset that each lane serves in this cycle (7 when it has no segment)
  for (genvar lane = 0; lane < LANES; lane++) begin : g_target
    logic [2:0] target_choice [CYCLE_SLOTS];
    for (genvar cycle = 0; cycle < CYCLE_SLOTS; cycle++) begin : g_cycle
      assign target_choice[cycle] = cycle < lane_count(lane) ? 3'(lane_segment(lane, cycle) / 4) : 3'd7;
    end
    assign lane_target[lane] = target_choice[add_cycle];
  end

  always_comb begin
    for (int offset = 0; offset < 5; offset++) begin
      contribution[offset] = '0;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_target[lane] == 3'(offset))
          contribution[offset] = contribution[offset] + 13'(lane_sad[lane]);
    end
  end

  always_comb begin
    for (int offset = 0; offset < 5; offset++) begin
      logic [17:0] previous;
      previous = add_first && add_cycle == '0 ? 18'd0 : entry[0][18*offset +: 18];
      head_sum[18*offset +: 18] = previous + 18'(contribution[offset]);
    end
  end

  always_ff @(posedge clk) begin
    if (add_last) begin
      for (int index = 0; index < 4; index++)
        entry[index] <= entry[index + 1];
      entry[4] <= head_sum;
    end else if (add_valid) begin
      entry[0] <= head_sum;
    end
  end

  // BEST OFFSET
  // After each final turn, entry 4 holds the finished sums of one offset row
  // for at least CYCLES >= 3 cycles. Pairs are compared in the first cycle,
  // then the pair winners, then offset 4, then the best so far. A later
  // offset wins only when strictly smaller, which keeps the order of j,
  // then i.
  logic [3:0]  scan_phase;
  logic [2:0]  scan_row;
  logic [17:0] low_value;
  logic [2:0]  low_offset;
  logic [17:0] high_value;
  logic [2:0]  high_offset;
  logic [17:0] best_value;
  logic [2:0]  best_column;
  logic [2:0]  best_row;
  logic [17:0] left_value;
  logic [17:0] right_value;
  logic        right_smaller;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_phase <= '0;
      scan_row <= '0;
      best_valid <= 1'b0;
    end else begin
      scan_phase <= {scan_phase[2:0], add_last && add_final};
      if (scan_phase[3]) begin
        scan_row <= scan_row == 3'd4 ? 3'd0 : scan_row + 3'd1;
        if (scan_row == 3'd4)
          best_valid <= 1'b1;
      end
      if (result_load && verified[result_rank])
        best_valid <= 1'b0;
    end
  end

  always_comb begin
    left_value = scan_phase[0] ? entry[4][17:0] : low_value;
    right_value = scan_phase[0] ? entry[4][35:18] : scan_phase[1] ? high_value : entry[4][89:72];
    right_smaller = right_value < left_value;
  end

  always_ff @(posedge clk) begin
    if (scan_phase[0]) begin
      low_value <= right_smaller ? right_value : left_value;
      low_offset <= right_smaller ? 3'd1 : 3'd0;
      high_value <= entry[4][71:54] < entry[4][53:36] ? entry[4][71:54] : entry[4][53:36];
      high_offset <= entry[4][71:54] < entry[4][53:36] ? 3'd3 : 3'd2;
    end else if (scan_phase[1]) begin
      low_value <= right_smaller ? right_value : left_value;
      low_offset <= right_smaller ? high_offset : low_offset;
    end else if (scan_phase[2]) begin
      low_value <= right_smaller ? right_value : left_value;
      low_offset <= right_smaller ? 3'd4 : low_offset;
    end
    if (scan_phase[3] && (scan_row == 3'd0 || low_value < best_value)) begin
      best_value <= low_value;
      best_column <= low_offset;
      best_row <= scan_row;
    end
  end

  // MESSAGES
  assign result_ready = !verified[result_rank] || best_valid;
  assign result_load = busy && !results_sent && result_ready && (!msg_valid || msg_ready);

  always_comb begin
    logic [5:0] shift_x;
    logic [5:0] shift_y;
    logic [17:0] sad;
    shift_x = peak_x[result_rank];
    shift_y = peak_y[result_rank];
    sad = 18'h3FFFF;
    if (verified[result_rank]) begin
      shift_x = shift_x + 6'(best_column) - 6'd2;
      shift_y = shift_y + 6'(best_row) - 6'd2;
      sad = best_value;
    end
    result_message = {2'b01, channel, tag, result_rank, verified[result_rank], shift_x, shift_y,
                      cand_value[18*result_rank + 8 +: 10], sad};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      msg_valid <= 1'b0;
      result_rank <= '0;
      results_sent <= 1'b0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      result_rank <= '0;
      results_sent <= 1'b0;
    end else begin
      if (result_load) begin
        msg_valid <= 1'b1;
        result_rank <= result_rank + 2'd1;
        results_sent <= result_rank == 2'd3;
      end else if (msg_ready) begin
        msg_valid <= 1'b0;
      end
      if (results_sent && msg_valid && msg_ready)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load)
      msg_data <= result_message;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && busy)) else $error("verifier started while busy");
      assert (!(add_last && (scan_phase[0] || scan_phase[1]))) else $error("finished sums turned away before the scan");
      assert (!(scan_phase[3] && scan_row == 3'd4 && best_valid)) else $error("best result overwritten");
      assert (!(window_open && window_cycle == 3'd7)) else $error("read window overran");
      assert ((landed && !landing.is_ref && landing.word[0]) == (token[READ_DELAY - 1].valid && token[READ_DELAY - 1].new_cur))
        else $error("upper current word missed the start of its group");
    end
  end

endmodule
