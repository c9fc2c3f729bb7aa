// ============================================================================
// tungsten_msb_power_tb.sv : testbench wrapper that dumps one time window
// ============================================================================

`timescale 1ns/1ps

module tungsten_msb_power_tb;

  tungsten_msb_tb bench ();

  // The window comes from an earlier run of the same test and seed. Power
  // analysis averages over the whole dump, so it starts at the window and
  // the run ends with it, before the simulator adds a later time stamp.
  string dump_file;
  real   from_ns;
  real   to_ns;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file) ||
        !$value$plusargs("dump_from_ns=%f", from_ns) ||
        !$value$plusargs("dump_to_ns=%f", to_ns))
      $fatal(1, "POWER FAIL the dump needs +dump_file, +dump_from_ns and +dump_to_ns");
    if (!(from_ns > 0.0 && from_ns < to_ns))
      $fatal(1, "POWER FAIL window %0.3f to %0.3f ns", from_ns, to_ns);

    $dumpfile(dump_file);
    #(from_ns);
    $dumpvars(0, bench.dut);
    $display("POWER dump from %0.3f ns", $realtime);
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
    $display("POWER dump to %0.3f ns", $realtime);
    $finish;
  end

endmodule
