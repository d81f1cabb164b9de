// Combining buffer write path: F2 registers and the F2.5 launch registers at the nine macros.
module wcb_buffer_write (
  input  logic           clk,
  input  logic           reset,
  input  logic           test_enable,

  input  logic           wr_valid,
  input  logic           wr_alloc,
  input  logic [5:0]     wr_slot,
  input  logic [63:0]    wr_be,
  input  logic [511:0]   wr_data,

  output logic           buf_wen,
  output logic [5:0]     buf_waddr,
  output logic [9*64-1:0] buf_wdata,
  output logic [9*64-1:0] buf_wmask
);

  // Write clocks
  // The F2.5 registers sit on the falling edge of the same gated clock, so they load exactly
  // half a cycle after F2 took a write and hold otherwise. Each lane's data has a gate of its
  // own that opens only when the write has a byte in that lane. A lane left out keeps old data,
  // which its all-zero mask keeps out of the macro. One gate for all 1,100 data flops made the
  // deepest branch of the fab clock tree.
  logic       write_clk;
  logic [7:0] lane_clk;

  wcb_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_valid),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_gate
    wcb_clock_gate u_gate (
      .clk         (clk),
      .enable      (wr_valid & |wr_be[8*lane +: 8]),
      .test_enable (test_enable),
      .gated_clk   (lane_clk[lane])
    );
  end

  // F2
  logic         valid_f2;
  logic         alloc_f2;
  logic [5:0]   slot_f2;
  logic [63:0]  be_f2;
  logic [511:0] data_f2;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_f2 <= 1'b0;
    end else begin
      valid_f2 <= wr_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    alloc_f2 <= wr_alloc;
    slot_f2 <= wr_slot;
    be_f2 <= wr_be;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_data_f2
    always_ff @(posedge lane_clk[lane]) begin
      data_f2[64*lane +: 64] <= wr_data[64*lane +: 64];
    end
  end

  // F2.5 launch
  logic [511:0] lane_data;
  logic [63:0]  lane_be;
  logic [63:0]  mask_data;
  logic [63:0]  mask_bits;

  always_ff @(negedge clk) begin
    buf_wen <= valid_f2;
  end

  always_ff @(negedge write_clk) begin
    buf_waddr <= slot_f2;
    lane_be <= be_f2;
    mask_data <= alloc_f2 ? be_f2 : '1;
    mask_bits <= alloc_f2 ? '1 : be_f2;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_data
    always_ff @(negedge lane_clk[lane]) begin
      lane_data[64*lane +: 64] <= data_f2[64*lane +: 64];
    end
  end

  // Data macros 0 to 7
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign buf_wdata[64*lane +: 64] = lane_data[64*lane +: 64];
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      assign buf_wmask[64*lane + 8*byte_index +: 8] = {8{lane_be[8*lane + byte_index]}};
    end
  end

  // Mask macro 8
  // An allocating write replaces the whole row, so byte-valid bits left by the slot's last line clear.
  assign buf_wdata[575:512] = mask_data;
  assign buf_wmask[575:512] = mask_bits;

endmodule
