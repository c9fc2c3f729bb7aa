# -----------------------------------------------------------------------------
# final.tcl : final layout, extraction and hand-off views
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
foreach {layer resistance} $strap_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
global_connect

# =============================================================================
# Layout
# =============================================================================
# Database and DEF are written ahead of extraction, which drops the
# router's patches.
set physical_cells [concat $fill_cells $tap_master]
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_cells $out/final.v

# =============================================================================
# Extraction
# =============================================================================
# The kit has one set of extraction rules, so every corner reads the same
# parasitics.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set handoff $out/views
file mkdir $handoff
foreach corner $corners {
  write_spef $handoff/tungsten_msb_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $handoff/tungsten_msb_$corner.spef
}

source [file dirname [info script]]/report.tcl
report_stage final
report_balance final

# =============================================================================
# Views
# =============================================================================
file copy -force $out/final.v $handoff/tungsten_msb.v
write_sdc $handoff/tungsten_msb.sdc
write_abstract_lef -bloat_occupied_layers $handoff/tungsten_msb.lef
