// Open-line table and the one-cycle merge decision (F1).
// Each request is compared on line and stream against every entry that is valid and not closing,
// detached or fenced. A hit from the same core merges its byte enables, while a miss or a hit from
// another core (which detaches the old entry) takes the free entry and slot chosen in the cycle before.
// A fence marks every entry of its stream fenced and rides on the last of them, or queues a marker when
// there is none.
module wcb_merge #(
  parameter int OPEN_LINES = 48
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  link_reset,
  input  logic                  test_enable,

  // request from the ingress (F0 registers)
  input  logic                  req_valid,
  input  logic [33:0]           req_line,
  input  logic [5:0]            req_stream,
  input  logic [5:0]            req_core,
  input  logic                  req_fence,
  input  logic [63:0]           req_be,
  input  logic [511:0]          req_data,
  output logic                  req_stall,

  // combining-buffer write, registered at F2
  output logic                  wr_valid,
  output logic                  wr_alloc,
  output logic [5:0]            wr_slot,
  output logic [63:0]           wr_be,
  output logic [511:0]          wr_data,

  // fence unit
  input  logic                  hold,
  input  logic [1:0]            stream_epoch,
  input  logic                  fence_full,
  output logic                  accept_write,
  output logic                  accept_fence,

  // slot free list
  input  logic                  slot_ready,
  input  logic [5:0]            slot_next,
  output logic                  slot_take,

  // flush selector
  output logic [OPEN_LINES-1:0] entry_active,
  output logic [OPEN_LINES-1:0] entry_urgent,
  output logic [OPEN_LINES-1:0] alloc_entry,
  input  logic [OPEN_LINES-1:0] close_pick,
  input  logic [5:0]            close_index,
  output logic [33:0]           close_line,
  output logic [5:0]            close_core,
  output logic [5:0]            close_slot,
  output logic [5:0]            close_stream,
  output logic                  close_partial,
  output logic                  close_fence,
  input  logic                  release_valid,
  input  logic [5:0]            release_index,
  output logic                  marker_push,
  output logic [5:0]            marker_stream,
  output logic [OPEN_LINES-1:0] marker_wait,
  input  logic                  marker_full,

  // status and event counters
  output logic [6:0]            open_entries,
  output logic                  count_write,
  output logic                  count_fence
);

  // entry state
  logic [OPEN_LINES-1:0]        valid;
  logic [OPEN_LINES-1:0]        closing;
  logic [OPEN_LINES-1:0]        detached;
  logic [OPEN_LINES-1:0]        fenced;
  logic [OPEN_LINES-1:0][33:0]  line;
  logic [OPEN_LINES-1:0][5:0]   stream;
  logic [OPEN_LINES-1:0][5:0]   core;
  logic [OPEN_LINES-1:0][5:0]   slot;
  logic [OPEN_LINES-1:0][1:0]   epoch;
  logic [OPEN_LINES-1:0][63:0]  byte_valid;
  logic [OPEN_LINES-1:0]        full;

  // free entry chosen a cycle ahead (one-hot)
  logic [OPEN_LINES-1:0]        entry_choice;
  logic                         entry_ready;

  logic [OPEN_LINES-1:0]        stream_hit;
  logic [OPEN_LINES-1:0]        line_hit;
  logic [OPEN_LINES-1:0]        merge_hit;
  logic [OPEN_LINES-1:0]        detach_hit;
  logic [OPEN_LINES-1:0]        merge_entry;
  logic [OPEN_LINES-1:0]        detach_entry;
  logic [OPEN_LINES-1:0]        fence_entry;
  logic [OPEN_LINES-1:0]        release_entry;
  logic [OPEN_LINES-1:0]        free_kept;
  logic [OPEN_LINES-1:0]        free_taken;
  logic [OPEN_LINES-1:0]        kept_choice;
  logic [OPEN_LINES-1:0]        taken_choice;
  logic [OPEN_LINES-1:0]        close_select;
  logic [OPEN_LINES-1:0]        close_group;
  logic [5:0]                   hit_slot;
  logic [1:0]                   close_epoch;
  logic                         close_fenced;
  logic                         be_any;
  logic                         same_core;
  logic                         ride;
  logic                         need_alloc;
  logic                         need_marker;
  logic                         stall;
  logic                         fire;
  logic                         write_fire;
  logic                         alloc_fire;
  logic                         fence_fire;

  // lowest set bit, one-hot
  function automatic logic [OPEN_LINES-1:0] lowest(input logic [OPEN_LINES-1:0] bits);
    logic [OPEN_LINES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < OPEN_LINES; i++) begin
      below[i] = below[i-1] | bits[i-1];
    end
    lowest = bits & ~below;
  endfunction

  // table compare
  for (genvar i = 0; i < OPEN_LINES; i++) begin : compare
    logic same_stream;
    logic same_line;
    assign same_stream = stream[i] == req_stream;
    assign same_line = line[i] == req_line;
    assign stream_hit[i] = valid[i] && same_stream;
    assign line_hit[i] = valid[i] && !closing[i] && !detached[i] && !fenced[i] && same_stream && same_line;
    assign merge_hit[i] = line_hit[i] && core[i] == req_core;
    assign detach_hit[i] = line_hit[i] && core[i] != req_core;
    assign full[i] = &byte_valid[i];
  end

  // merge decision
  assign be_any = |req_be;
  assign same_core = |merge_hit;
  assign ride = |(stream_hit & ~closing & ~fenced);
  assign need_alloc = be_any && !same_core;
  assign need_marker = req_fence && !be_any && !ride;

  assign stall = hold
              || (req_fence && fence_full)
              || (need_alloc && !(entry_ready && slot_ready))
              || (need_marker && marker_full);
  assign fire = req_valid && !stall;
  assign write_fire = fire && be_any;
  assign alloc_fire = fire && need_alloc;
  assign fence_fire = fire && req_fence;

  assign merge_entry = merge_hit & {OPEN_LINES{write_fire}};
  assign detach_entry = detach_hit & {OPEN_LINES{alloc_fire}};
  assign fence_entry = stream_hit & {OPEN_LINES{fence_fire}};
  assign alloc_entry = entry_choice & {OPEN_LINES{alloc_fire}};

  assign req_stall = stall;
  assign slot_take = alloc_fire;
  assign accept_write = write_fire;
  assign accept_fence = fence_fire;

  // buffer write
  always_comb begin
    hit_slot = '0;
    for (int i = 0; i < OPEN_LINES; i++) begin
      hit_slot |= slot[i] & {6{merge_hit[i]}};
    end
  end

  assign wr_valid = write_fire;
  assign wr_alloc = alloc_fire;
  assign wr_slot = same_core ? hit_slot : slot_next;
  assign wr_be = req_be;
  assign wr_data = req_data;

  // A fence that finds no line of its stream's current epoch to ride on needs a marker. The marker waits
  // for the stream's older fenced lines, which may still be open, so their fences stay ahead of it.
  assign marker_push = fence_fire && need_marker;
  assign marker_stream = req_stream;
  assign marker_wait = stream_hit & ~closing & ~close_pick;

  // entry flags
  for (genvar i = 0; i < OPEN_LINES; i++) begin : release_decode
    assign release_entry[i] = release_valid && release_index == 6'(i);
  end

  always_ff @(posedge clk) begin
    if (reset || link_reset) begin
      valid <= '0;
      open_entries <= '0;
    end else begin
      valid <= (valid & ~release_entry) | alloc_entry;
      open_entries <= open_entries + 7'(alloc_fire) - 7'(release_valid);
    end
  end

  // closing, detached and fenced count only while valid
  always_ff @(posedge clk) begin
    closing <= (closing | close_pick) & ~alloc_entry;
    detached <= (detached | detach_entry) & ~alloc_entry;
    fenced <= ((fenced | fence_entry) & ~alloc_entry) | (alloc_entry & {OPEN_LINES{req_fence}});
  end

  // next free entry
  assign free_kept = ~valid | release_entry;
  assign free_taken = free_kept & ~entry_choice;
  assign kept_choice = lowest(free_kept);
  assign taken_choice = lowest(free_taken);

  always_ff @(posedge clk) begin
    if (reset || link_reset) begin
      entry_choice <= OPEN_LINES'(1);
      entry_ready <= 1'b1;
    end else if (alloc_fire) begin
      entry_choice <= taken_choice;
      entry_ready <= |free_taken;
    end else begin
      entry_choice <= kept_choice;
      entry_ready <= |free_kept;
    end
  end

  // Each entry's fields are written only when it is allocated, and its byte-valid mask only when it is
  // allocated or merged, so each group has its own clock gate.
  for (genvar i = 0; i < OPEN_LINES; i++) begin : entries
    logic        fields_clock;
    logic        bytes_clock;
    logic [33:0] entry_line;
    logic [5:0]  entry_stream;
    logic [5:0]  entry_core;
    logic [5:0]  entry_slot;
    logic [1:0]  entry_epoch;
    logic [63:0] entry_bytes;

    wcb_clock_gate fields_gate (
      .clk         (clk),
      .enable      (alloc_entry[i]),
      .test_enable (test_enable),
      .gated_clk   (fields_clock)
    );

    wcb_clock_gate bytes_gate (
      .clk         (clk),
      .enable      (alloc_entry[i] | merge_entry[i]),
      .test_enable (test_enable),
      .gated_clk   (bytes_clock)
    );

    always_ff @(posedge fields_clock) begin
      entry_line <= req_line;
      entry_stream <= req_stream;
      entry_core <= req_core;
      entry_slot <= slot_next;
      entry_epoch <= stream_epoch;
    end

    // a merging entry is never the free choice
    always_ff @(posedge bytes_clock) begin
      entry_bytes <= req_be | (entry_bytes & {64{!entry_choice[i]}});
    end

    assign line[i] = entry_line;
    assign stream[i] = entry_stream;
    assign core[i] = entry_core;
    assign slot[i] = entry_slot;
    assign epoch[i] = entry_epoch;
    assign byte_valid[i] = entry_bytes;
  end

  // candidates for the flush selector
  assign entry_active = valid & ~closing;
  assign entry_urgent = full | fenced | detached;

  // record read for the entry in P1
  for (genvar i = 0; i < OPEN_LINES; i++) begin : close_decode
    assign close_select[i] = close_index == 6'(i);
  end

  always_comb begin
    close_line = '0;
    close_core = '0;
    close_slot = '0;
    close_stream = '0;
    close_epoch = '0;
    for (int i = 0; i < OPEN_LINES; i++) begin
      close_line |= line[i] & {34{close_select[i]}};
      close_core |= core[i] & {6{close_select[i]}};
      close_slot |= slot[i] & {6{close_select[i]}};
      close_stream |= stream[i] & {6{close_select[i]}};
      close_epoch |= epoch[i] & {2{close_select[i]}};
    end
  end

  assign close_partial = !(|(close_select & full));
  assign close_fenced = |(close_select & fenced);

  // A line carries the fence only when no other entry of its stream and epoch still waits to be picked.
  // The entry in P1 is already closing and does not count itself.
  for (genvar i = 0; i < OPEN_LINES; i++) begin : group
    assign close_group[i] = valid[i] && !closing[i] && stream[i] == close_stream && epoch[i] == close_epoch;
  end

  assign close_fence = close_fenced && !(|close_group);

  // event pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      count_write <= 1'b0;
      count_fence <= 1'b0;
    end else begin
      count_write <= write_fire;
      count_fence <= fence_fire;
    end
  end

endmodule
