// We pass words between two unrelated clocks through flop storage that only the writer clocks.
// Each side keeps a binary pointer and a Gray copy in a flop, and only the Gray copy crosses, through
// a two-flop synchronizer, so the other side sees either the old or the new pointer. The reader sees
// the word at its pointer as soon as it is valid (show-ahead), and the writer's free count is built
// from the read pointer it last saw, so it can be low for a few cycles but never high.
module wcb_async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 4
) (
  input  logic                 wr_clk,
  input  logic                 wr_reset,
  input  logic                 wr_valid,
  input  logic [WIDTH-1:0]     wr_data,
  output logic [ADDR_BITS:0]   wr_space,

  input  logic                 rd_clk,
  input  logic                 rd_reset,
  input  logic                 rd_ready,
  output logic                 rd_valid,
  output logic [WIDTH-1:0]     rd_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0]   storage [DEPTH];

  logic [ADDR_BITS:0] wr_pointer;
  logic [ADDR_BITS:0] wr_pointer_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] rd_gray_seen;
  logic [ADDR_BITS:0] rd_pointer_seen;
  logic               push;

  logic [ADDR_BITS:0] rd_pointer;
  logic [ADDR_BITS:0] rd_pointer_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] wr_gray_seen;
  logic               pop;

  // Write side

  assign push = wr_valid & (wr_space != '0);
  assign wr_pointer_next = wr_pointer + {{ADDR_BITS{1'b0}}, push};
  assign rd_pointer_seen = from_gray(rd_gray_seen);

  // The free count is a flop so the writer can use it early in the cycle. It is built from the
  // next write pointer and the read pointer seen now, which can only be older than the one seen
  // in the next cycle.
  always_ff @(posedge wr_clk) begin
    if (wr_reset) begin
      wr_pointer <= '0;
      wr_gray <= '0;
      wr_space <= '0;
    end else begin
      wr_pointer <= wr_pointer_next;
      wr_gray <= to_gray(wr_pointer_next);
      wr_space <= (ADDR_BITS+1)'(DEPTH) - (wr_pointer_next - rd_pointer_seen);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (push) begin
      storage[wr_pointer[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  wcb_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_rd_gray_sync (
    .clk   (wr_clk),
    .reset (wr_reset),
    .d     (rd_gray),
    .q     (rd_gray_seen)
  );

  // Read side
  assign rd_valid = rd_gray != wr_gray_seen;
  assign rd_data = storage[rd_pointer[ADDR_BITS-1:0]];
  assign pop = rd_valid & rd_ready;
  assign rd_pointer_next = rd_pointer + {{ADDR_BITS{1'b0}}, pop};

  always_ff @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_pointer <= '0;
      rd_gray <= '0;
    end else begin
      rd_pointer <= rd_pointer_next;
      rd_gray <= to_gray(rd_pointer_next);
    end
  end

  wcb_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_wr_gray_sync (
    .clk   (rd_clk),
    .reset (rd_reset),
    .d     (wr_gray),
    .q     (wr_gray_seen)
  );

endmodule
