# -----------------------------------------------------------------------------
# global_route.tcl : global routes, band usage, repair on the routes
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file dirname [info script]]/report.tcl

# =============================================================================
# Routes
# =============================================================================
# global_route stops with an error while any overflow is left
global_route -congestion_report_file $out/9_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 9_global_route.before_repair

# =============================================================================
# Repair on the routes
# =============================================================================
# As after the tree, the scan_en tree and the port nets are held in timing
# repair alone, and the delay cells serve hold repair alone. Only ends that
# miss the hold margin are padded here.
global_route -start_incremental
repair_design -slew_margin $slew_margin
set port_nets [get_nets -of_objects [delete_from_list [concat [all_inputs] [all_outputs]] [get_ports {clk pclk scan_en}]]]
set held_nets [concat [get_nets $scan_en_nets] $port_nets]
set held_cells [get_cells $scan_en_cells]
set_dont_touch $held_nets
set_dont_touch $held_cells
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
unset_dont_touch $held_nets
unset_dont_touch $held_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out/9_global_route.congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage 9_global_route
report_balance 9_global_route

# =============================================================================
# Band
# =============================================================================
# Nets and tracks at each cut, which the stage check holds to the share
# that the band was sized for
report_band 9_global_route

write_db $out/9_global_route.odb
write_guides $out/9_global_route.guide
