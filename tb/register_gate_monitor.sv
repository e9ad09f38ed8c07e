// Checks that the gated clocks of the pixel read data registers and the result queue rise at loads.

// ONE GATED CLOCK
// A gated clock must rise at every clk edge at which a register behind it loads, and at no other
// edge but a reset's, since these gates have no cycle of their own after the last load.
module register_gate_check #(
  parameter string GATE = "",             // the gate's instance in the block
  parameter int    BANK = -1              // the pixel SRAM whose read data register it clocks, or -1
) (
  input wire gclk,
  input wire load_in,     // the registers load at the coming clk edge; sampled while clk is low
  input wire reset_in,    // the gate's reset term, the same way
  input wire stopped_in   // a read that the job reset stopped would load at the coming edge
);

  timeunit 1ns;
  timeprecision 1ps;

  // The free clock and the pins that open every gate are taken from the bench by name.
  wire free_clk = gme_tb.clk;
  wire rst_n    = gme_tb.rst_n;
  wire scan_en  = gme_tb.scan_en;

  string       gate_name = {"gme_tb.dut.", GATE};
  bit          judging = 1'b0;             // set at the first fall of rst_n
  int unsigned release_edges = 2;          // clk edges since rst_n rose, counted up to 2
  longint      gated_rises = 0;
  longint      rises_seen = 0;             // gated_rises at the last falling clk edge
  bit          load_before = 1'b0;         // load_in, reset_in and scan_en through the low phase
  bit          reset_before = 1'b0;
  bit          scan_before = 1'b0;
  bit          stopped_before = 1'b0;
  bit          edge_pending = 1'b0;
  bit          edge_load = 1'b0;
  bit          edge_reset = 1'b0;
  bit          edge_scan = 1'b0;
  bit          edge_stopped = 1'b0;
  realtime     edge_time = 0;

  longint checked_edges = 0;
  longint load_edges = 0;
  longint reset_edges = 0;
  longint stopped_edges = 0;
  longint errors = 0;
  int     bank = BANK;

  always @(posedge gclk)
    gated_rises++;

  // A random start state may clock the bank before the reset, so judging starts at its fall.
  always @(negedge rst_n) begin
    if (!judging)
      rises_seen = gated_rises;
    judging = 1'b1;
    release_edges = 0;
  end

  // The chip reset opens the gate from the fall of rst_n through the second clk edge after its
  // rise, while the reset synchronizer still holds the core; rst_n changes between clk edges.
  always @(posedge free_clk) begin
    edge_pending = judging;
    edge_time = $realtime;
    edge_load = load_before;
    edge_scan = scan_before;
    edge_stopped = stopped_before;
    edge_reset = reset_before || !rst_n || release_edges < 2;
    if (rst_n && release_edges < 2)
      release_edges++;
  end

  // Judged at the following falling edge: the gated clock rises only with clk, so every rise since
  // the last falling edge belongs to the edge just classified.
  always @(negedge free_clk) begin
    longint rises;
    string  problem;
    rises = gated_rises - rises_seen;
    rises_seen = gated_rises;

    if (edge_pending && !edge_scan) begin
      checked_edges++;
      problem = "";
      if (rises > 1)
        problem = $sformatf("clock rose %0d times in one clk cycle", rises);
      else if (rises == 1 && !edge_load && !edge_reset && edge_stopped)
        problem = "clock rose after a read at an edge with the job reset asserted";
      else if (rises == 1 && !edge_load && !edge_reset)
        problem = "clock rose with no load and no reset";
      else if (rises == 0 && edge_load)
        problem = "no clock edge where the registers load";
      else if (rises == 0 && edge_reset)
        problem = "no clock edge within the reset";
      else if (edge_load)
        load_edges++;
      else if (edge_reset)
        reset_edges++;

      // reads under the job reset, for the read_reset run
      if (edge_stopped) begin
        stopped_edges++;
        if (bank >= 0)
          gate_watch::stopped_judged[bank]++;
      end

      // Only the first few are reported, so that a gate held open cannot fill the log.
      if (problem != "") begin
        errors++;
        if (errors <= 10)
          $error("%s: %s, at the clk edge of %0.3f ns", gate_name, problem, edge_time);
      end
    end
    edge_pending = 1'b0;

    load_before = load_in;
    reset_before = reset_in;
    scan_before = scan_en;
    stopped_before = stopped_in;
  end

  // A check that judged no edge has checked nothing, which counts as a failure.
  final begin
    $display("Register gate check %s: %0d edges checked, %0d load edges, %0d reset edges, %0d reads stopped by the job reset, %0d errors",
             gate_name, checked_edges, load_edges, reset_edges, stopped_edges, errors);
    if (checked_edges == 0)
      $error("%s: no clk edge was checked", gate_name);
  end

endmodule

// Bound into the pixel store. A pixel SRAM is read at an edge of its clock with its chip enable
// high and its write enable low, and its read data register loads at the next clk edge. A read at
// an edge at which the job reset is asserted is followed by no load, since that reset clears the
// read. The gates' reset term is the core reset.
module read_gate_monitor (
  input wire       clk,
  input wire       rst,
  input wire       core_rst,
  input wire [3:0] pin_ce,
  input wire [3:0] pin_we,
  input wire [3:0] read_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [3:0] ce_low = '0;                 // the SRAM pins and the job reset through the low phase
  logic [3:0] we_low = '0;
  bit         rst_low = 1'b0;
  logic [3:0] load_next = '0;              // read at the last clk edge, to load at the next one
  logic [3:0] stopped_next = '0;           // read at the last clk edge under the job reset

  always @(negedge clk) begin
    ce_low = pin_ce;
    we_low = pin_we;
    rst_low = rst;
  end

  always @(posedge clk) begin
    load_next = ce_low & ~we_low & {4{!rst_low}};
    stopped_next = ce_low & ~we_low & {4{rst_low}};
  end

  // READS AND JOB RESETS FOR THE BENCH
  // The read_reset run places the job reset around a read of each SRAM from what is published here.
  // At the first edge of a job reset each SRAM is classed by its nearest read: one at that edge or
  // up to two before it, or the next read of the same spacing one or two edges later, which the
  // reset takes away by clearing the chip enable. Such a taken read is confirmed at its edge.
  bit     rst_before = 1'b0;
  longint read_last [4] = '{-1, -1, -1, -1};
  longint read_gap [4] = '{0, 0, 0, 0};
  longint taken_edge [4] = '{-1, -1, -1, -1};

  initial
    gate_watch::read_monitor = 1'b1;

  always @(posedge clk) begin
    longint     at;
    logic [3:0] read;
    at = gme_tb.cycle;
    read = ce_low & ~we_low;

    for (int j = 0; j < 4; j++) begin
      if (read[j]) begin
        if (read_last[j] >= 0)
          read_gap[j] = at - read_last[j];
        read_last[j] = at;
        gate_watch::reads[j]++;
        gate_watch::read_edge[j] = at;
        gate_watch::read_gap[j] = read_gap[j];
      end
      if (taken_edge[j] == at && !read[j])
        gate_watch::suppressed[j]++;
    end

    if (rst_low && !rst_before) begin
      gate_watch::job_resets++;
      gate_watch::job_reset_edge = at;
      for (int j = 0; j < 4; j++) begin
        gate_watch::job_reset_near[j] = 1'b1;
        taken_edge[j] = -1;
        if (read_last[j] >= 0 && at - read_last[j] <= 2) begin
          gate_watch::job_reset_offset[j] = int'(at - read_last[j]);
        end else if (read_last[j] >= 0 && read_gap[j] > 4 && read_last[j] + read_gap[j] - at >= 1
                     && read_last[j] + read_gap[j] - at <= 2) begin
          gate_watch::job_reset_offset[j] = int'(at - read_last[j] - read_gap[j]);
          taken_edge[j] = read_last[j] + read_gap[j];
        end else begin
          gate_watch::job_reset_near[j] = 1'b0;
        end
      end
    end
    rst_before = rst_low;
  end

  register_gate_check #(.GATE ("u_pixel.u_gate_read0"), .BANK (0)) u_read0 (
    .gclk (read_clk[0]), .load_in (load_next[0]), .reset_in (core_rst), .stopped_in (stopped_next[0])
  );
  register_gate_check #(.GATE ("u_pixel.u_gate_read1"), .BANK (1)) u_read1 (
    .gclk (read_clk[1]), .load_in (load_next[1]), .reset_in (core_rst), .stopped_in (stopped_next[1])
  );
  register_gate_check #(.GATE ("u_pixel.u_gate_read2"), .BANK (2)) u_read2 (
    .gclk (read_clk[2]), .load_in (load_next[2]), .reset_in (core_rst), .stopped_in (stopped_next[2])
  );
  register_gate_check #(.GATE ("u_pixel.u_gate_read3"), .BANK (3)) u_read3 (
    .gclk (read_clk[3]), .load_in (load_next[3]), .reset_in (core_rst), .stopped_in (stopped_next[3])
  );

endmodule

// Bound into the result queue, whose clock is the gated one. The queue loads when it takes a
// message (push_valid with push_ready) or gives one (pop); its gate's reset term is the job reset,
// which is the queue's reset.
module queue_gate_monitor (
  input wire clk,
  input wire rst,
  input wire push_valid,
  input wire push_ready,
  input wire pop
);

  timeunit 1ns;
  timeprecision 1ps;

  register_gate_check #(.GATE ("u_gate_queue")) u_queue (
    .gclk       (clk),
    .load_in    ((push_valid && push_ready) || pop),
    .reset_in   (rst),
    .stopped_in (1'b0)
  );

endmodule

// The binds reach into the block, which the design's own bench may not do, so this file belongs to
// the second bench alone. The mutants' netlist is flattened, so there these units are no modules
// and the binds find nothing.
bind pixel_store read_gate_monitor u_read_gate_monitor (
  .clk (clk), .rst (rst), .core_rst (core_rst), .pin_ce (pin_ce), .pin_we (pin_we), .read_clk (read_clk)
);
bind result_queue queue_gate_monitor u_queue_gate_monitor (
  .clk (clk), .rst (rst), .push_valid (push_valid), .push_ready (push_ready), .pop (pop)
);
