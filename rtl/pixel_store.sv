// Pixel store: two slots of a reference and a current window, with port steering.
module pixel_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_rst,
  input  logic         scan_en,

  // ingest writes
  input  logic         in_wr_en,
  input  logic         in_wr_slot,
  input  logic         in_wr_which,
  input  logic [7:0]   in_wr_addr,
  input  logic [127:0] in_wr_data,

  // window reads, data held until the next window read
  input  logic         win_rd_en,
  input  logic         win_rd_slot,
  input  logic         win_rd_which,
  input  logic [7:0]   win_rd_addr,
  output logic [127:0] win_rd_data,

  // verifier reads of both windows of a slot
  input  logic         ver_rd_en,
  input  logic         ver_rd_slot,
  input  logic [7:0]   ver_rd_addr,
  output logic [127:0] ver_ref_data,
  output logic [127:0] ver_cur_data,

  // map writes to both windows of a slot
  input  logic         lp_wr_en,
  input  logic         lp_wr_slot,
  input  logic [7:0]   lp_wr_addr,
  input  logic [127:0] lp_wr_ref,
  input  logic [127:0] lp_wr_cur
);

  logic [3:0]   ingest_hit;
  logic [3:0]   window_hit;
  logic [3:0]   verifier_hit;
  logic [3:0]   map_hit;

  logic [3:0]   pin_ce;
  logic [3:0]   pin_we;
  logic [7:0]   pin_addr [4];
  logic [127:0] pin_wdata [4];
  logic [127:0] ram_rdata [4];
  logic [3:0]   read_done;
  logic [127:0] data_pin [4];
  logic [3:0]   ram_clk;
  logic [3:0]   read_clk;

  logic [1:0]   window_select [2];
  logic [1:0]   window_held;
  logic [1:0]   window_read;
  logic [2:0]   verifier_slot;

  // PORT STEERING
  // SRAM j is slot j[1], window j[0] (0 reference, 1 current).
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ingest_hit[j] = in_wr_en && in_wr_slot == j[1] && in_wr_which == j[0];
      window_hit[j] = win_rd_en && win_rd_slot == j[1] && win_rd_which == j[0];
      verifier_hit[j] = ver_rd_en && ver_rd_slot == j[1];
      map_hit[j] = lp_wr_en && lp_wr_slot == j[1];
    end
  end

  // INPUT PIN REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_ce <= '0;
      pin_we <= '0;
    end else begin
      pin_ce <= ingest_hit | window_hit | verifier_hit | map_hit;
      pin_we <= ingest_hit | map_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (ingest_hit[j])
        pin_addr[j] <= in_wr_addr;
      else if (map_hit[j])
        pin_addr[j] <= lp_wr_addr;
      else if (window_hit[j])
        pin_addr[j] <= win_rd_addr;
      else
        pin_addr[j] <= ver_rd_addr;
    end
  end

  // The write data of an SRAM loads only for its own writes.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (map_hit[j])
        pin_wdata[j] <= j[0] ? lp_wr_cur : lp_wr_ref;
      else if (ingest_hit[j])
        pin_wdata[j] <= in_wr_data;
    end
  end

  // READ DATA PIN REGISTERS
  // Each SRAM's read data register runs on that SRAM's pin clock and loads only in the cycle after
  // a read, since the macro output is undefined after a write or an idle cycle. Each stands in a
  // block of its own, since an array whose words had different clocks would read as a memory.
  for (genvar j = 0; j < 4; j++) begin : g_read
    logic [127:0] read_data;

    always_ff @(posedge read_clk[j]) begin
      if (read_done[j])
        read_data <= ram_rdata[j];
    end

    assign data_pin[j] = read_data;
  end

  // CLOCK GATES
  // Each SRAM is clocked only in the cycles in which its pin registers hold an access, and its
  // read data register only when it loads. The chip reset opens every gate, so that each
  // gated clock rises after every chip reset.
  clock_gate u_gate_p0 (
    .clk         (clk),
    .enable      (pin_ce[0] || core_rst),
    .test_enable (scan_en),
    .gclk        (ram_clk[0])
  );

  clock_gate u_gate_p1 (
    .clk         (clk),
    .enable      (pin_ce[1] || core_rst),
    .test_enable (scan_en),
    .gclk        (ram_clk[1])
  );

  clock_gate u_gate_p2 (
    .clk         (clk),
    .enable      (pin_ce[2] || core_rst),
    .test_enable (scan_en),
    .gclk        (ram_clk[2])
  );

  clock_gate u_gate_p3 (
    .clk         (clk),
    .enable      (pin_ce[3] || core_rst),
    .test_enable (scan_en),
    .gclk        (ram_clk[3])
  );

  clock_gate u_gate_read0 (
    .clk         (clk),
    .enable      (read_done[0] || core_rst),
    .test_enable (scan_en),
    .gclk        (read_clk[0])
  );

  clock_gate u_gate_read1 (
    .clk         (clk),
    .enable      (read_done[1] || core_rst),
    .test_enable (scan_en),
    .gclk        (read_clk[1])
  );

  clock_gate u_gate_read2 (
    .clk         (clk),
    .enable      (read_done[2] || core_rst),
    .test_enable (scan_en),
    .gclk        (read_clk[2])
  );

  clock_gate u_gate_read3 (
    .clk         (clk),
    .enable      (read_done[3] || core_rst),
    .test_enable (scan_en),
    .gclk        (read_clk[3])
  );

  // SRAMS
  sram_256x128 u_p0 (
    .clk   (ram_clk[0]),
    .ce    (pin_ce[0]),
    .we    (pin_we[0]),
    .addr  (pin_addr[0]),
    .wdata (pin_wdata[0]),
    .rdata (ram_rdata[0])
  );

  sram_256x128 u_p1 (
    .clk   (ram_clk[1]),
    .ce    (pin_ce[1]),
    .we    (pin_we[1]),
    .addr  (pin_addr[1]),
    .wdata (pin_wdata[1]),
    .rdata (ram_rdata[1])
  );

  sram_256x128 u_p2 (
    .clk   (ram_clk[2]),
    .ce    (pin_ce[2]),
    .we    (pin_we[2]),
    .addr  (pin_addr[2]),
    .wdata (pin_wdata[2]),
    .rdata (ram_rdata[2])
  );

  sram_256x128 u_p3 (
    .clk   (ram_clk[3]),
    .ce    (pin_ce[3]),
    .we    (pin_we[3]),
    .addr  (pin_addr[3]),
    .wdata (pin_wdata[3]),
    .rdata (ram_rdata[3])
  );

  // READ DONE
  always_ff @(posedge clk) begin
    if (rst)
      read_done <= '0;
    else
      read_done <= pin_ce & ~pin_we;
  end

  // OUTPUT STEERING
  always_ff @(posedge clk) begin
    window_select[0] <= {win_rd_slot, win_rd_which};
    window_select[1] <= window_select[0];
    verifier_slot <= {verifier_slot[1:0], ver_rd_slot};
  end

  always_ff @(posedge clk) begin
    if (rst)
      window_read <= '0;
    else
      window_read <= {window_read[0], win_rd_en};
  end

  always_ff @(posedge clk) begin
    if (window_read[1])
      window_held <= window_select[1];
  end

  assign win_rd_data = data_pin[window_held];
  assign ver_ref_data = verifier_slot[2] ? data_pin[2] : data_pin[0];
  assign ver_cur_data = verifier_slot[2] ? data_pin[3] : data_pin[1];

  // CHECKS
  // One requester an SRAM a cycle.
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int j = 0; j < 4; j++) begin
        assert (int'(ingest_hit[j]) + int'(window_hit[j]) + int'(verifier_hit[j]) + int'(map_hit[j]) <= 1);
      end
    end
  end

endmodule
