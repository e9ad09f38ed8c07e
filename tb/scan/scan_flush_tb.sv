module scan_flush_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real HALF_PERIOD = 5.0;         // 100 MHz shift on both clocks
  localparam int MARK_GAP = 32;
  localparam int PAIRS_LENGTH = 64;          // 0011 repeated
  localparam int ALTERNATE_LENGTH = 64;      // 0101 repeated
  localparam int REPORT_LIMIT = 4;

  // PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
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
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  gme_top dut (.*);

  // Both clocks in phase. Every chain stays within one of them.
  always #(HALF_PERIOD) begin
    clk = !clk;
    pclk = !pclk;
  end

  // EXPECTED CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int flush_length;

  task automatic read_expected();
    string path;
    int handle;
    int index;
    int chain_length;
    int chain_invert;
    int count = 0;
    if (!$value$plusargs("expect=%s", path))
      $fatal(1, "no +expect file");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot read %s", path);
    while ($fscanf(handle, "%d %d %d", index, chain_length, chain_invert) == 3) begin
      if (index < 0 || index >= CHAINS || chain_length < 1)
        $fatal(1, "bad line in %s: %0d %0d", path, index, chain_length);
      length[index] = chain_length;
      invert[index] = chain_invert[0];
      if (chain_length > longest)
        longest = chain_length;
      count++;
    end
    $fclose(handle);
    if (count != CHAINS)
      $fatal(1, "%s lists %0d chains, not %0d", path, count, CHAINS);
  endtask

  // PATTERN
  // Zeros fill every chain first. A single one then follows at an offset of the chain's index, so
  // a chain cut over to another one shows up, and then 0011 and 0101 blocks follow.
  function automatic bit pattern(input int chain, input int shift);
    int step;
    step = shift - flush_length;
    if (step < 0)
      return 1'b0;
    if (step < MARK_GAP)
      return step == chain;
    step -= MARK_GAP;
    if (step < PAIRS_LENGTH)
      return step[1];
    step -= PAIRS_LENGTH;
    if (step < ALTERNATE_LENGTH)
      return step[0];
    return 1'b0;
  endfunction

  // SHIFT AND COMPARE
  int  wrong [CHAINS];
  int  first_wrong [CHAINS];
  int  mark_seen [CHAINS];
  logic last_out [CHAINS];
  longint checked = 0;

  initial begin
    int shifts;
    int failed;
    read_expected();
    flush_length = longest + 8;
    shifts = flush_length + MARK_GAP + PAIRS_LENGTH + ALTERNATE_LENGTH + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      mark_seen[chain] = -1;
      last_out[chain] = 1'bx;
      scan_in[chain] = pattern(chain, 0);
    end

    // After edge k the last flop of a chain of n holds input bit k - n + 1.
    for (int shift = 0; shift < shifts; shift++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = shift - length[chain] + 1;
        if (source >= 0) begin
          expected = pattern(chain, source) ^ invert[chain];
          checked++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = shift;
            if (wrong[chain] <= REPORT_LIMIT)
              $display("chain %0d: edge %0d gives %b, expected %b", chain, shift, scan_out[chain],
                       expected);
          end
        end

        // The first change after the zeros is the single one, whatever the chain's polarity.
        if (mark_seen[chain] < 0 && shift >= flush_length && !$isunknown(last_out[chain])
            && !$isunknown(scan_out[chain]) && scan_out[chain] != last_out[chain])
          mark_seen[chain] = shift - (flush_length + chain) + 1;
        last_out[chain] = scan_out[chain];
        scan_in[chain] = pattern(chain, shift + 1);
      end
    end

    // VERDICT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] > 0 || mark_seen[chain] != length[chain]) begin
        failed++;
        $display("chain %0d FAIL: %0d flops expected, %s, %0d wrong bits from edge %0d", chain,
                 length[chain], mark_seen[chain] < 0 ? "single one never seen"
                 : $sformatf("single one out after %0d shifts", mark_seen[chain]),
                 wrong[chain], first_wrong[chain]);
      end else begin
        $display("chain %0d pass: %0d flops, inverting %0d", chain, length[chain], invert[chain]);
      end
    end
    if (failed > 0)
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN FLUSH PASS: %0d chains, %0d bits compared over %0d shifts", CHAINS, checked,
               shifts);
    $finish;
  end

endmodule
