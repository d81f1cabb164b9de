// Read port of the nine combining macros and the read-data capture.
module wcb_buffer_read (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         grant_valid,
  input  logic         grant_marker,
  input  logic [5:0]   grant_slot,

  output logic         buf_ren,
  output logic [5:0]   buf_raddr,
  input  logic [575:0] buf_rdata,

  output logic [511:0] capture_data,
  output logic [63:0]  capture_mask,

  output logic         sr_push,
  output logic [5:0]   sr_slot
);

  logic         grant_read;
  logic         l1_read;
  logic [5:0]   l1_slot;
  logic         l2_read;
  logic [5:0]   l2_slot;
  logic [575:0] capture;

  assign grant_read = grant_valid & ~grant_marker;

  // Read launch (L0.5)
  // Falling-edge launch gives the macro's 50 ps hold half a cycle of margin without hold buffers.
  always_ff @(negedge clk) begin
    buf_ren <= grant_read & ~reset;
    buf_raddr <= grant_slot;
  end

  // Read and capture stages
  always_ff @(posedge clk) begin
    if (reset) begin
      l1_read <= 1'b0;
      l2_read <= 1'b0;
    end else begin
      l1_read <= grant_read;
      l2_read <= l1_read;
    end
  end

  always_ff @(posedge clk) begin
    l1_slot <= grant_slot;
    l2_slot <= l1_slot;
  end

  // Capture (L2), one gate per macro
  for (genvar lane = 0; lane < 9; lane++) begin : g_capture
    logic        lane_clk;
    logic [63:0] word;

    wcb_clock_gate capture_gate (
      .clk         (clk),
      .enable      (l1_read),
      .test_enable (test_enable),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      word <= buf_rdata[64*lane +: 64];
    end

    assign capture[64*lane +: 64] = word;
  end

  assign capture_data = capture[511:0];
  assign capture_mask = capture[575:512];

  // Slot return after capture
  assign sr_push = l2_read;
  assign sr_slot = l2_slot;

endmodule
