// Netlist with three SLVT cells in four, over the SLVT limit
module slvt_heavy (input a, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_SL first (.A(a), .Y(n1));
  INVx1_ASAP7_75t_SL second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L fourth (.A(n3), .Y(y));
endmodule
