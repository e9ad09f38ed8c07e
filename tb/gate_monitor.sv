module gate_monitor (
  input wire GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  always @(posedge GCLK)
    gate_watch::last_edge[$sformatf("%m")] = $realtime;

endmodule

// The kit's gating cell keeps its name in the RTL and in the flattened
// mutants, so every gate of the block is watched through it. The bind
// reaches into the block, which the design's own bench may not do, so this
// file belongs to the second bench alone.
bind ICGx1_ASAP7_75t_R gate_monitor u_gate_monitor (.GCLK (GCLK));
