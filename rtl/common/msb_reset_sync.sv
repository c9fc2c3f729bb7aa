// ----------------------------------------------------------------------------
// msb_reset_sync.sv : reset synchronizer, asynchronous assert, clocked release
// ----------------------------------------------------------------------------
module msb_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_sync_n
);

  // Scan shift does not override this reset. The tester holds the pin
  // high in shift and capture, and the flops are not on a chain.
  msb_sync #(
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_pin_n),
    .d     (1'b1),
    .q     (rst_sync_n)
  );

endmodule
