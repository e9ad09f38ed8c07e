module ICGx1_ASAP7_75t_R (
  input  wire ENA,
  input  wire SE,
  input  wire CLK,
  output reg  GCLK
);

  reg enable_latch;

  /* verilator lint_off LATCH */
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch = ENA | SE;
  end
  /* verilator lint_on LATCH */

  // A plain AND would give an edge from 0 to x, which RTL flops take as a clock and so take their
  // reset. While the enable is unknown the gated clock stays unknown without an edge instead, and
  // the flops behind it keep their unknown state, as a netlist's cell models do.
  always @(CLK or enable_latch) begin
    case (enable_latch)
      1'b1: GCLK = CLK;
      1'b0: GCLK = 1'b0;
      default: GCLK = 1'bx;
    endcase
  end

endmodule
