// ----------------------------------------------------------------------------
// unswappable_flop.v : netlist with a DFFHQx4 and mostly SLVT cells
// ----------------------------------------------------------------------------
module msb_slice (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;

  INVx1_ASAP7_75t_SL u_inv0 (.A(d), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv1 (.A(n1), .Y(n2));
  DFFHQx4_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .Q(q));
endmodule
