# -----------------------------------------------------------------------------
# abstract.tcl : timing view of the routed top at one corner
# -----------------------------------------------------------------------------
set platform $::env(FLOW_PLATFORM)
set out      $::env(FLOW_OUT)
set views    $::env(FLOW_VIEWS)
set corner   $::env(VIEW_CORNER)
# The slices' timing views are those with which the top is signed off,
# written from the slice's sign-off parasitics; the LEF is the flow's
set block_views $::env(VIEW_BLOCK_DIR)

source [file dirname [info script]]/settings.tcl

# =============================================================================
# Libraries of one corner
# =============================================================================
# One corner a session, so that the view takes that corner's clock-to-output
# and not the slowest loaded.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro_master.lef
read_lef $views/$slice_master.lef

foreach vt $vt_flavors {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/$macro_master.lib
read_liberty $block_views/${slice_master}_${corner}.lib

read_db $out/final.odb

# =============================================================================
# Timing view
# =============================================================================
# The SDC has no driving cell on the ports, which would otherwise be
# counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name tungsten_msb_$corner -cell_name tungsten_msb $out/views/tungsten_msb_$corner.lib
