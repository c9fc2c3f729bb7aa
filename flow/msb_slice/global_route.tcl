# -----------------------------------------------------------------------------
# global_route.tcl : global routes, repair on their wires
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

source [file dirname [info script]]/report.tcl

# =============================================================================
# Routes
# =============================================================================
# global_route stops with an error while any overflow is left
global_route -congestion_report_file $out/8_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 8_global_route.before_repair

# =============================================================================
# Repair on the routes
# =============================================================================
unset_dont_use $hold_cells

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
# Only ends that miss the margin are padded here. Padding every narrow end
# as well took 930 buffers for 63 misses.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
detailed_placement
global_route -end_incremental -congestion_report_file $out/8_global_route.congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 8_global_route

write_db $out/8_global_route.odb
write_guides $out/8_global_route.guide
