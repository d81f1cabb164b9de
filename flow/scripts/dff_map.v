// Flop mapping onto the kit's QN-only flops
// The inverter goes on D rather than after QN, where synthesis can fold it into the logic that
// drives the flop. Mapping through the Liberty puts one after every flop.
module $_DFF_P_ (input D, input C, output Q);
  wire inverted;
  \$_NOT_ inverter (.A(D), .Y(inverted));
  DFFHQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(inverted), .QN(Q));
endmodule

module $_DFF_N_ (input D, input C, output Q);
  wire inverted;
  \$_NOT_ inverter (.A(D), .Y(inverted));
  DFFLQNx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(inverted), .QN(Q));
endmodule
