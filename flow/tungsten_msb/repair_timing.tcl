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
# Every switching port gets a buffer of its own, ahead of the repairs that
# size it
buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin

# The scan_en tree from the stitch keeps its shape and its buffer sizes.
# Functional mode holds scan_en at 0, so timing repair would only see its
# loads, and it had cut a trunk buffer down to BUFx2 (run T17).
# Its long trunk wires were buffered above like any other net. The port
# nets are held too, since timing repair otherwise removes a port buffer
# and hangs logic on the port.
set port_nets [get_nets -of_objects [delete_from_list [concat [all_inputs] [all_outputs]] [get_ports {clk pclk scan_en}]]]
set held_nets [concat [get_nets $scan_en_nets] $port_nets]
set held_cells [get_cells $scan_en_cells]
set_dont_touch $held_nets
set_dont_touch $held_cells
repair_timing -setup -setup_margin $setup_margin

# Only hold repair may use the delay cells, which synthesis may not. In
# the long-wire buffering above they would cost far more delay than a
# buffer.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
unset_dont_touch $held_nets
unset_dont_touch $held_cells

global_connect
detailed_placement
check_placement -verbose

# =============================================================================
# Timing
# =============================================================================
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
report_stage 8_repair_timing
report_balance 8_repair_timing

write_db $out/8_repair_timing.odb
