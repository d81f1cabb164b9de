module toggle (clk,
    reset,
    q);
 input clk;
 input reset;
 output q;

 wire next_n;

 AND2x2_ASAP7_75t_L _1_ (.A(reset),
    .B(q),
    .Y(next_n));
 SDFHx1_ASAP7_75t_L \q$_DFF_P_  (.CLK(clk),
    .D(next_n),
    .SE(1'b0),
    .SI(1'b0),
    .QN(q));
endmodule
