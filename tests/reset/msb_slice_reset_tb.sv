// ============================================================================
// msb_slice_reset_tb.sv : four-state reset check of the slice
// ============================================================================

`timescale 1ns/1ps

module msb_slice_reset_tb;

  // ==========================================================================
  // Clock and run options
  // ==========================================================================

  localparam real CLK_PERIOD       = 0.952;
  localparam int  RESET_CLK_CYCLES = 8;
  localparam int  TAIL_CLK_CYCLES  = 200;

  // The reset is synchronous, so the state is defined only after a few edges
  localparam int  SETTLE_CLK_EDGES = 4;
  localparam int  MINIMUM_CHECKS   = 100;
  localparam int  REPORT_LIMIT     = 10;

  string scenario = "reset";

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Design under test, inputs idle
  // ==========================================================================

  logic [3:0]   wr_credit;
  logic         rd_data_valid;
  logic [127:0] rd_data;
  logic [3:0]   ack_valid;
  logic [15:0]  ack_slot;
  logic [5:0]   scan_out;

  msb_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr0_valid     (1'b0),
    .wr0_bank      (2'd0),
    .wr0_row       (8'd0),
    .wr0_slot      (4'd0),
    .wr0_data      (128'd0),
    .wr0_credit    (wr_credit[0]),
    .wr1_valid     (1'b0),
    .wr1_bank      (2'd0),
    .wr1_row       (8'd0),
    .wr1_slot      (4'd0),
    .wr1_data      (128'd0),
    .wr1_credit    (wr_credit[1]),
    .wr2_valid     (1'b0),
    .wr2_bank      (2'd0),
    .wr2_row       (8'd0),
    .wr2_slot      (4'd0),
    .wr2_data      (128'd0),
    .wr2_credit    (wr_credit[2]),
    .wr3_valid     (1'b0),
    .wr3_bank      (2'd0),
    .wr3_row       (8'd0),
    .wr3_slot      (4'd0),
    .wr3_data      (128'd0),
    .wr3_credit    (wr_credit[3]),
    .rd_valid      (1'b0),
    .rd_bank       (2'd0),
    .rd_row        (8'd0),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .ack_valid     (ack_valid),
    .ack_slot      (ack_slot),
    .scan_en       (1'b0),
    .scan_in       (6'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int failures;
  int clk_edges;
  int checks_after;
  bit released;

  function automatic void fail(string text);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("RESET FAIL %t %s", $realtime, text);
  endfunction

  function automatic string phase();
    return released ? "after reset" : "in reset";
  endfunction

  always @(negedge clk) begin
    clk_edges++;
    if (clk_edges > SETTLE_CLK_EDGES) begin
      if ($isunknown(wr_credit))
        fail($sformatf("wrN_credit = %b %s", wr_credit, phase()));
      if ($isunknown(rd_data_valid))
        fail($sformatf("rd_data_valid = %b %s", rd_data_valid, phase()));
      if ($isunknown(ack_valid))
        fail($sformatf("ack_valid = %b %s", ack_valid, phase()));
      if (released)
        checks_after++;
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  function automatic void list_unknown(string name, logic [127:0] value, int width);
    int unknown = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      if ($isunknown(value[bit_index]))
        unknown++;
    $display("data output %s: %0d of %0d bits unknown at the end", name, unknown, width);
  endfunction

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("scenario=%s", scenario));
    if (scenario != "reset")
      $fatal(1, "RESET FAIL unknown scenario %s", scenario);

    // The top drives rst_n from its synchronizer, so it moves after an edge
    rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 2.0) rst_n = 1'b1;
    released = 1'b1;
    $display("rst_n released at %t", $realtime);
    repeat (TAIL_CLK_CYCLES) @(posedge clk);

    list_unknown("rd_data", rd_data, 128);
    list_unknown("ack_slot", 128'(ack_slot), 16);
    list_unknown("scan_out", 128'(scan_out), 6);
    $display("checks after release: %0d clk", checks_after);

    if (checks_after < MINIMUM_CHECKS)
      fail("too few checks after release");
    if (failures != 0)
      $fatal(1, "RESET FAIL scenario %s: %0d failures", scenario, failures);
    $display("RESET PASS scenario %s", scenario);
    $finish;
  end

endmodule
