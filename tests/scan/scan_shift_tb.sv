// ============================================================================
// scan_shift_tb.sv : scan chain flush through a stitched netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  import scan_shift_setup::*;

  localparam real SHIFT_PERIOD = 10.0;
  localparam int  REPORT_LIMIT = 10;

  logic              shift_clock;
  logic [CHAINS-1:0] chain_in;
  logic [CHAINS-1:0] chain_out;

  bit sent [CHAINS][CYCLES];
  int compared [CHAINS];
  int wrong [CHAINS];
  int known_early [CHAINS];
  int unknown_late [CHAINS];
  int reports;

  scan_shift_dut dut (
    .shift_clock (shift_clock),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  initial begin
    shift_clock = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) shift_clock = ~shift_clock;
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Each chain gets its own sequence, so crossed chains show as errors. A
  // walking one leads, then a xorshift sequence fills the rest.
  initial begin
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        sent[chain][cycle] = (cycle < 16) ? (cycle == chain % 16) : state[0];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // After the rising edge of cycle t the last flop holds the bit sent in
  // cycle t - LENGTH + 1. Until then every flop of the chain is still
  // unknown from the start.
  task automatic check_outputs(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source = cycle - LENGTH[chain] + 1;
      logic seen = chain_out[chain];
      if (source < 0) begin
        if (!$isunknown(seen))
          known_early[chain]++;
      end else if ($isunknown(seen)) begin
        unknown_late[chain]++;
      end else begin
        compared[chain]++;
        if (seen !== (sent[chain][source] ^ INVERTED[chain])) begin
          wrong[chain]++;
          if (reports++ < REPORT_LIMIT)
            $display("SCAN FAIL chain %0d cycle %0d: %b, expected %b", chain, cycle, seen,
                     sent[chain][source] ^ INVERTED[chain]);
        end
      end
    end
  endtask

  initial begin
    int failures = 0;

    // The edge before the first drive must capture nothing known
    chain_in = 'x;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      if (cycle > 0)
        check_outputs(cycle - 1);
      for (int chain = 0; chain < CHAINS; chain++)
        chain_in[chain] = sent[chain][cycle];
    end
    @(negedge shift_clock);
    check_outputs(CYCLES - 1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d: %0d compared, %0d wrong, %0d known early, %0d unknown late",
               chain, LENGTH[chain], compared[chain], wrong[chain], known_early[chain],
               unknown_late[chain]);
      if (wrong[chain] != 0 || known_early[chain] != 0 || unknown_late[chain] != 0 ||
          compared[chain] <= LENGTH[chain])
        failures++;
    end
    if (failures != 0)
      $fatal(1, "SCAN FAIL %0d chains", failures);
    $display("SCAN PASS");
    $finish;
  end

endmodule
