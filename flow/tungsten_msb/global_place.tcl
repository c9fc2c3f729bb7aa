# -----------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

# =============================================================================
# Timing with ideal clocks
# =============================================================================
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
report_stage 4_global_place

write_db $out/4_global_place.odb
