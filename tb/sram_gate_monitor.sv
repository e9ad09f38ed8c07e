// Checks that each SRAM's gated clock rises at its access edges and reset edges only.
module sram_gate_monitor (
  input wire ram_clk,
  input wire ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  // The macro sees only its gated clock, so the free clock and the pins that open every gate are
  // taken from the bench by name.
  wire free_clk = gme_tb.clk;
  wire rst_n    = gme_tb.rst_n;
  wire scan_en  = gme_tb.scan_en;

  // STATE
  string       sram_name = "";
  int          name_end = 0;
  bit          judging = 1'b0;             // set at the first fall of rst_n
  int unsigned release_edges = 2;          // clk edges since rst_n rose, counted up to 2
  longint      ram_rises = 0;
  longint      rises_seen = 0;             // ram_rises at the last falling clk edge
  bit          ce_before = 1'b0;           // ce_in and scan_en through the low phase of clk
  bit          scan_before = 1'b0;
  bit          edge_pending = 1'b0;        // a clk edge waits to be judged
  bit          edge_access = 1'b0;
  bit          edge_reset = 1'b0;
  bit          edge_scan = 1'b0;
  realtime     edge_time = 0;

  // COUNTS
  longint checked_edges = 0;
  longint access_edges = 0;
  longint reset_edges = 0;
  longint errors = 0;

  // The macro's own path, without this monitor's instance name
  initial begin
    sram_name = $sformatf("%m");
    name_end = sram_name.len();
    while (name_end > 0 && sram_name[name_end] != ".")
      name_end--;
    sram_name = sram_name.substr(0, name_end - 1);
  end

  always @(posedge ram_clk)
    ram_rises++;

  // A random start state may clock the macro before the reset, so judging starts at its fall.
  always @(negedge rst_n) begin
    if (!judging)
      rises_seen = ram_rises;
    judging = 1'b1;
    release_edges = 0;
  end

  // CLASSIFY EACH CLK EDGE
  // The chip reset holds the gates open from the fall of rst_n through the second clk edge after
  // its rise, while the reset synchronizer still holds the core.
  always @(posedge free_clk) begin
    edge_pending = judging;
    edge_time = $realtime;
    edge_access = ce_before;
    edge_scan = scan_before;
    edge_reset = !rst_n || release_edges < 2;
    if (rst_n && release_edges < 2)
      release_edges++;
  end

  // JUDGE AT THE FOLLOWING FALLING EDGE
  // The gated clock can rise only with clk, so every rise since the last falling edge belongs to
  // the edge just classified, whatever the order of the two processes in that time step.
  always @(negedge free_clk) begin
    longint rises;
    string  problem;
    rises = ram_rises - rises_seen;
    rises_seen = ram_rises;

    if (edge_pending && !edge_scan) begin
      checked_edges++;
      problem = "";
      if (rises > 1)
        problem = $sformatf("clock rose %0d times in one clk cycle", rises);
      else if (rises == 1 && !edge_access && !edge_reset)
        problem = "clock rose without an access or a reset";
      else if (rises == 0 && edge_access)
        problem = "no clock edge where chip enable was high";
      else if (rises == 0 && edge_reset)
        problem = "no clock edge within the chip reset";
      else if (edge_access)
        access_edges++;
      else if (edge_reset)
        reset_edges++;

      // Only the first few are reported, so that a gate held open cannot fill the log.
      if (problem != "") begin
        errors++;
        if (errors <= 10)
          $error("%s: %s, at the clk edge of %0.3f ns", sram_name, problem, edge_time);
      end
    end
    edge_pending = 1'b0;

    ce_before = ce_in;
    scan_before = scan_en;
  end

  // SUMMARY
  // A monitor that judged no edge has checked nothing, which counts as a failure.
  final begin
    $display("SRAM gate check %s: %0d edges checked, %0d access edges, %0d reset edges, %0d errors",
             sram_name, checked_edges, access_edges, reset_edges, errors);
    if (checked_edges == 0)
      $error("%s: no clk edge was checked", sram_name);
  end

endmodule

bind fakeram7_2048x39 sram_gate_monitor u_sram_gate_monitor (.ram_clk (clk), .ce_in (ce_in));
bind fakeram_256x128 sram_gate_monitor u_sram_gate_monitor (.ram_clk (clk), .ce_in (ce_in));
