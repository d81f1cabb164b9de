// Flop mapping onto the kit's QN-only flops
// Each flop stores its register's value, as the RTL does, and an inverter after QN gives the
// register's output; ABC folds that inverter into the logic that the register drives. (With the
// inverter on D instead, every flop held the inverse of its register, which the comparison with
// the RTL could not match.)
module $_DFF_P_ (input D, input C, output Q);
  wire inverted;
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(inverted));
  \$_NOT_ inverter (.A(inverted), .Y(Q));
endmodule

module $_DFF_N_ (input D, input C, output Q);
  wire inverted;
  DFFLQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .QN(inverted));
  \$_NOT_ inverter (.A(inverted), .Y(Q));
endmodule
