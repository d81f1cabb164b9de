// We serve the control registers as an AHB-Lite slave with one wait state on every NONSEQ or SEQ
// transfer, which lets the decode and the register file work from flops alone. The data phase lives
// in the hreadyout and hresp flops themselves: a ready cycle takes the next address phase, and the
// wait cycle ends in OKAY or in the first ERROR cycle. A data phase caught by the reset is held and
// completes afterwards as an empty OKAY (read data zero, no write).
module wcb_regs #(
  parameter int OPEN_LINES = 48
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            test_enable,

  input  logic            ahb_hsel,
  input  logic [11:0]     ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]      ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]     ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,
  output logic [31:0]     ahb_hrdata,

  output logic            enable,
  output logic [7:0]      timeout_ticks,
  output logic [64*7-1:0] core_map,

  input  logic [6:0]      open_entries,
  input  logic [6:0]      free_slots,
  input  logic            link_reset_seen,
  input  logic            idle,
  input  logic            count_write,
  input  logic            count_line,
  input  logic            count_fence,
  input  logic            count_evict
);

  // Address phase
  logic        address_phase;
  logic        access_live;
  logic [11:0] access_addr;
  logic        access_write;
  logic [2:0]  access_size;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_live <= 1'b0;
    end else if (address_phase) begin
      access_live <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      access_addr <= ahb_haddr;
      access_write <= ahb_hwrite;
      access_size <= ahb_hsize;
    end
  end

  // Decode
  logic in_block;
  logic in_map;
  logic bad;
  logic [2:0] block_index;
  logic [1:0] counter_index;
  logic [5:0] map_index;

  assign in_block = access_addr[11:5] == 7'h00;
  assign in_map = access_addr[11:8] == 4'h1;
  assign bad = access_size != 3'b010 || access_addr[1:0] != 2'b00 || !(in_block || in_map);
  assign block_index = access_addr[4:2];
  assign counter_index = access_addr[3:2];
  assign map_index = access_addr[7:2];

  // Data phase
  logic complete;
  logic do_write;
  logic do_read;

  assign complete = !ahb_hreadyout & !ahb_hresp & !reset;
  assign do_write = complete & access_live & !bad & access_write;
  assign do_read = complete & access_live & !bad & !access_write;

  // In reset an IDLE still gets a zero-wait OKAY, and a data phase, open or newly taken, is held with
  // hreadyout low. It completes after the reset as an empty OKAY, because access_live is cleared. An
  // ERROR response that has begun still gets its second cycle, in the first reset cycle, and hresp is
  // cleared from the second on. That also gives hresp a known value after power-up, which the pair
  // would otherwise only reach two cycles after the reset.
  logic reset_held;

  always_ff @(posedge clk) begin
    reset_held <= reset;
  end

  always_ff @(posedge clk) begin
    if (address_phase) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (reset & reset_held) begin
      ahb_hreadyout <= ahb_hreadyout | ahb_hresp;
      ahb_hresp <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hresp <= 1'b0;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (!reset) begin
      ahb_hreadyout <= !(access_live & bad);
      ahb_hresp <= access_live & bad;
    end
  end

  // Control registers
  logic [7:0] timeout_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
      timeout_value <= 8'h10;
    end else if (do_write & in_block) begin
      if (block_index == 3'd0) begin
        enable <= ahb_hwdata[0];
      end
      if (block_index == 3'd1) begin
        timeout_value <= ahb_hwdata[7:0];
      end
    end
  end

  assign timeout_ticks = timeout_value;

  // Stream-to-core map
  for (genvar n = 0; n < 64; n++) begin : g_map
    logic       entry_clk;
    logic       entry_write;
    logic [6:0] map_entry;

    assign entry_write = do_write & in_map & (map_index == 6'(n));

    wcb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write | reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        map_entry <= '0;
      end else begin
        map_entry <= ahb_hwdata[6:0];
      end
    end

    assign core_map[7*n +: 7] = map_entry;
  end

  // Event counters
  // A write clears the counter, but an event in the same cycle still counts, so none is lost.
  logic [3:0]      count_event;
  logic [4*32-1:0] count_values;

  assign count_event = {count_evict, count_fence, count_line, count_write};

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        counter_clk;
    logic        clear;
    logic [31:0] counter;

    assign clear = do_write & in_block & (block_index == 3'(4 + i));

    wcb_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (count_event[i] | clear | reset),
      .test_enable (test_enable),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        counter <= '0;
      end else if (clear) begin
        counter <= {31'b0, count_event[i]};
      end else begin
        counter <= counter + 32'd1;
      end
    end

    assign count_values[32*i +: 32] = counter;
  end

  // Read data
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (in_map) begin
      read_word = {25'b0, core_map[7*map_index +: 7]};
    end else begin
      case (block_index)
        3'd0: read_word = {31'b0, enable};
        3'd1: read_word = {24'b0, timeout_value};
        3'd2: read_word = {14'b0, idle, link_reset_seen, 1'b0, free_slots, 1'b0, open_entries};
        3'd3: read_word = {16'h5743, 8'h00, 8'(OPEN_LINES)};
        default: read_word = count_values[32*counter_index +: 32];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ahb_hrdata <= '0;
    end else if (complete) begin
      ahb_hrdata <= do_read ? read_word : 32'b0;
    end
  end

endmodule
