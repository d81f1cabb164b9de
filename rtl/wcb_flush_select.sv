// Flush selector: closes one open line, or sends one fence marker, per cycle.
// Candidates are full, timed-out, fenced or detached entries, and every open entry while the table or
// the slot free list is below its reserve. An age matrix picks the oldest candidate (P0), its record is
// read from the table a cycle later (P1) and pushed into the flush queue after one more (P2), which frees
// the entry. A queued marker goes first once the older lines of its stream have been picked, and nothing
// is picked without room in the flush queue for it and for the records still in the pipeline.
module wcb_flush_select #(
  parameter int OPEN_LINES = 48
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  link_reset,
  input  logic                  test_enable,

  input  logic [7:0]            timeout_ticks,

  // table
  input  logic [OPEN_LINES-1:0] entry_active,
  input  logic [OPEN_LINES-1:0] entry_urgent,
  input  logic [OPEN_LINES-1:0] alloc_entry,
  output logic [OPEN_LINES-1:0] close_pick,
  output logic [5:0]            close_index,
  input  logic [33:0]           close_line,
  input  logic [5:0]            close_core,
  input  logic [5:0]            close_slot,
  input  logic [5:0]            close_stream,
  input  logic                  close_partial,
  input  logic                  close_fence,
  output logic                  release_valid,
  output logic [5:0]            release_index,
  input  logic                  marker_push,
  input  logic [5:0]            marker_stream,
  input  logic [OPEN_LINES-1:0] marker_wait,
  output logic                  marker_full,

  // flush queue writer
  input  logic [4:0]            fq_space,
  output logic                  fq_push,
  output logic [54:0]           fq_record,

  // fence unit
  output logic                  fence_sent,
  output logic [5:0]            fence_sent_stream,

  // status and event counters
  input  logic [6:0]            open_entries,
  input  logic [6:0]            free_slots,
  input  logic                  fences_idle,
  output logic                  idle,
  output logic                  count_line,
  output logic                  count_evict
);

  localparam int TABLE_RESERVE = 4;
  localparam int SLOTS = 64;
  localparam int SLOT_RESERVE = 12;
  localparam int MARKERS = 4;
  localparam int PAIRS = OPEN_LINES * (OPEN_LINES - 1) / 2;

  // order[pair(i, j)] is set while entry i is older than entry j (i < j)
  function automatic int pair(input int i, input int j);
    pair = i * OPEN_LINES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0]                    order;
  logic [OPEN_LINES-1:0]               oldest;
  logic [OPEN_LINES-1:0]               candidate;
  logic [OPEN_LINES-1:0]               due;

  // timeout
  logic [3:0]                          prescale;
  logic                                tick;
  logic [OPEN_LINES-1:0][7:0]          age;
  logic [OPEN_LINES-1:0]               timed_out;
  logic                                evict_mode;
  logic [6:0]                          open_lines;
  logic [6:0]                          open_lines_next;

  // marker queue, head in position 0
  logic [MARKERS-1:0]                  marker_valid;
  logic [MARKERS-1:0][5:0]             marker_streams;
  logic [MARKERS-1:0][OPEN_LINES-1:0]  marker_waits;
  logic [MARKERS:0]                    shift_valid;
  logic [MARKERS:0][5:0]               shift_streams;
  logic [MARKERS:0][OPEN_LINES-1:0]    shift_waits;
  logic [MARKERS-1:0]                  kept_valid;
  logic [MARKERS-1:0][5:0]             kept_streams;
  logic [MARKERS-1:0][OPEN_LINES-1:0]  kept_waits;
  logic [MARKERS-1:0]                  append;

  // pick
  logic [1:0]                          in_flight;
  logic                                room;
  logic                                marker_ready;
  logic                                line_turn;
  logic                                pick_marker;
  logic                                pick_line;
  logic                                evict_only;
  logic [5:0]                          pick_index;

  // pipeline
  logic                                p1_valid;
  logic                                p1_marker;
  logic                                p1_evict;
  logic [5:0]                          p1_index;
  logic [5:0]                          p1_stream;
  logic [54:0]                         p1_record;
  logic                                p2_valid;
  logic                                p2_line;
  logic [5:0]                          p2_index;
  logic [54:0]                         p2_record;
  logic                                p2_clock;

  // timeout ticks every 16 cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 4'd1;
    end
  end

  assign tick = &prescale;

  // age and timeout are cleared at allocation
  always_ff @(posedge clk) begin
    for (int i = 0; i < OPEN_LINES; i++) begin
      age[i] <= alloc_entry[i] ? 8'd0 : age[i] + 8'(tick && !(&age[i]));
      timed_out[i] <= !alloc_entry[i] && timeout_ticks != 8'd0 && age[i] >= timeout_ticks;
    end
  end

  // Both reserves count lines already picked as good as free: their entries free at P2 and their slots are
  // on the way back. Counting them as busy would evict several lines for every one that is needed. The
  // slot reserve then acts only above 52 open lines, so slots can never all sit in open lines.
  assign open_lines = open_entries - 7'(p1_valid && !p1_marker) - 7'(p2_line);

  // The flag is a register, so it is computed from next cycle's count, or a burst would end with one
  // eviction too many.
  assign open_lines_next = open_lines + 7'(|alloc_entry) - 7'(pick_line);

  always_ff @(posedge clk) begin
    if (reset) begin
      evict_mode <= 1'b0;
    end else begin
      evict_mode <= open_lines_next > 7'(OPEN_LINES - TABLE_RESERVE) || open_lines_next > 7'(SLOTS - SLOT_RESERVE);
    end
  end

  // an allocated entry becomes the youngest
  always_ff @(posedge clk) begin
    for (int i = 0; i < OPEN_LINES; i++) begin
      for (int j = i + 1; j < OPEN_LINES; j++) begin
        order[pair(i, j)] <= alloc_entry[j] || (order[pair(i, j)] && !alloc_entry[i]);
      end
    end
  end

  // oldest candidate
  assign due = entry_urgent | timed_out;
  assign candidate = entry_active & (due | {OPEN_LINES{evict_mode}});

  for (genvar i = 0; i < OPEN_LINES; i++) begin : select
    logic [OPEN_LINES-1:0] elder;
    for (genvar j = 0; j < OPEN_LINES; j++) begin : versus
      if (j < i) begin : lower
        assign elder[j] = order[pair(j, i)];
      end else if (j > i) begin : upper
        assign elder[j] = !order[pair(i, j)];
      end else begin : itself
        assign elder[j] = 1'b0;
      end
    end
    assign oldest[i] = candidate[i] && !(|(candidate & elder));
  end

  always_comb begin
    pick_index = '0;
    for (int i = 0; i < OPEN_LINES; i++) begin
      pick_index |= 6'(i) & {6{oldest[i]}};
    end
  end

  // The flush queue's free count includes every push up to the last edge, so only P1 and P2 are in flight.
  assign in_flight = 2'(p1_valid) + 2'(p2_valid);
  assign room = fq_space > 5'(in_flight);

  assign marker_ready = marker_valid[0] && !(|marker_waits[0]);
  assign pick_marker = room && marker_ready && !link_reset;
  assign line_turn = room && !marker_ready && !link_reset;
  assign close_pick = oldest & {OPEN_LINES{line_turn}};
  assign pick_line = |close_pick;
  assign evict_only = |(close_pick & ~due);

  // marker queue shift and append
  assign shift_valid = {1'b0, marker_valid};
  assign shift_streams = {6'd0, marker_streams};
  assign shift_waits = {{OPEN_LINES{1'b0}}, marker_waits};

  always_comb begin
    for (int k = 0; k < MARKERS; k++) begin
      kept_valid[k] = pick_marker ? shift_valid[k+1] : shift_valid[k];
      kept_streams[k] = pick_marker ? shift_streams[k+1] : shift_streams[k];
      kept_waits[k] = (pick_marker ? shift_waits[k+1] : shift_waits[k]) & ~close_pick;
    end
    append[0] = marker_push && !kept_valid[0];
    for (int k = 1; k < MARKERS; k++) begin
      append[k] = marker_push && !kept_valid[k] && kept_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset || link_reset) begin
      marker_valid <= '0;
    end else begin
      marker_valid <= kept_valid | append;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < MARKERS; k++) begin
      marker_streams[k] <= append[k] ? marker_stream : kept_streams[k];
      marker_waits[k] <= append[k] ? marker_wait : kept_waits[k];
    end
  end

  assign marker_full = marker_valid[MARKERS-1];

  // P1 record read
  always_ff @(posedge clk) begin
    if (reset || link_reset) begin
      p1_valid <= 1'b0;
      p1_marker <= 1'b0;
      p1_evict <= 1'b0;
    end else begin
      p1_valid <= pick_line || pick_marker;
      p1_marker <= pick_marker;
      p1_evict <= evict_only;
    end
  end

  always_ff @(posedge clk) begin
    p1_index <= pick_index;
    p1_stream <= marker_streams[0];
  end

  assign close_index = p1_index;
  assign count_evict = p1_evict;

  // record {marker, partial, fence, slot, line, core, stream}
  assign p1_record = p1_marker
                   ? {1'b1, 1'b0, 1'b1, 6'd0, 34'd0, 6'd0, p1_stream}
                   : {1'b0, close_partial, close_fence, close_slot, close_line, close_core, close_stream};

  // P2 push and entry release
  always_ff @(posedge clk) begin
    if (reset || link_reset) begin
      p2_valid <= 1'b0;
      p2_line <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_line <= p1_valid && !p1_marker;
    end
  end

  wcb_clock_gate p2_gate (
    .clk         (clk),
    .enable      (p1_valid),
    .test_enable (test_enable),
    .gated_clk   (p2_clock)
  );

  always_ff @(posedge p2_clock) begin
    p2_index <= p1_index;
    p2_record <= p1_record;
  end

  // A record in P2 when the link reset arrives goes to a flush queue that is in reset, so it is not
  // counted as pushed.
  assign fq_push = p2_valid && !link_reset;
  assign fq_record = p2_record;
  assign count_line = p2_line && !link_reset;
  assign release_valid = p2_line;
  assign release_index = p2_index;
  // A fence stops counting against its stream's three pending fences once P1 forms its record. Every entry
  // of its epoch is closing by then and never matches again, so the epoch can be reused a cycle earlier.
  assign fence_sent = p1_valid && p1_record[52] && !link_reset;
  assign fence_sent_stream = p1_record[5:0];

  // idle when no line, marker, record, slot or fence is outstanding
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= open_entries == 7'd0 && !marker_valid[0] && !p1_valid && !p2_valid && free_slots == 7'd64 && fences_idle;
    end
  end

endmodule
