// The flit register drives the link pins directly. A full line leaves as one flit at L3. A partial
// line leaves as a mask flit at L3, carrying the byte-valid mask in payload bits 63:0, and then as
// its data flit at L4 with the same header fields. Bytes that the mask word marks invalid are sent
// as zero, so a slot's old contents never reach the link.
module wcb_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         grant_valid,
  input  logic         grant_marker,
  input  logic         grant_partial,
  input  logic [33:0]  grant_line,
  input  logic [5:0]   grant_core,
  input  logic [5:0]   grant_stream,

  input  logic [15:0]  stamp_seq,
  input  logic [511:0] capture_data,
  input  logic [63:0]  capture_mask,

  output logic         link_valid,
  output logic [63:0]  link_header,
  output logic [511:0] link_data
);

  localparam logic [1:0] KIND_FULL = 2'd0;
  localparam logic [1:0] KIND_MASK = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;

  logic         grant_flit;
  logic         l1_flit;
  logic         l1_partial;
  logic [33:0]  l1_line;
  logic [5:0]   l1_core;
  logic [5:0]   l1_stream;
  logic         l2_flit;
  logic         l2_partial;
  logic [33:0]  l2_line;
  logic [5:0]   l2_core;
  logic [5:0]   l2_stream;
  logic         l1_clk;
  logic         l2_clk;
  logic         mask_flit;
  logic         data_pending;
  logic         flit_load;
  logic [63:0]  byte_keep;
  logic [511:0] kept;
  logic [511:0] payload;
  logic [63:0]  header;
  logic         header_clk;

  assign grant_flit = grant_valid & ~grant_marker;

  // Header fields (L1, L2)
  always_ff @(posedge clk) begin
    if (reset) begin
      l1_flit <= 1'b0;
      l2_flit <= 1'b0;
    end else begin
      l1_flit <= grant_flit;
      l2_flit <= l1_flit;
    end
  end

  wcb_clock_gate l1_gate (
    .clk         (clk),
    .enable      (grant_flit),
    .test_enable (test_enable),
    .gated_clk   (l1_clk)
  );

  always_ff @(posedge l1_clk) begin
    l1_partial <= grant_partial;
    l1_line <= grant_line;
    l1_core <= grant_core;
    l1_stream <= grant_stream;
  end

  wcb_clock_gate l2_gate (
    .clk         (clk),
    .enable      (l1_flit),
    .test_enable (test_enable),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_partial <= l1_partial;
    l2_line <= l1_line;
    l2_core <= l1_core;
    l2_stream <= l1_stream;
  end

  // Flit select
  // The issue slot after a partial line is always empty, so its data flit never meets a new record
  // and the capture registers still hold its data one cycle later.
  assign mask_flit = l2_flit & l2_partial & ~reset;
  assign flit_load = l2_flit | data_pending | reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_pending <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      data_pending <= mask_flit;
      link_valid <= l2_flit | data_pending;
    end
  end

  // Payload
  // Reset clears the payload through the byte keep terms, so the wide register needs no reset of its own.
  assign byte_keep = capture_mask & {64{~mask_flit & ~reset}};

  for (genvar i = 0; i < 64; i++) begin : g_byte
    assign kept[8*i +: 8] = capture_data[8*i +: 8] & {8{byte_keep[i]}};
  end

  assign payload[511:64] = kept[511:64];
  assign payload[63:0] = mask_flit ? capture_mask : kept[63:0];

  // Header
  always_comb begin
    if (reset) begin
      header = 64'd0;
    end else if (data_pending) begin
      header = {KIND_DATA, link_header[61:0]};
    end else begin
      header = {l2_partial ? KIND_MASK : KIND_FULL, l2_core, l2_stream, stamp_seq, l2_line};
    end
  end

  // Flit register, one gate per 64-bit lane and one for the header
  for (genvar lane = 0; lane < 8; lane++) begin : g_flit
    logic        lane_clk;
    logic [63:0] word;

    wcb_clock_gate flit_gate (
      .clk         (clk),
      .enable      (flit_load),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      word <= payload[64*lane +: 64];
    end

    assign link_data[64*lane +: 64] = word;
  end

  wcb_clock_gate header_gate (
    .clk         (clk),
    .enable      (flit_load),
    .test_enable (test_enable),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    link_header <= header;
  end

endmodule
