// Write-combining stash bridge: fabric side on clk_fab, link side on clk_link, three asynchronous FIFOs between
module wcb #(
  parameter int OPEN_LINES = 32
) (
  // fabric ingress
  input  logic          clk_fab,
  input  logic          rst_fab_n,
  input  logic          fab_valid,
  input  logic [511:0]  fab_data,
  input  logic [63:0]   fab_be,
  input  logic [39:0]   fab_addr,
  input  logic [5:0]    fab_stream,
  input  logic [5:0]    fab_core,
  input  logic          fab_fence,
  output logic          fab_ready,

  // fence completion
  output logic          fab_fence_done,
  output logic          fab_fence_error,
  output logic [5:0]    fab_fence_stream,
  output logic [15:0]   fab_fence_seq,
  output logic [15:0]   fab_fence_lines,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // link egress
  input  logic          clk_link,
  input  logic          rst_link_n,
  output logic          link_valid,
  output logic [63:0]   link_header,
  output logic [511:0]  link_data,
  input  logic          link_credit,

  // test
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Scan chains are stitched in the flow, so the RTL leaves scan_in unread
  assign scan_out = '0;

  // Clocks
  logic fab_clock;
  logic link_clock;

  wcb_clock_mux u_fab_clock_mux (
    .clk_func  (clk_fab),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (fab_clock)
  );

  wcb_clock_mux u_link_clock_mux (
    .clk_func  (clk_link),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (link_clock)
  );

  // Resets, each seen in both domains
  logic fab_reset;
  logic fab_link_reset;
  logic link_reset;
  logic link_fab_reset;

  wcb_reset_sync u_fab_reset_sync (
    .clk         (fab_clock),
    .reset_n_pin (rst_fab_n),
    .reset       (fab_reset)
  );

  wcb_reset_sync u_fab_link_reset_sync (
    .clk         (fab_clock),
    .reset_n_pin (rst_link_n),
    .reset       (fab_link_reset)
  );

  wcb_reset_sync u_link_reset_sync (
    .clk         (link_clock),
    .reset_n_pin (rst_link_n),
    .reset       (link_reset)
  );

  wcb_reset_sync u_link_fab_reset_sync (
    .clk         (link_clock),
    .reset_n_pin (rst_fab_n),
    .reset       (link_fab_reset)
  );

  logic fab_fifo_reset;
  logic link_fifo_reset;

  assign fab_fifo_reset = fab_reset | fab_link_reset;
  assign link_fifo_reset = link_reset | link_fab_reset;

  // Fabric side: ingress and registers
  logic                   enable;
  logic [7:0]             timeout_ticks;
  logic [64*7-1:0]        core_map;
  logic                   hold;
  logic                   req_valid;
  logic [33:0]            req_line;
  logic [5:0]             req_stream;
  logic [5:0]             req_core;
  logic                   req_fence;
  logic [63:0]            req_be;
  logic [511:0]           req_data;
  logic                   req_stall;
  logic [6:0]             open_entries;
  logic [6:0]             free_slots;
  logic                   idle;
  logic                   count_write;
  logic                   count_line;
  logic                   count_fence;
  logic                   count_evict;

  wcb_ingress u_ingress (
    .clk        (fab_clock),
    .reset      (fab_reset),
    .hold       (hold),
    .enable     (enable),
    .fab_valid  (fab_valid),
    .fab_data   (fab_data),
    .fab_be     (fab_be),
    .fab_addr   (fab_addr),
    .fab_stream (fab_stream),
    .fab_core   (fab_core),
    .fab_fence  (fab_fence),
    .fab_ready  (fab_ready),
    .core_map   (core_map),
    .req_valid  (req_valid),
    .req_line   (req_line),
    .req_stream (req_stream),
    .req_core   (req_core),
    .req_fence  (req_fence),
    .req_be     (req_be),
    .req_data   (req_data),
    .req_stall  (req_stall)
  );

  wcb_regs #(
    .OPEN_LINES (OPEN_LINES)
  ) u_regs (
    .clk             (fab_clock),
    .reset           (fab_reset),
    .test_enable     (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .enable          (enable),
    .timeout_ticks   (timeout_ticks),
    .core_map        (core_map),
    .open_entries    (open_entries),
    .free_slots      (free_slots),
    .link_reset_seen (fab_link_reset),
    .idle            (idle),
    .count_write     (count_write),
    .count_line      (count_line),
    .count_fence     (count_fence),
    .count_evict     (count_evict)
  );

  // Fabric side: open-line table, flush selector, fences and slots
  logic                   wr_valid;
  logic                   wr_alloc;
  logic [5:0]             wr_slot;
  logic [63:0]            wr_be;
  logic [511:0]           wr_data;
  logic [1:0]             stream_epoch;
  logic                   fence_full;
  logic                   accept_write;
  logic                   accept_fence;
  logic                   slot_ready;
  logic [5:0]             slot_next;
  logic                   slot_take;
  logic [OPEN_LINES-1:0]  entry_active;
  logic [OPEN_LINES-1:0]  entry_urgent;
  logic [OPEN_LINES-1:0]  alloc_entry;
  logic [OPEN_LINES-1:0]  close_pick;
  logic [5:0]             close_index;
  logic [33:0]            close_line;
  logic [5:0]             close_core;
  logic [5:0]             close_slot;
  logic [5:0]             close_stream;
  logic                   close_partial;
  logic                   close_fence;
  logic                   release_valid;
  logic [5:0]             release_index;
  logic                   marker_push;
  logic [5:0]             marker_stream;
  logic [OPEN_LINES-1:0]  marker_wait;
  logic                   marker_full;
  logic                   fence_sent;
  logic [5:0]             fence_sent_stream;
  logic                   fences_idle;

  // FIFO ends on the fabric side
  logic [4:0]             fq_space;
  logic                   fq_push;
  logic [54:0]            fq_record;
  logic                   sr_valid;
  logic [5:0]             sr_slot_fab;
  logic                   sr_ready;
  logic                   fc_valid;
  logic [37:0]            fc_data_fab;
  logic                   fc_ready;

  wcb_merge #(
    .OPEN_LINES (OPEN_LINES)
  ) u_merge (
    .clk           (fab_clock),
    .reset         (fab_reset),
    .link_reset    (fab_link_reset),
    .test_enable   (scan_en),
    .req_valid     (req_valid),
    .req_line      (req_line),
    .req_stream    (req_stream),
    .req_core      (req_core),
    .req_fence     (req_fence),
    .req_be        (req_be),
    .req_data      (req_data),
    .req_stall     (req_stall),
    .wr_valid      (wr_valid),
    .wr_alloc      (wr_alloc),
    .wr_slot       (wr_slot),
    .wr_be         (wr_be),
    .wr_data       (wr_data),
    .hold          (hold),
    .stream_epoch  (stream_epoch),
    .fence_full    (fence_full),
    .accept_write  (accept_write),
    .accept_fence  (accept_fence),
    .slot_ready    (slot_ready),
    .slot_next     (slot_next),
    .slot_take     (slot_take),
    .entry_active  (entry_active),
    .entry_urgent  (entry_urgent),
    .alloc_entry   (alloc_entry),
    .close_pick    (close_pick),
    .close_index   (close_index),
    .close_line    (close_line),
    .close_core    (close_core),
    .close_slot    (close_slot),
    .close_stream  (close_stream),
    .close_partial (close_partial),
    .close_fence   (close_fence),
    .release_valid (release_valid),
    .release_index (release_index),
    .marker_push   (marker_push),
    .marker_stream (marker_stream),
    .marker_wait   (marker_wait),
    .marker_full   (marker_full),
    .open_entries  (open_entries),
    .count_write   (count_write),
    .count_fence   (count_fence)
  );

  wcb_flush_select #(
    .OPEN_LINES (OPEN_LINES)
  ) u_flush_select (
    .clk               (fab_clock),
    .reset             (fab_reset),
    .link_reset        (fab_link_reset),
    .test_enable       (scan_en),
    .timeout_ticks     (timeout_ticks),
    .entry_active      (entry_active),
    .entry_urgent      (entry_urgent),
    .alloc_entry       (alloc_entry),
    .close_pick        (close_pick),
    .close_index       (close_index),
    .close_line        (close_line),
    .close_core        (close_core),
    .close_slot        (close_slot),
    .close_stream      (close_stream),
    .close_partial     (close_partial),
    .close_fence       (close_fence),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .marker_push       (marker_push),
    .marker_stream     (marker_stream),
    .marker_wait       (marker_wait),
    .marker_full       (marker_full),
    .fq_space          (fq_space),
    .fq_push           (fq_push),
    .fq_record         (fq_record),
    .fence_sent        (fence_sent),
    .fence_sent_stream (fence_sent_stream),
    .open_entries      (open_entries),
    .free_slots        (free_slots),
    .fences_idle       (fences_idle),
    .idle              (idle),
    .count_line        (count_line),
    .count_evict       (count_evict)
  );

  wcb_fence u_fence (
    .clk               (fab_clock),
    .reset             (fab_reset),
    .link_reset        (fab_link_reset),
    .req_stream        (req_stream),
    .accept_write      (accept_write),
    .accept_fence      (accept_fence),
    .stream_epoch      (stream_epoch),
    .fence_full        (fence_full),
    .hold              (hold),
    .fence_sent        (fence_sent),
    .fence_sent_stream (fence_sent_stream),
    .fc_valid          (fc_valid),
    .fc_data           (fc_data_fab),
    .fc_ready          (fc_ready),
    .fab_fence_done    (fab_fence_done),
    .fab_fence_error   (fab_fence_error),
    .fab_fence_stream  (fab_fence_stream),
    .fab_fence_seq     (fab_fence_seq),
    .fab_fence_lines   (fab_fence_lines),
    .fences_idle       (fences_idle)
  );

  wcb_slots u_slots (
    .clk        (fab_clock),
    .reset      (fab_reset),
    .link_reset (fab_link_reset),
    .slot_take  (slot_take),
    .slot_ready (slot_ready),
    .slot_next  (slot_next),
    .sr_valid   (sr_valid),
    .sr_slot    (sr_slot_fab),
    .sr_ready   (sr_ready),
    .free_slots (free_slots)
  );

  // Fabric side: combining-buffer write port
  logic                   buf_wen;
  logic [5:0]             buf_waddr;
  logic [9*64-1:0]        buf_wdata;
  logic [9*64-1:0]        buf_wmask;

  wcb_buffer_write u_buffer_write (
    .clk         (fab_clock),
    .reset       (fab_reset),
    .test_enable (scan_en),
    .wr_valid    (wr_valid),
    .wr_alloc    (wr_alloc),
    .wr_slot     (wr_slot),
    .wr_be       (wr_be),
    .wr_data     (wr_data),
    .buf_wen     (buf_wen),
    .buf_waddr   (buf_waddr),
    .buf_wdata   (buf_wdata),
    .buf_wmask   (buf_wmask)
  );

  // Clock-domain crossings
  logic                   fq_valid;
  logic [54:0]            fq_record_link;
  logic                   fq_ready;
  logic                   sr_push;
  logic [5:0]             sr_slot_link;
  logic [5:0]             sr_space;
  logic                   fc_push;
  logic [37:0]            fc_data_link;
  logic [3:0]             fc_space;

  wcb_async_fifo #(
    .WIDTH     (55),
    .ADDR_BITS (4)
  ) u_flush_queue (
    .wr_clk   (fab_clock),
    .wr_reset (fab_fifo_reset),
    .wr_valid (fq_push),
    .wr_data  (fq_record),
    .wr_space (fq_space),
    .rd_clk   (link_clock),
    .rd_reset (link_fifo_reset),
    .rd_ready (fq_ready),
    .rd_valid (fq_valid),
    .rd_data  (fq_record_link)
  );

  wcb_async_fifo #(
    .WIDTH     (6),
    .ADDR_BITS (5)
  ) u_slot_return (
    .wr_clk   (link_clock),
    .wr_reset (link_fifo_reset),
    .wr_valid (sr_push),
    .wr_data  (sr_slot_link),
    .wr_space (sr_space),
    .rd_clk   (fab_clock),
    .rd_reset (fab_fifo_reset),
    .rd_ready (sr_ready),
    .rd_valid (sr_valid),
    .rd_data  (sr_slot_fab)
  );

  wcb_async_fifo #(
    .WIDTH     (38),
    .ADDR_BITS (3)
  ) u_fence_completion (
    .wr_clk   (link_clock),
    .wr_reset (link_fifo_reset),
    .wr_valid (fc_push),
    .wr_data  (fc_data_link),
    .wr_space (fc_space),
    .rd_clk   (fab_clock),
    .rd_reset (fab_fifo_reset),
    .rd_ready (fc_ready),
    .rd_valid (fc_valid),
    .rd_data  (fc_data_fab)
  );

  // Link side: flush grant, order table, buffer read, flit
  logic                   sweeping;
  logic                   grant_valid;
  logic                   grant_marker;
  logic                   grant_partial;
  logic                   grant_fence;
  logic [5:0]             grant_slot;
  logic [33:0]            grant_line;
  logic [5:0]             grant_core;
  logic [5:0]             grant_stream;
  logic [15:0]            stamp_seq;
  logic                   buf_ren;
  logic [5:0]             buf_raddr;
  logic [9*64-1:0]        buf_rdata;
  logic [511:0]           capture_data;
  logic [63:0]            capture_mask;
  logic                   ot_ren;
  logic [5:0]             ot_raddr;
  logic [63:0]            ot_rdata;
  logic                   ot_wen;
  logic [5:0]             ot_waddr;
  logic [63:0]            ot_wdata;
  logic [63:0]            ot_wmask;

  wcb_egress_sched u_egress_sched (
    .clk           (link_clock),
    .reset         (link_reset),
    .test_enable   (scan_en),
    .sweeping      (sweeping),
    .fq_valid      (fq_valid),
    .fq_record     (fq_record_link),
    .fq_ready      (fq_ready),
    .sr_space      (sr_space),
    .fc_space      (fc_space),
    .link_credit   (link_credit),
    .grant_valid   (grant_valid),
    .grant_marker  (grant_marker),
    .grant_partial (grant_partial),
    .grant_fence   (grant_fence),
    .grant_slot    (grant_slot),
    .grant_line    (grant_line),
    .grant_core    (grant_core),
    .grant_stream  (grant_stream)
  );

  wcb_order u_order (
    .clk          (link_clock),
    .reset        (link_reset),
    .test_enable  (scan_en),
    .grant_valid  (grant_valid),
    .grant_marker (grant_marker),
    .grant_fence  (grant_fence),
    .grant_stream (grant_stream),
    .ot_ren       (ot_ren),
    .ot_raddr     (ot_raddr),
    .ot_rdata     (ot_rdata),
    .ot_wen       (ot_wen),
    .ot_waddr     (ot_waddr),
    .ot_wdata     (ot_wdata),
    .ot_wmask     (ot_wmask),
    .fc_push      (fc_push),
    .fc_data      (fc_data_link),
    .stamp_seq    (stamp_seq),
    .sweeping     (sweeping)
  );

  wcb_buffer_read u_buffer_read (
    .clk          (link_clock),
    .reset        (link_reset),
    .test_enable  (scan_en),
    .grant_valid  (grant_valid),
    .grant_marker (grant_marker),
    .grant_slot   (grant_slot),
    .buf_ren      (buf_ren),
    .buf_raddr    (buf_raddr),
    .buf_rdata    (buf_rdata),
    .capture_data (capture_data),
    .capture_mask (capture_mask),
    .sr_push      (sr_push),
    .sr_slot      (sr_slot_link)
  );

  wcb_egress u_egress (
    .clk           (link_clock),
    .reset         (link_reset),
    .test_enable   (scan_en),
    .grant_valid   (grant_valid),
    .grant_marker  (grant_marker),
    .grant_partial (grant_partial),
    .grant_line    (grant_line),
    .grant_core    (grant_core),
    .grant_stream  (grant_stream),
    .stamp_seq     (stamp_seq),
    .capture_data  (capture_data),
    .capture_mask  (capture_mask),
    .link_valid    (link_valid),
    .link_header   (link_header),
    .link_data     (link_data)
  );

  // Combining buffer: data lanes 0 to 7, byte-valid mask
  wcb_sram_64x64 u_buffer_data_0 (
    .wclk    (fab_clock),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata[63:0]),
    .wmask   (buf_wmask[63:0]),
    .rclk    (link_clock),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata[63:0]),
    .scan_en (scan_en)
  );

  wcb_sram_64x64 u_buffer_data_1 (
    .wclk    (fab_clock),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata[127:64]),
    .wmask   (buf_wmask[127:64]),
    .rclk    (link_clock),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata[127:64]),
    .scan_en (scan_en)
  );

  wcb_sram_64x64 u_buffer_data_2 (
    .wclk    (fab_clock),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata[191:128]),
    .wmask   (buf_wmask[191:128]),
    .rclk    (link_clock),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata[191:128]),
    .scan_en (scan_en)
  );

  wcb_sram_64x64 u_buffer_data_3 (
    .wclk    (fab_clock),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata[255:192]),
    .wmask   (buf_wmask[255:192]),
    .rclk    (link_clock),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata[255:192]),
    .scan_en (scan_en)
  );

  wcb_sram_64x64 u_buffer_data_4 (
    .wclk    (fab_clock),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata[319:256]),
    .wmask   (buf_wmask[319:256]),
    .rclk    (link_clock),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata[319:256]),
    .scan_en (scan_en)
  );

  wcb_sram_64x64 u_buffer_data_5 (
    .wclk    (fab_clock),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata[383:320]),
    .wmask   (buf_wmask[383:320]),
    .rclk    (link_clock),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata[383:320]),
    .scan_en (scan_en)
  );

  wcb_sram_64x64 u_buffer_data_6 (
    .wclk    (fab_clock),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata[447:384]),
    .wmask   (buf_wmask[447:384]),
    .rclk    (link_clock),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata[447:384]),
    .scan_en (scan_en)
  );

  wcb_sram_64x64 u_buffer_data_7 (
    .wclk    (fab_clock),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata[511:448]),
    .wmask   (buf_wmask[511:448]),
    .rclk    (link_clock),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata[511:448]),
    .scan_en (scan_en)
  );

  wcb_sram_64x64 u_buffer_mask (
    .wclk    (fab_clock),
    .wen     (buf_wen),
    .waddr   (buf_waddr),
    .wdata   (buf_wdata[575:512]),
    .wmask   (buf_wmask[575:512]),
    .rclk    (link_clock),
    .ren     (buf_ren),
    .raddr   (buf_raddr),
    .rdata   (buf_rdata[575:512]),
    .scan_en (scan_en)
  );

  // Order table, both ports on the link clock
  wcb_sram_64x64 u_order_table (
    .wclk    (link_clock),
    .wen     (ot_wen),
    .waddr   (ot_waddr),
    .wdata   (ot_wdata),
    .wmask   (ot_wmask),
    .rclk    (link_clock),
    .ren     (ot_ren),
    .raddr   (ot_raddr),
    .rdata   (ot_rdata),
    .scan_en (scan_en)
  );

endmodule
