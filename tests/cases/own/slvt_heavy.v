// ============================================================================
// slvt_heavy.v : a top and a slice whose cells are mostly SLVT
// ============================================================================

module msb_slice (a, y);
  input a;
  output y;
  wire n1;
  wire n2;
  BUFx2_ASAP7_75t_SL u_buffer0 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buffer1 (.A(n1), .Y(n2));
  INVx1_ASAP7_75t_L u_inverter (.A(n2), .Y(y));
endmodule

module tungsten_msb (a, y);
  input a;
  output y;
  wire n1;
  BUFx2_ASAP7_75t_SL u_buffer (.A(a), .Y(n1));
  msb_slice u_slice0 (.a(n1), .y(y));
endmodule
