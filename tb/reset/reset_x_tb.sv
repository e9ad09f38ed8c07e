module reset_x_tb;

  timeunit 1ns;
  timeprecision 100fs;

  parameter int LANES = 5;

  localparam real CLK_HALF = 0.4715;         // 943 ps
  localparam real PCLK_HALF = 5.0;
  localparam real PCLK_DELAY = 3.3;          // keeps the two clocks' edges apart
  localparam int CORE_RESET_CYCLES = 128;
  localparam int APB_RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 600;
  localparam int REPORT_LIMIT = 10;

  // PORTS
  // The resets are left unknown until the first statement drives them, like every flop.
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;
  logic [127:0] s_axis_tdata = '0;
  logic [16:0]  s_axis_tuser = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  // DESIGN
  // The RTL reads an unknown if condition as false, so a unit that never left an unknown state
  // behind a closed gate can stay hidden from the outputs. Its gate's enable still shows it.
`ifdef NETLIST
  gme_top dut (.*);

  wire [4:0] gate_enable = {
    dut.\u_gate_fft.u_icg .ENA,
    dut.\u_gate_cross.u_icg .ENA,
    dut.\u_gate_verifier.u_icg .ENA,
    dut.\u_gate_logpolar.u_icg .ENA,
    dut.\u_gate_peak.u_icg .ENA
  };
`else
  gme_top #(.LANES(LANES)) dut (.*);

  wire [4:0] gate_enable = {
    dut.u_gate_fft.enable,
    dut.u_gate_cross.enable,
    dut.u_gate_verifier.enable,
    dut.u_gate_logpolar.enable,
    dut.u_gate_peak.enable
  };
`endif

  // CLOCKS
  always #(CLK_HALF) clk = !clk;

  initial begin
    #(PCLK_DELAY);
    forever #(PCLK_HALF) pclk = !pclk;
  end

  // CHECKS
  bit      reset_applied = 1'b0;
  int      errors = 0;
  longint  edges = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("%0.3f ns: %s", $realtime, message);
  endtask

  always @(posedge clk or posedge pclk) begin
    edges++;
    if (rst_n !== 1'b1 && s_axis_tready !== 1'b0)
      report($sformatf("s_axis_tready is %b during the core reset", s_axis_tready));
    if ((rst_n !== 1'b1 || presetn !== 1'b1) && apb_pready !== 1'b0)
      report($sformatf("apb_pready is %b during a reset", apb_pready));
    if (reset_applied) begin
      if ($isunknown(s_axis_tready))
        report($sformatf("s_axis_tready is %b", s_axis_tready));
      if ($isunknown(ring_out_valid))
        report($sformatf("ring_out_valid is %b", ring_out_valid));
      if ($isunknown(apb_pready))
        report($sformatf("apb_pready is %b", apb_pready));
      if ($isunknown(apb_pslverr))
        report($sformatf("apb_pslverr is %b", apb_pslverr));
      if ($isunknown(gate_enable))
        report($sformatf("clock gate enables (fft, cross, verifier, logpolar, peak) are %b", gate_enable));
    end
  end

  // RESET SEQUENCE
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge clk);
          repeat (APB_RESET_CYCLES) @(posedge pclk);
        join
        @(negedge clk);
        reset_applied = 1'b1;
        rst_n = 1'b1;
      end
    join
    $display("%0.3f ns: both resets released, %0d idle cycles follow", $realtime, IDLE_CYCLES);

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);
    if (errors > 0) begin
      $error("RESET X CHECK FAIL: %0d findings over %0d clock edges", errors, edges);
    end else begin
      $display("RESET X CHECK PASS: %0d clock edges, no unknown control output", edges);
    end
    $finish;
  end

endmodule
