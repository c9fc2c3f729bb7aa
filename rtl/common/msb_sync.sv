// ----------------------------------------------------------------------------
// msb_sync.sv : two-flop synchronizer for one bit
// ----------------------------------------------------------------------------
module msb_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;

  // The clear is asynchronous so that the first stage's D pin sees the
  // foreign signal alone. These two flops are left out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= RESET_VALUE;
      sync_stage2 <= RESET_VALUE;
    end else begin
      sync_stage1 <= d;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

endmodule
