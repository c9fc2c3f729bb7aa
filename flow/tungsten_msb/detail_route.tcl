# -----------------------------------------------------------------------------
# detail_route.tcl : detailed routes, antenna check and fill
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Routes
# =============================================================================
# M8 and M9 carry the supply alone
detailed_route \
  -output_drc $out/10_detail_route.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_iterations \
  -verbose 1

# =============================================================================
# Antennas
# =============================================================================
# The ASAP7 technology LEF holds no antenna rules, so this check finds
# nothing by construction. It runs to keep the report.
set antennas [check_antennas -report_file $out/10_detail_route.antenna.rpt]
if {$antennas > 0} {
  utl::error FLW 60 "$antennas nets break the antenna rules"
}

# =============================================================================
# Fill
# =============================================================================
# Plain fillers only. Decap cells carry M1 shapes that the router has not
# seen.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/10_detail_route.odb
