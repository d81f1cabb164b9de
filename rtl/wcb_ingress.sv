// We take one fabric write per clk_fab cycle into the request register that feeds the merge stage.
// A second register (the skid) catches the write accepted in a cycle where the merge stage stalls,
// so fab_ready comes straight from a flop and no transfer is lost. The target core is resolved
// through the stream-to-core map on the way in, and a write with neither byte enables nor a fence
// is accepted but goes no further.
module wcb_ingress (
  input  logic           clk,
  input  logic           reset,
  input  logic           hold,
  input  logic           enable,

  input  logic           fab_valid,
  input  logic [511:0]   fab_data,
  input  logic [63:0]    fab_be,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]    fab_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]     fab_stream,
  input  logic [5:0]     fab_core,
  input  logic           fab_fence,
  output logic           fab_ready,

  input  logic [64*7-1:0] core_map,

  output logic           req_valid,
  output logic [33:0]    req_line,
  output logic [5:0]     req_stream,
  output logic [5:0]     req_core,
  output logic           req_fence,
  output logic [63:0]    req_be,
  output logic [511:0]   req_data,
  input  logic           req_stall
);

  // Map lookup
  logic [6:0] map_word [64];
  logic [6:0] map_entry;
  logic [5:0] resolved_core;

  for (genvar n = 0; n < 64; n++) begin : g_map
    assign map_word[n] = core_map[7*n +: 7];
  end

  assign map_entry = map_word[fab_stream];
  assign resolved_core = map_entry[6] ? map_entry[5:0] : fab_core;

  // Handshake
  logic accept;
  logic keep;
  logic take;
  logic main_free;
  logic skid_valid;
  logic skid_valid_next;

  assign accept = fab_valid & fab_ready;
  assign keep = fab_fence | (|fab_be);
  assign take = accept & keep;
  assign main_free = !req_valid | !req_stall;
  assign skid_valid_next = !main_free & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
      skid_valid <= 1'b0;
      fab_ready <= 1'b0;
    end else begin
      if (main_free) begin
        req_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      fab_ready <= enable & !hold & !skid_valid_next;
    end
  end

  // Skid register
  // It loads every cycle it is empty, so its enable never waits on a fabric input.
  logic [33:0]  skid_line;
  logic [5:0]   skid_stream;
  logic [5:0]   skid_core;
  logic         skid_fence;
  logic [63:0]  skid_be;
  logic [511:0] skid_data;

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_line <= fab_addr[39:6];
      skid_stream <= fab_stream;
      skid_core <= resolved_core;
      skid_fence <= fab_fence;
      skid_be <= fab_be;
      skid_data <= fab_data;
    end
  end

  // Request register
  // It also loads whenever it is free, and req_valid alone says whether the contents count.
  always_ff @(posedge clk) begin
    if (reset) begin
      req_line <= '0;
      req_stream <= '0;
      req_core <= '0;
      req_fence <= 1'b0;
      req_be <= '0;
    end else if (main_free) begin
      if (skid_valid) begin
        req_line <= skid_line;
        req_stream <= skid_stream;
        req_core <= skid_core;
        req_fence <= skid_fence;
        req_be <= skid_be;
      end else begin
        req_line <= fab_addr[39:6];
        req_stream <= fab_stream;
        req_core <= resolved_core;
        req_fence <= fab_fence;
        req_be <= fab_be;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      req_data <= skid_valid ? skid_data : fab_data;
    end
  end

endmodule
