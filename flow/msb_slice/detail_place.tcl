# -----------------------------------------------------------------------------
# detail_place.tcl : electrical repair and legal placement
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every port that switches gets a buffer of its own, which sign-off asks of
# a block. Ports that reach a register directly would have none otherwise.
buffer_ports

estimate_parasitics -placement
repair_design
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Timing with ideal clocks
# =============================================================================
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
report_stage 5_detail_place

write_db $out/5_detail_place.odb
write_def $out/5_detail_place.def
write_verilog $out/5_detail_place.v
