// Bad input for the no_slvt check: one SLVT inverter among kit cells.
module rob (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_R u_first (.A(a), .Y(n));
  INVx1_ASAP7_75t_SL u_second (.A(n), .Y(y));
endmodule
