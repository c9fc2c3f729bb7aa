// ============================================================================
// internal.f : testbench with the checkers bound inside the design
// ============================================================================

-f tb/bench.f
tb/internal/msb_gate_check.sv
tb/internal/msb_slice_check.sv
