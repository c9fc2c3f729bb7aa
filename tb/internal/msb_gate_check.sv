// ============================================================================
// msb_gate_check.sv : clock gate checks, bound into every gate cell
// ============================================================================

`timescale 1ns/1ps

module msb_gate_check (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  import msb_tb_pkg::*;

  string    name;
  bit       unit_gate   = 0;
  bit       pclk_domain = 0;
  bit       apb_gate    = 0;
  bit [1:0] reset_seen  = '0;

  // Synthesis adds gates of its own for load enables. Only the units' gates,
  // whose instances are named u_icg, are held to these rules.
  initial begin
    name      = $sformatf("%m");
    unit_gate = contains(name, ".u_icg");
    // By name, since clk may run slower than pclk
    pclk_domain = contains(name, ".u_pclk_gate.");
    apb_gate    = contains(name, ".u_apb.");
    if (unit_gate)
      gate_checkers++;
  end

  function automatic bit idle(int margin);
    int extra = apb_gate ? slot_request_cycles() : 0;
    return !ports_active && quiet_cycles >= GATE_CLOSE_CYCLES + extra + margin;
  endfunction

  always @(posedge CLK) begin
    if (unit_gate) begin
      // Open through each reset
      if (reset_seen != 2'b00) begin
        gate_reset_edges++;
        if (ENA !== 1'b1)
          fail($sformatf("clock gate %s closed while its domain was in reset", name));
      end
      reset_seen = {reset_seen[0], pclk_domain ? preset_pin_low : rst_pin_low};

      // Closed once idle
      if (!ports_active && ENA === 1'b1 && quiet_cycles > gate_close_max)
        gate_close_max = int'(quiet_cycles);
      if (idle(0)) begin
        gate_idle_edges++;
        if (ENA !== 1'b0)
          fail($sformatf("clock gate %s enabled %0d cycles after the ports fell quiet", name,
                         quiet_cycles));
      end
    end
  end

  // The gated clock itself, which also shows a test enable left high. One
  // cycle of margin keeps the check clear of the quiet count's own update.
  always @(posedge GCLK) begin
    if (unit_gate && idle(1))
      fail($sformatf("clock gate %s pulsed %0d cycles after the ports fell quiet", name,
                     quiet_cycles));
  end

endmodule

bind ICGx1_ASAP7_75t_L msb_gate_check u_gate_check (
  .CLK  (CLK),
  .ENA  (ENA),
  .SE   (SE),
  .GCLK (GCLK)
);
