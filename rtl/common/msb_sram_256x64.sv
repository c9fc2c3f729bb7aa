// ----------------------------------------------------------------------------
// msb_sram_256x64.sv : 256x64 single-port SRAM wrapper
// ----------------------------------------------------------------------------
module msb_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  // Keep the macro idle in scan shift, where its inputs toggle at random
  logic macro_enable;

  assign macro_enable = ce_in & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
