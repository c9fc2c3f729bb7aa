# -----------------------------------------------------------------------------
# abstract.tcl : slice LEF abstract or one corner's timing view
# -----------------------------------------------------------------------------
set platform $::env(FLOW_PLATFORM)
set out      $::env(FLOW_OUT)
set views    $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)

source [file dirname [info script]]/settings.tcl

# =============================================================================
# Views of the placed slice
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro_master.lef

# The bank macros have one typical view, which stands in at every corner
if {$corner ne ""} {
  foreach vt $vt_flavors {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/$macro_master.lib
}

read_db $out/$::env(FLOW_INPUT).odb

# =============================================================================
# LEF abstract
# =============================================================================
# Every layer that the slice uses is blocked over its whole outline, so the
# top reaches the slice through its pins alone and routes over it on M7.
if {$corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $views/msb_slice.lef
  exit
}

# =============================================================================
# Timing view
# =============================================================================
# The SDC has no driving cell on the ports. A driver there would be counted
# into every arc of the view and again by the top's own cells. A routed
# slice is timed with its clock tree and extracted wires, a placed one with
# ideal clocks and estimated wires.
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name msb_slice_$corner -cell_name msb_slice $views/msb_slice_$corner.lib
