// The order table keeps one word per stream in macro 9: the stash sequence number in bits 15:0 and
// the outstanding line count in bits 31:16. Every granted record does one read-modify-write, reading
// at L1, registering the new word at L2 and writing it at L3, so a record that follows another of its
// stream by one or two issue slots would read a stale word. We forward from the two newest words
// instead, and after a link reset a 64-cycle sweep writes zero to every word before the first grant.
module wcb_order (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        grant_valid,
  input  logic        grant_marker,
  input  logic        grant_fence,
  input  logic [5:0]  grant_stream,

  output logic        ot_ren,
  output logic [5:0]  ot_raddr,
  // Bits 63:32 are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ot_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ot_wen,
  output logic [5:0]  ot_waddr,
  output logic [63:0] ot_wdata,
  output logic [63:0] ot_wmask,

  output logic        fc_push,
  output logic [37:0] fc_data,

  output logic [15:0] stamp_seq,
  output logic        sweeping
);

  logic        l1_valid;
  logic        l1_marker;
  logic        l1_fence;
  logic [5:0]  l1_stream;
  logic        l1_from_l2;
  logic        l1_from_l3;
  logic [31:0] old_word;
  logic [15:0] old_seq;
  logic [15:0] old_count;
  logic [15:0] count_plus;
  logic [15:0] new_seq;
  logic [15:0] new_count;
  logic [15:0] new_lines;
  logic        l2_valid;
  logic        l2_fence;
  logic [5:0]  l2_stream;
  logic [31:0] l2_word;
  logic [15:0] l2_stamp;
  logic [15:0] l2_lines;
  logic [31:0] l3_word;
  logic        l2_clk;
  logic        l3_clk;
  logic [5:0]  sweep_address;
  logic [31:0] write_word;
  logic [31:0] write_low;

  // Read launch (L0.5)
  always_ff @(negedge clk) begin
    ot_ren <= grant_valid & ~reset;
    ot_raddr <= grant_stream;
  end

  // Forwarding match
  // Compared at L0 against the records now in L1 and L2, which will be in L2 and L3 when this
  // record modifies its word. Empty issue slots carry no valid bit, so they never match.
  always_ff @(posedge clk) begin
    if (reset) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_marker <= grant_marker;
    l1_fence <= grant_fence;
    l1_stream <= grant_stream;
    l1_from_l2 <= l1_valid & (l1_stream == grant_stream);
    l1_from_l3 <= l2_valid & (l2_stream == grant_stream);
  end

  // Modify (L1)
  always_comb begin
    if (l1_from_l2) begin
      old_word = l2_word;
    end else if (l1_from_l3) begin
      old_word = l3_word;
    end else begin
      old_word = ot_rdata[31:0];
    end
  end

  assign old_seq = old_word[15:0];
  assign old_count = old_word[31:16];
  assign count_plus = (old_count == 16'hffff) ? old_count : old_count + 16'd1;

  // A line takes the next sequence number and adds itself to the count. A marker leaves both and
  // reports the count as it stands. The fence flag, which every marker carries, clears the count.
  assign new_seq = l1_marker ? old_seq : old_seq + 16'd1;
  assign new_lines = l1_marker ? old_count : count_plus;
  assign new_count = l1_fence ? 16'd0 : count_plus;

  // New word (L2)
  always_ff @(posedge clk) begin
    if (reset) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

  wcb_clock_gate l2_gate (
    .clk         (clk),
    .enable      (l1_valid),
    .test_enable (test_enable),
    .gated_clk   (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    l2_fence <= l1_fence;
    l2_stream <= l1_stream;
    l2_word <= {new_count, new_seq};
    l2_stamp <= old_seq;
    l2_lines <= new_lines;
  end

  wcb_clock_gate l3_gate (
    .clk         (clk),
    .enable      (l2_valid),
    .test_enable (test_enable),
    .gated_clk   (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_word <= l2_word;
  end

  // Header sequence number and fence completion
  assign stamp_seq = l2_stamp;
  assign fc_push = l2_valid & l2_fence;
  assign fc_data = {l2_stream, l2_word[15:0], l2_lines};

  // Zeroing sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      sweeping <= 1'b1;
      sweep_address <= 6'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 6'd1;
      if (sweep_address == 6'd63) begin
        sweeping <= 1'b0;
      end
    end
  end

  // Write launch (L2.5), written at L3
  assign write_word = sweeping ? 32'd0 : l2_word;

  always_ff @(negedge clk) begin
    ot_wen <= (sweeping & ~reset) | l2_valid;
    ot_waddr <= sweeping ? sweep_address : l2_stream;
    write_low <= write_word;
  end

  assign ot_wdata = {32'd0, write_low};
  assign ot_wmask = {64{1'b1}};

endmodule
