// ----------------------------------------------------------------------------
// fakeram7_128x64.sv : behavioral model of the 128x64 SRAM macro
// ----------------------------------------------------------------------------
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [0:127];

  // An unknown enable, write enable or address may hit any row. The whole
  // array and the output then become unknown.
  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || (^we_in) === 1'bx || (^addr_in) === 1'bx) begin
        for (int row = 0; row < 128; row++) begin
          memory[row] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
