// APB slave and control registers, with the crossing between pclk and clk.
module apb_regs #(
  parameter int LANES = 5
) (
  // APB side
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */    // bits that no register uses
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core side
  input  logic        clk,
  input  logic        rst,
  output logic        cfg_enable,
  output logic [2:0]  cfg_channel,
  output logic        soft_reset,
  output logic        soft_reset_busy,
  input  logic [8:0]  status,
  input  logic        pair_done,
  input  logic        pair_drop
);

  localparam logic [31:0] BLOCK_ID = 32'h474D_4503;

  localparam logic [2:0] ID_INDEX         = 3'd0;
  localparam logic [2:0] CONTROL_INDEX    = 3'd1;
  localparam logic [2:0] SOFT_RESET_INDEX = 3'd2;
  localparam logic [2:0] STATUS_INDEX     = 3'd3;
  localparam logic [2:0] PAIR_COUNT_INDEX = 3'd4;
  localparam logic [2:0] DROP_COUNT_INDEX = 3'd5;
  localparam logic [2:0] PARAMS_INDEX     = 3'd6;
  localparam logic [2:0] EVENTS_INDEX     = 3'd7;

  // Other addresses take the EVENTS index with access_error set, which
  // blocks the flag from their read data.
  localparam logic [2:0] UNMAPPED_INDEX   = 3'd7;

  // PCLK DOMAIN

  logic        apb_reset_n;
  logic        core_reset_n;
  logic        apb_rst;
  logic        request;
  logic        ack_seen;
  logic        issue;
  logic        complete;
  logic        ready;
  logic        error;
  logic        address_mapped;
  logic        address_writable;
  logic [2:0]  access_index;               // held during the request
  logic        access_error;
  logic [1:0]  access_byte_write;
  logic [3:0]  access_write_bits;          // pwdata bits 10:8 and 0
  logic [31:0] read_data;
  logic        ack;                        // from clk
  logic [31:0] read_hold;                  // from clk

  // Resets
  reset_sync u_rst_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_reset_n)
  );

  reset_sync u_rst_core_pclk (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset_n)
  );

  assign apb_rst = !(apb_reset_n && core_reset_n);

  // The acknowledge synchronizer has no reset. After presetn alone it must
  // still show an acknowledge that the core raised for the old request, so
  // that no new request goes out before that handshake has closed.
  sync_2ff #(.WIDTH(1)) u_sync_ack (
    .clk (pclk),
    .rst (1'b0),
    .d   (ack),
    .q   (ack_seen)
  );

  // Address decode
  assign address_mapped = (apb_paddr[11:5] == 7'd0);
  assign address_writable = (apb_paddr[4:2] == CONTROL_INDEX) || (apb_paddr[4:2] == SOFT_RESET_INDEX)
                            || (apb_paddr[4:2] == EVENTS_INDEX);

  // Handshake, request side
  assign issue = apb_psel && apb_penable && !request && !ack_seen;
  assign complete = request && ack_seen;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      request <= 1'b0;
      ready <= 1'b0;
      error <= 1'b0;
    end else begin
      ready <= complete;
      error <= complete && access_error;
      if (issue)
        request <= 1'b1;
      else if (complete)
        request <= 1'b0;
    end
  end

  // Access held for the core
  always_ff @(posedge pclk) begin
    if (issue) begin
      access_index <= address_mapped ? apb_paddr[4:2] : UNMAPPED_INDEX;
      access_error <= !address_mapped || (apb_pwrite && !address_writable);
      access_byte_write <= {2{apb_pwrite && address_mapped && address_writable}} & apb_pstrb[1:0];
      access_write_bits <= {apb_pwdata[10:8], apb_pwdata[0]};
    end
  end

  // Read data
  always_ff @(posedge pclk) begin
    if (complete)
      read_data <= read_hold;
  end

  // Outputs
  assign apb_pready = ready && apb_reset_n && core_reset_n;
  assign apb_pslverr = error;
  assign apb_prdata = read_data;

  // CLK DOMAIN

  logic        request_seen;
  logic        accept;
  logic        soft_write;
  logic        events_clear;
  logic        events_dropped;
  logic        queue_full;
  logic        events_queue_clear;
  logic        events_queue_full;
  logic        soft_pending;
  logic [6:0]  pulse_count;
  logic [31:0] pair_count;
  logic [31:0] drop_count;
  logic [31:0] read_value;

  sync_2ff #(.WIDTH(1)) u_sync_request (
    .clk (clk),
    .rst (1'b0),
    .d   (request),
    .q   (request_seen)
  );

  // Handshake, acknowledge side
  assign soft_write = (access_index == SOFT_RESET_INDEX) && access_byte_write[0] && access_write_bits[0];

  // A second soft reset write waits here until the first one's pulse has
  // started, so every write gives its own pulse.
  assign accept = request_seen && !ack && !rst && !(soft_write && soft_pending);

  always_ff @(posedge clk) begin
    if (rst)
      ack <= 1'b0;
    else if (accept)
      ack <= 1'b1;
    else if (!request_seen)
      ack <= 1'b0;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
      cfg_channel <= 3'd0;
    end else if (accept && access_index == CONTROL_INDEX) begin
      if (access_byte_write[0])
        cfg_enable <= access_write_bits[0];
      if (access_byte_write[1])
        cfg_channel <= access_write_bits[3:1];
    end
  end

  // Soft reset pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      soft_pending <= 1'b0;
      soft_reset <= 1'b0;
      pulse_count <= 7'd0;
    end else begin
      if (accept && soft_write)
        soft_pending <= 1'b1;
      else if (soft_pending && !ack && !soft_reset)
        soft_pending <= 1'b0;

      if (soft_pending && !ack && !soft_reset)
        soft_reset <= 1'b1;
      else if (pulse_count == 7'd127)
        soft_reset <= 1'b0;

      if (soft_reset)
        pulse_count <= pulse_count + 7'd1;
    end
  end

  assign soft_reset_busy = (accept && soft_write) || soft_pending || soft_reset;

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_count <= 32'd0;
      drop_count <= 32'd0;
    end else begin
      if (pair_done)
        pair_count <= pair_count + 32'd1;
      if (pair_drop)
        drop_count <= drop_count + 32'd1;
    end
  end

  // Events
  assign events_clear = (access_index == EVENTS_INDEX) && access_byte_write[0] && access_write_bits[0];

  always_ff @(posedge clk) begin
    if (rst)
      events_dropped <= 1'b0;
    else if (pair_drop)
      events_dropped <= 1'b1;
    else if (accept && events_clear)
      events_dropped <= 1'b0;
  end

  // The queue counts up to 8 messages, so bit 3 of its count in status marks it full.
  assign queue_full = status[8];
  assign events_queue_clear = (access_index == EVENTS_INDEX) && access_byte_write[1] && access_write_bits[1];

  // This flag is added by a metal-only change on spare cells, and a spare flop has no reset
  // pin, so its reset is a synchronous term of the next state, as for every flop here.
  always_ff @(posedge clk) begin
    if (rst)
      events_queue_full <= 1'b0;
    else if (queue_full)
      events_queue_full <= 1'b1;
    else if (accept && events_queue_clear)
      events_queue_full <= 1'b0;
  end

  // Read capture
  always_comb begin
    case (access_index)
      ID_INDEX:         read_value = BLOCK_ID;
      CONTROL_INDEX:    read_value = {21'd0, cfg_channel, 7'd0, cfg_enable};
      STATUS_INDEX:     read_value = {23'd0, status};
      PAIR_COUNT_INDEX: read_value = pair_count;
      DROP_COUNT_INDEX: read_value = drop_count;
      PARAMS_INDEX:     read_value = {28'd0, 4'(LANES)};
      EVENTS_INDEX:     read_value = {23'd0, events_queue_full && !access_error, 7'd0, events_dropped && !access_error};
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (accept)
      read_hold <= read_value;
  end

endmodule
