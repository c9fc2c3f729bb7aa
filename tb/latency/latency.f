// ============================================================================
// latency.f : latency test file list in compile order
// ============================================================================

sim/models/ICGx1_ASAP7_75t_L.sv
sim/models/fakeram_256x64.sv
sim/models/fakeram7_128x64.sv
rtl/common/msb_pkg.sv
rtl/common/msb_sync.sv
rtl/common/msb_reset_sync.sv
rtl/common/msb_clock_gate.sv
rtl/common/msb_sram_256x64.sv
rtl/common/msb_sram_128x64.sv
rtl/slice/msb_slice_input.sv
rtl/slice/msb_bank_arbiter.sv
rtl/slice/msb_bank_queue.sv
rtl/slice/msb_bank.sv
rtl/slice/msb_read_port.sv
rtl/slice/msb_slice.sv
rtl/top/msb_apb.sv
rtl/top/msb_ingress_port.sv
rtl/top/msb_address_generator.sv
rtl/top/msb_crossbar.sv
rtl/top/msb_slot_allocator.sv
rtl/top/msb_scoreboard.sv
rtl/top/msb_release_engine.sv
rtl/top/msb_output_stage.sv
rtl/top/msb_counters.sv
rtl/top/tungsten_msb.sv
tb/msb_tb_pkg.sv
tb/msb_launcher.sv
tb/msb_pa_sink.sv
tb/msb_apb_master.sv
tb/latency/tungsten_msb_latency_tb.sv
