// 64-point radix-2^2 single-path delay feedback FFT, 88 cycles from input to output.
module fft64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [5:0]  in_index,
  input  logic        in_inverse,
  input  logic [17:0] in_re,
  input  logic [17:0] in_im,
  input  logic [3:0]  in_tag,
  output logic        out_valid,
  output logic [5:0]  out_index,
  output logic        out_inverse,
  output logic [17:0] out_re,
  output logic [17:0] out_im,
  output logic [3:0]  out_tag,
  output logic        busy
);

  // A register of the data path at delay D (D cycles after its sample was presented)
  // holds position in_index - D, since in_index counts on while samples are in flight.
  // Every stage control is derived that way from in_index registered once, one cycle
  // ahead of its point, so the pipeline keeps no count of its own and may be gated
  // between frames.
  localparam int LATENCY = 88;

  // POINTS
  // Delay of the input of each unit. A butterfly adds its feedback length plus one
  // cycle, a twiddle multiplier four.
  localparam int AT_STAGE0_BF2I = 1;
  localparam int AT_STAGE0_BF2II = AT_STAGE0_BF2I + 32 + 1;      // 34
  localparam int AT_STAGE0_TWIDDLE = AT_STAGE0_BF2II + 16 + 1;   // 51
  localparam int AT_STAGE1_BF2I = AT_STAGE0_TWIDDLE + 4;         // 55
  localparam int AT_STAGE1_BF2II = AT_STAGE1_BF2I + 8 + 1;       // 64
  localparam int AT_STAGE1_TWIDDLE = AT_STAGE1_BF2II + 4 + 1;    // 69
  localparam int AT_STAGE2_BF2I = AT_STAGE1_TWIDDLE + 4;         // 73
  localparam int AT_STAGE2_BF2II = AT_STAGE2_BF2I + 2 + 1;       // 76
  localparam int AT_PADDING = AT_STAGE2_BF2II + 1 + 1;           // 78
  localparam int PADDING = LATENCY - AT_PADDING;                 // 10 plain registers

  logic [5:0]  index_1;
  logic [17:0] input_re;
  logic [17:0] input_im;
  logic [LATENCY-1:0] valid_line;

  // POSITIONS IN THE NEXT CYCLE
  /* verilator lint_off UNUSEDSIGNAL */  // position bits that a stage does not use
  logic [5:0]  next_stage0_bf2ii;
  logic [5:0]  next_stage0_twiddle;
  logic [5:0]  next_stage1_bf2i;
  logic [5:0]  next_stage1_bf2ii;
  logic [5:0]  next_stage1_twiddle;
  logic [5:0]  next_stage2_bf2i;
  logic [5:0]  next_stage2_bf2ii;
  logic [5:0]  next_output;
  /* verilator lint_on UNUSEDSIGNAL */

  // STAGE CONTROL
  logic       stage0_bf2ii_select;
  logic       stage0_bf2ii_rotate;
  logic [5:0] stage0_twiddle_position;
  logic       stage1_bf2i_select;
  logic       stage1_bf2ii_select;
  logic       stage1_bf2ii_rotate;
  logic [3:0] stage1_twiddle_position;
  logic       stage2_bf2i_select;
  logic       stage2_bf2ii_select;
  logic       stage2_bf2ii_rotate;

  // FRAME FLAGS
  logic       input_inverse;
  logic [3:0] input_tag;
  logic       stage0_bf2ii_inverse;
  logic       stage0_twiddle_inverse;
  logic [3:0] stage0_twiddle_tag;
  logic       stage1_bf2ii_inverse;
  logic       stage1_twiddle_inverse;
  logic       stage2_bf2ii_inverse;

  // DATA PATH
  logic [17:0] stage0_bf2i_re;
  logic [17:0] stage0_bf2i_im;
  logic [17:0] stage0_bf2ii_re;
  logic [17:0] stage0_bf2ii_im;
  logic [17:0] stage0_twiddle_re;
  logic [17:0] stage0_twiddle_im;
  logic [17:0] stage1_bf2i_re;
  logic [17:0] stage1_bf2i_im;
  logic [17:0] stage1_bf2ii_re;
  logic [17:0] stage1_bf2ii_im;
  logic [17:0] stage1_twiddle_re;
  logic [17:0] stage1_twiddle_im;
  logic [17:0] stage2_bf2i_re;
  logic [17:0] stage2_bf2i_im;
  logic [17:0] stage2_bf2ii_re;
  logic [17:0] stage2_bf2ii_im;
  logic [17:0] twiddle0_cosine;
  logic [17:0] twiddle0_sum;
  logic [17:0] twiddle0_difference;
  logic [17:0] twiddle1_cosine;
  logic [17:0] twiddle1_sum;
  logic [17:0] twiddle1_difference;
  logic [35:0] padding [PADDING];

  // POSITIONS IN THE NEXT CYCLE
  assign next_stage0_bf2ii = index_1 - 6'(AT_STAGE0_BF2II - 2);
  assign next_stage0_twiddle = index_1 - 6'(AT_STAGE0_TWIDDLE - 2);
  assign next_stage1_bf2i = index_1 - 6'(AT_STAGE1_BF2I - 2);
  assign next_stage1_bf2ii = index_1 - 6'(AT_STAGE1_BF2II - 2);
  assign next_stage1_twiddle = index_1 - 6'(AT_STAGE1_TWIDDLE - 2);
  assign next_stage2_bf2i = index_1 - 6'(AT_STAGE2_BF2I - 2);
  assign next_stage2_bf2ii = index_1 - 6'(AT_STAGE2_BF2II - 2);
  assign next_output = index_1 - 6'(LATENCY - 2);

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    index_1 <= in_index;
    input_re <= in_re;
    input_im <= in_im;
  end

  // VALID
  always_ff @(posedge clk) begin
    if (rst)
      valid_line <= '0;
    else
      valid_line <= {valid_line[LATENCY-2:0], in_valid};
  end

  assign out_valid = valid_line[LATENCY-1];
  assign busy = |valid_line;

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    stage0_bf2ii_select <= next_stage0_bf2ii[4];
    stage0_bf2ii_rotate <= &next_stage0_bf2ii[5:4];
    stage0_twiddle_position <= next_stage0_twiddle;
    stage1_bf2i_select <= next_stage1_bf2i[3];
    stage1_bf2ii_select <= next_stage1_bf2ii[2];
    stage1_bf2ii_rotate <= &next_stage1_bf2ii[3:2];
    stage1_twiddle_position <= next_stage1_twiddle[3:0];
    stage2_bf2i_select <= next_stage2_bf2i[1];
    stage2_bf2ii_select <= next_stage2_bf2ii[0];
    stage2_bf2ii_rotate <= &next_stage2_bf2ii[1:0];
    out_index <= next_output;
  end

  // FRAME FLAGS
  // The direction and tag of a frame are taken with its position 0 and handed on
  // from point to point as that position passes. The points are less than 64
  // cycles apart, so each hand-over still finds the frame's own flags.
  always_ff @(posedge clk) begin
    if (in_valid && in_index == 6'd0) begin
      input_inverse <= in_inverse;
      input_tag <= in_tag;
    end
    if (next_stage0_bf2ii == 6'd0)
      stage0_bf2ii_inverse <= input_inverse;
    if (next_stage0_twiddle == 6'd0) begin
      stage0_twiddle_inverse <= stage0_bf2ii_inverse;
      stage0_twiddle_tag <= input_tag;
    end
    if (next_stage1_bf2ii == 6'd0)
      stage1_bf2ii_inverse <= stage0_twiddle_inverse;
    if (next_stage1_twiddle == 6'd0)
      stage1_twiddle_inverse <= stage1_bf2ii_inverse;
    if (next_stage2_bf2ii == 6'd0)
      stage2_bf2ii_inverse <= stage1_twiddle_inverse;
    if (next_output == 6'd0) begin
      out_inverse <= stage2_bf2ii_inverse;
      out_tag <= stage0_twiddle_tag;
    end
  end

  // STAGE 0
  fft_bf2 #(.DEPTH(32)) u_stage0_bf2i (
    .clk     (clk),
    .select  (index_1[5]),
    .rotate  (1'b0),
    .inverse (1'b0),
    .in_re   (input_re),
    .in_im   (input_im),
    .out_re  (stage0_bf2i_re),
    .out_im  (stage0_bf2i_im)
  );

  fft_bf2 #(.DEPTH(16)) u_stage0_bf2ii (
    .clk     (clk),
    .select  (stage0_bf2ii_select),
    .rotate  (stage0_bf2ii_rotate),
    .inverse (stage0_bf2ii_inverse),
    .in_re   (stage0_bf2i_re),
    .in_im   (stage0_bf2i_im),
    .out_re  (stage0_bf2ii_re),
    .out_im  (stage0_bf2ii_im)
  );

  twiddle_rom u_stage0_rom (
    .inverse    (stage0_twiddle_inverse),
    .position   (stage0_twiddle_position),
    .cosine     (twiddle0_cosine),
    .sum        (twiddle0_sum),
    .difference (twiddle0_difference)
  );

  complex_mult u_stage0_twiddle (
    .clk                (clk),
    .in_re              (stage0_bf2ii_re),
    .in_im              (stage0_bf2ii_im),
    .twiddle_cosine     (twiddle0_cosine),
    .twiddle_sum        (twiddle0_sum),
    .twiddle_difference (twiddle0_difference),
    .out_re             (stage0_twiddle_re),
    .out_im             (stage0_twiddle_im)
  );

  // STAGE 1
  fft_bf2 #(.DEPTH(8)) u_stage1_bf2i (
    .clk     (clk),
    .select  (stage1_bf2i_select),
    .rotate  (1'b0),
    .inverse (1'b0),
    .in_re   (stage0_twiddle_re),
    .in_im   (stage0_twiddle_im),
    .out_re  (stage1_bf2i_re),
    .out_im  (stage1_bf2i_im)
  );

  fft_bf2 #(.DEPTH(4)) u_stage1_bf2ii (
    .clk     (clk),
    .select  (stage1_bf2ii_select),
    .rotate  (stage1_bf2ii_rotate),
    .inverse (stage1_bf2ii_inverse),
    .in_re   (stage1_bf2i_re),
    .in_im   (stage1_bf2i_im),
    .out_re  (stage1_bf2ii_re),
    .out_im  (stage1_bf2ii_im)
  );

  // Stage 1 uses every fourth stage-0 twiddle: W^(4 i (h + 2k)).
  twiddle_rom u_stage1_rom (
    .inverse    (stage1_twiddle_inverse),
    .position   ({stage1_twiddle_position, 2'b00}),
    .cosine     (twiddle1_cosine),
    .sum        (twiddle1_sum),
    .difference (twiddle1_difference)
  );

  complex_mult u_stage1_twiddle (
    .clk                (clk),
    .in_re              (stage1_bf2ii_re),
    .in_im              (stage1_bf2ii_im),
    .twiddle_cosine     (twiddle1_cosine),
    .twiddle_sum        (twiddle1_sum),
    .twiddle_difference (twiddle1_difference),
    .out_re             (stage1_twiddle_re),
    .out_im             (stage1_twiddle_im)
  );

  // STAGE 2
  fft_bf2 #(.DEPTH(2)) u_stage2_bf2i (
    .clk     (clk),
    .select  (stage2_bf2i_select),
    .rotate  (1'b0),
    .inverse (1'b0),
    .in_re   (stage1_twiddle_re),
    .in_im   (stage1_twiddle_im),
    .out_re  (stage2_bf2i_re),
    .out_im  (stage2_bf2i_im)
  );

  fft_bf2 #(.DEPTH(1)) u_stage2_bf2ii (
    .clk     (clk),
    .select  (stage2_bf2ii_select),
    .rotate  (stage2_bf2ii_rotate),
    .inverse (stage2_bf2ii_inverse),
    .in_re   (stage2_bf2i_re),
    .in_im   (stage2_bf2i_im),
    .out_re  (stage2_bf2ii_re),
    .out_im  (stage2_bf2ii_im)
  );

  // LATENCY PADDING
  // The spectrum passes need a latency of 8 modulo 16 and the butterflies end at 78.
  // The padding sits at the output, where the placer can spread it along the wire
  // to the spectrum store. Odd stages hold the sample inverted, as in the butterflies'
  // feedback.
  always_ff @(posedge clk) begin
    padding[0] <= {stage2_bf2ii_re, stage2_bf2ii_im};
    for (int k = 1; k < PADDING; k++)
      padding[k] <= ~padding[k-1];
  end

  assign out_re = (PADDING - 1) % 2 == 1 ? ~padding[PADDING-1][35:18] : padding[PADDING-1][35:18];
  assign out_im = (PADDING - 1) % 2 == 1 ? ~padding[PADDING-1][17:0] : padding[PADDING-1][17:0];

  // ASSERTIONS
    // The checks start after the first reset, since a random power-up state
  // may hold valid samples. Synthesis removes this flag, which nothing reads.
  bit checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !rst && busy)
      assert (in_index == index_1 + 6'd1)
        else $error("fft64: in_index stopped counting with samples in flight");
    if (checks_armed && !rst && in_valid && in_index != 6'd0)
      assert (in_inverse == input_inverse && in_tag == input_tag)
        else $error("fft64: direction or tag changed inside a frame");
  end

endmodule
