// ----------------------------------------------------------------------------
// no_liberty.v : two-flop chain with a cell missing from the kit
// ----------------------------------------------------------------------------
module no_liberty (clk, rst_n, scan_en, data_in, data_out, scan_in, scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire state0;
 wire state1;
 wire next0;
 wire next1;

 SDFHx1_ASAP7_75t_L \stage0_q  (.CLK(clk), .D(next0), .SE(scan_en), .SI(scan_in[0]), .QN(state0));
 SDFHx1_ASAP7_75t_L \stage1_q  (.CLK(clk), .D(next1), .SE(scan_en), .SI(state0), .QN(state1));
 NAND2x1_ASAP7_75t_L g0 (.A(data_in), .B(rst_n), .Y(next0));
 NAND9x1_ASAP7_75t_L g1 (.A(state0), .B(rst_n), .Y(next1));
 BUFx2_ASAP7_75t_L g2 (.A(state1), .Y(data_out));
 BUFx2_ASAP7_75t_L g3 (.A(state1), .Y(scan_out[0]));
endmodule
