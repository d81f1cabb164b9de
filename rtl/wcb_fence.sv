// Per-stream fence state and the fence-completion outputs.
// Each stream keeps its epoch, its fences not yet sent (at most three) and not yet completed, and flags
// for writes since its last fence and for writes lost in a link reset. Completions from the link side go
// to the pins one per cycle. When the link reset is seen, every outstanding fence is completed with an
// error instead, lowest stream first and one per cycle, while the ingress is held.
module wcb_fence (
  input  logic        clk,
  input  logic        reset,
  input  logic        link_reset,

  input  logic [5:0]  req_stream,
  input  logic        accept_write,
  input  logic        accept_fence,
  output logic [1:0]  stream_epoch,
  output logic        fence_full,
  output logic        hold,

  input  logic        fence_sent,
  input  logic [5:0]  fence_sent_stream,

  input  logic        fc_valid,
  input  logic [37:0] fc_data,
  output logic        fc_ready,

  output logic        fab_fence_done,
  output logic        fab_fence_error,
  output logic [5:0]  fab_fence_stream,
  output logic [15:0] fab_fence_seq,
  output logic [15:0] fab_fence_lines,

  output logic        fences_idle
);

  localparam int STREAMS = 64;

  logic [STREAMS-1:0][1:0] epoch;
  logic [STREAMS-1:0][1:0] pending;
  logic [STREAMS-1:0][5:0] uncompleted;
  logic [STREAMS-1:0]      written;
  logic [STREAMS-1:0]      loss;
  logic                    sweep_pending;

  logic [STREAMS-1:0] fence_at;
  logic [STREAMS-1:0] write_at;
  logic [STREAMS-1:0] sent_at;
  logic [STREAMS-1:0] completed_at;
  logic [STREAMS-1:0] swept_at;
  logic [STREAMS-1:0] busy;
  logic               completion;
  logic [5:0]         completion_stream;
  logic               sweep_found;
  logic [5:0]         sweep_stream;
  logic               sweep;

  // lowest busy stream, with a found flag on top
  function automatic logic [6:0] lowest(input logic [63:0] bits);
    lowest = '0;
    for (int i = 63; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = {1'b1, 6'(i)};
      end
    end
  endfunction

  // request stream lookups
  assign stream_epoch = epoch[req_stream];
  assign fence_full = pending[req_stream] == 2'd3;

  // The ingress is held from the first cycle of the link reset until the last error completion.
  assign hold = link_reset || sweep_pending;
  assign fc_ready = !hold;
  assign completion = fc_valid && fc_ready;
  assign completion_stream = fc_data[37:32];

  // error sweep
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      busy[s] = |uncompleted[s];
    end
  end
  assign {sweep_found, sweep_stream} = lowest(busy);
  assign sweep = hold && sweep_found;
  assign fences_idle = !hold && !sweep_found;

  // per-stream events
  always_comb begin
    fence_at = '0;
    write_at = '0;
    sent_at = '0;
    completed_at = '0;
    swept_at = '0;
    fence_at[req_stream] = accept_fence;
    write_at[req_stream] = accept_write;
    sent_at[fence_sent_stream] = fence_sent;
    completed_at[completion_stream] = completion;
    swept_at[sweep_stream] = sweep;
  end

  // epochs survive a link reset, because the table they qualify is emptied with it
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        epoch[s] <= epoch[s] + 2'(fence_at[s]);
      end
    end
  end

  // fences not yet sent
  always_ff @(posedge clk) begin
    if (reset || link_reset) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        pending[s] <= pending[s] + 2'(fence_at[s]) - 2'(sent_at[s]);
      end
    end
  end

  // fences not yet completed
  always_ff @(posedge clk) begin
    if (reset) begin
      uncompleted <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        uncompleted[s] <= uncompleted[s] + 6'(fence_at[s]) - 6'(completed_at[s] | swept_at[s]);
      end
    end
  end

  // writes since the last fence, and writes lost to a link reset
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
      loss <= '0;
    end else if (link_reset) begin
      written <= '0;
      loss <= loss | written;
    end else begin
      written <= (written | write_at) & ~fence_at;
      loss <= loss & ~completed_at;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_pending <= 1'b0;
    end else begin
      sweep_pending <= link_reset || (sweep_pending && sweep_found);
    end
  end

  // completion outputs, zero between completions
  always_ff @(posedge clk) begin
    if (reset) begin
      fab_fence_done <= 1'b0;
      fab_fence_error <= 1'b0;
      fab_fence_stream <= '0;
      fab_fence_seq <= '0;
      fab_fence_lines <= '0;
    end else begin
      fab_fence_done <= completion || sweep;
      fab_fence_error <= sweep || (completion && loss[completion_stream]);
      fab_fence_stream <= ({6{completion}} & completion_stream) | ({6{sweep}} & sweep_stream);
      fab_fence_seq <= {16{completion}} & fc_data[31:16];
      fab_fence_lines <= {16{completion}} & fc_data[15:0];
    end
  end

endmodule
