// ============================================================================
// pattern_check_tb.sv : scan load, capture and unload of stored patterns
// ============================================================================

`timescale 1ns/1ps

module pattern_check_tb;

  import pattern_check_setup::*;

  localparam real HALF_PERIOD  = 5.0;
  localparam int  REPORT_LIMIT = 20;

  logic               shift_clock;
  logic               scan_enable;
  logic [CHAINS-1:0]  chain_in;
  logic [CHAINS-1:0]  chain_out;
  logic [INPUTS-1:0]  primary_in;
  logic [OUTPUTS-1:0] primary_out;

  logic [CHAINS-1:0]  shift_in  [ROWS];
  logic [CHAINS-1:0]  shift_out [ROWS];
  logic [INPUTS-1:0]  inputs    [PATTERNS];
  logic [OUTPUTS-1:0] outputs   [PATTERNS];

  int compared [3];
  int wrong    [3];
  int unknown  [3];
  int reports;

  pattern_check_dut dut (
    .shift_clock (shift_clock),
    .scan_enable (scan_enable),
    .chain_in    (chain_in),
    .chain_out   (chain_out),
    .primary_in  (primary_in),
    .primary_out (primary_out)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================
  // Group 0 is the flush, 1 the unloads and 2 the primary outputs. An X in
  // the expected value is not compared.
  task automatic compare(int group, logic seen, logic expected, string where);
    if ($isunknown(expected)) begin
      unknown[group]++;
    end else begin
      compared[group]++;
      if (seen !== expected) begin
        wrong[group]++;
        if (reports++ < REPORT_LIMIT)
          $display("PATTERN FAIL %s: %b, expected %b", where, seen, expected);
      end
    end
  endtask

  // One shift cycle from a low clock: compare, drive, then the rising edge
  task automatic shift_row(int row, int group, int pattern);
    for (int chain = 0; chain < CHAINS; chain++)
      compare(group, chain_out[chain], shift_out[row][chain],
              $sformatf("row %0d pattern %0d chain %0d", row, pattern, chain));
    chain_in = shift_in[row];
    #(HALF_PERIOD) shift_clock = 1'b1;
    #(HALF_PERIOD) shift_clock = 1'b0;
  endtask

  // scan_en is low for a whole cycle around the capture edge
  task automatic capture(int pattern);
    scan_enable = 1'b0;
    #(HALF_PERIOD);
    for (int index = 0; index < OUTPUTS; index++)
      compare(2, primary_out[index], outputs[pattern][index],
              $sformatf("pattern %0d output %0d", pattern, index));
    shift_clock = 1'b1;
    #(HALF_PERIOD) shift_clock = 1'b0;
    #(HALF_PERIOD) scan_enable = 1'b1;
    #(HALF_PERIOD);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    $readmemb({FOLDER, "/shift_in.mem"}, shift_in);
    $readmemb({FOLDER, "/shift_out.mem"}, shift_out);
    $readmemb({FOLDER, "/inputs.mem"}, inputs);
    $readmemb({FOLDER, "/outputs.mem"}, outputs);

    shift_clock = 1'b0;
    scan_enable = 1'b1;
    chain_in    = '0;
    primary_in  = inputs[0];
    #(HALF_PERIOD);

    for (int row = 0; row < FLUSH; row++)
      shift_row(row, 0, -1);
    for (int block = 0; block <= PATTERNS; block++) begin
      if (block < PATTERNS)
        primary_in = inputs[block];
      for (int cycle = 0; cycle < LONGEST; cycle++)
        shift_row(FLUSH + block * LONGEST + cycle, 1, block - 1);
      if (block < PATTERNS)
        capture(block);
    end

    $display("flush bits: %0d compared, %0d wrong, %0d unknown expected", compared[0], wrong[0], unknown[0]);
    $display("unload bits: %0d compared, %0d wrong, %0d unknown expected", compared[1], wrong[1], unknown[1]);
    $display("output bits: %0d compared, %0d wrong, %0d unknown expected", compared[2], wrong[2], unknown[2]);
    if (wrong[0] != 0 || wrong[1] != 0 || wrong[2] != 0)
      $fatal(1, "PATTERNS FAIL");
    $display("PATTERNS PASS");
    $finish;
  end

endmodule
