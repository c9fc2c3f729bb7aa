# -----------------------------------------------------------------------------
# repair_timing.tcl : setup and hold repair behind the clock tree
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

# Port delays count from the registers' mean clock arrival once the tree
# stands, so the SDC is read with the tree flag set.
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# =============================================================================
# Repair
# =============================================================================
# Hold repair may use the delay cells, which synthesis may not. They give
# the same delay with fewer cells than plain buffers.
unset_dont_use $hold_cells

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin

detailed_placement
check_placement -verbose

# =============================================================================
# Timing
# =============================================================================
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
report_stage 7_repair_timing

write_db $out/7_repair_timing.odb
