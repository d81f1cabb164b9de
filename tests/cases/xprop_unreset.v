module wcb (clk_fab,
    clk_link,
    rst_fab_n,
    rst_link_n,
    ahb_hready,
    fab_ready,
    fab_fence_done,
    ahb_hreadyout,
    ahb_hresp,
    link_valid,
    scan_out);
 input clk_fab;
 input clk_link;
 input rst_fab_n;
 input rst_link_n;
 input ahb_hready;
 output fab_ready;
 output fab_fence_done;
 output ahb_hreadyout;
 output ahb_hresp;
 output link_valid;
 output [15:0] scan_out;

 wire ready_n;
 wire done_n;
 wire hready_n;
 wire valid_n;
 wire tie_low;

 DFFHQNx1_ASAP7_75t_L ready_q (.CLK(clk_fab),
    .D(ready_n),
    .QN(ready_n));
 INVx1_ASAP7_75t_L ready_buffer (.A(ready_n),
    .Y(fab_ready));
 DFFHQNx1_ASAP7_75t_L done_q (.CLK(clk_fab),
    .D(rst_fab_n),
    .QN(done_n));
 INVx1_ASAP7_75t_L done_buffer (.A(done_n),
    .Y(fab_fence_done));
 DFFHQNx1_ASAP7_75t_L hready_q (.CLK(clk_fab),
    .D(rst_fab_n),
    .QN(hready_n));
 INVx1_ASAP7_75t_L hready_buffer (.A(hready_n),
    .Y(ahb_hreadyout));
 DFFHQNx1_ASAP7_75t_L valid_q (.CLK(clk_link),
    .D(rst_link_n),
    .QN(valid_n));
 INVx1_ASAP7_75t_L valid_buffer (.A(valid_n),
    .Y(link_valid));
 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 assign ahb_hresp = tie_low;
 assign scan_out[0] = tie_low;
 assign scan_out[1] = tie_low;
 assign scan_out[2] = tie_low;
 assign scan_out[3] = tie_low;
 assign scan_out[4] = tie_low;
 assign scan_out[5] = tie_low;
 assign scan_out[6] = tie_low;
 assign scan_out[7] = tie_low;
 assign scan_out[8] = tie_low;
 assign scan_out[9] = tie_low;
 assign scan_out[10] = tie_low;
 assign scan_out[11] = tie_low;
 assign scan_out[12] = tie_low;
 assign scan_out[13] = tie_low;
 assign scan_out[14] = tie_low;
 assign scan_out[15] = tie_low;
endmodule
