# -----------------------------------------------------------------------------
# detail_place.tcl : electrical and setup repair, legal placement
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Repair
# =============================================================================
# The stitched scan_en tree and the long band nets meet their slew and load
# limits first. Setup repair then works on placed wires.
estimate_parasitics -placement
repair_design
global_connect

detailed_placement
estimate_parasitics -placement

# Both sides of the slice boundary give scan_en 476 ps, which leaves the
# top's branch to the slices next to nothing. The branch is held while
# setup repair runs, which would otherwise rebuild the whole scan_en tree
# into chains chasing it.
set scan_en_nets [get_nets {scan_en scan_en_slices}]
set_dont_touch $scan_en_nets
repair_timing -setup
unset_dont_touch $scan_en_nets
global_connect

# =============================================================================
# Legal placement
# =============================================================================
detailed_placement
optimize_mirroring
check_placement -verbose

# =============================================================================
# Timing with ideal clocks
# =============================================================================
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
report_stage 6_detail_place

write_db $out/6_detail_place.odb
write_def $out/6_detail_place.def
write_verilog $out/6_detail_place.v
