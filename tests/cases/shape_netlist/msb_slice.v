// ----------------------------------------------------------------------------
// msb_slice.v : netlist that still names the withdrawn shape
// ----------------------------------------------------------------------------
module msb_slice (clk, addr, data_in, data_out);
  input clk;
  input [7:0] addr;
  input [127:0] data_in;
  output [127:0] data_out;

  fakeram_256x128 u_bank0 (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(addr),
    .wd_in(data_in),
    .rd_out(data_out)
  );
endmodule
