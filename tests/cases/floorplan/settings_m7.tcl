# -----------------------------------------------------------------------------
# settings_m7.tcl : slice settings with routing up to M7 and 60% cells
# -----------------------------------------------------------------------------
source flow/msb_slice/settings.tcl

set utilization        0.60
set signal_layers      M2-M7
set top_routing_layer  M7
