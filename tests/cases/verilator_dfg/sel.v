// Two 4:1 selectors on a free-running flop ring, in ASAP7 cells
module sel (clk, s, q, r);
 input clk;
 input [1:0] s;
 output [3:0] q;
 output [1:0] r;

 wire s0_n, s1_n, y0, y1;
 wire [3:0] a, b;

 // Ring of four inverting stages: q rotates by one place and inverts every cycle
 DFFHQNx1_ASAP7_75t_R \q[0]$_DFF_P_ (.CLK(clk), .D(q[3]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R \q[1]$_DFF_P_ (.CLK(clk), .D(q[0]), .QN(q[1]));
 DFFHQNx1_ASAP7_75t_R \q[2]$_DFF_P_ (.CLK(clk), .D(q[1]), .QN(q[2]));
 DFFHQNx1_ASAP7_75t_R \q[3]$_DFF_P_ (.CLK(clk), .D(q[2]), .QN(q[3]));

 // y0 = q[s], y1 = q[s + 1]: each select term is a gate of q and s
 INVx1_ASAP7_75t_R _s0n_ (.A(s[0]), .Y(s0_n));
 INVx1_ASAP7_75t_R _s1n_ (.A(s[1]), .Y(s1_n));
 AND3x1_ASAP7_75t_R _a0_ (.A(q[0]), .B(s1_n), .C(s0_n), .Y(a[0]));
 AND3x1_ASAP7_75t_R _a1_ (.A(q[1]), .B(s1_n), .C(s[0]), .Y(a[1]));
 AND3x1_ASAP7_75t_R _a2_ (.A(q[2]), .B(s[1]), .C(s0_n), .Y(a[2]));
 AND3x1_ASAP7_75t_R _a3_ (.A(q[3]), .B(s[1]), .C(s[0]), .Y(a[3]));
 AND3x1_ASAP7_75t_R _b0_ (.A(q[1]), .B(s1_n), .C(s0_n), .Y(b[0]));
 AND3x1_ASAP7_75t_R _b1_ (.A(q[2]), .B(s1_n), .C(s[0]), .Y(b[1]));
 AND3x1_ASAP7_75t_R _b2_ (.A(q[3]), .B(s[1]), .C(s0_n), .Y(b[2]));
 AND3x1_ASAP7_75t_R _b3_ (.A(q[0]), .B(s[1]), .C(s[0]), .Y(b[3]));
 OR4x1_ASAP7_75t_R _y0_ (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(y0));
 OR4x1_ASAP7_75t_R _y1_ (.A(b[0]), .B(b[1]), .C(b[2]), .D(b[3]), .Y(y1));

 // Registered results, inverted by the flops
 DFFHQNx1_ASAP7_75t_R \r[0]$_DFF_P_ (.CLK(clk), .D(y0), .QN(r[0]));
 DFFHQNx1_ASAP7_75t_R \r[1]$_DFF_P_ (.CLK(clk), .D(y1), .QN(r[1]));
endmodule

// Cell models, written from the kit's cell functions
module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule
module AND3x1_ASAP7_75t_R (output Y, input A, B, C);
  assign Y = A & B & C;
endmodule
module OR4x1_ASAP7_75t_R (output Y, input A, B, C, D);
  assign Y = A | B | C | D;
endmodule
module DFFHQNx1_ASAP7_75t_R (output QN, input D, CLK);
  logic state;
  always_ff @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule
