# -----------------------------------------------------------------------------
# load.tcl : settings, libraries and the previous stage's database
# -----------------------------------------------------------------------------
set platform   $::env(FLOW_PLATFORM)
set out        $::env(FLOW_OUT)
set sdc        $::env(FLOW_SDC)
set scripts    [file dirname [info script]]

source $scripts/settings.tcl

# =============================================================================
# Views
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro_master.lef

foreach vt $vt_flavors {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/$macro_master.lib

# Repair keeps to the cells that synthesis may use. Scan flops are placed by
# the swap alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICGx*DC*}

# =============================================================================
# Design
# =============================================================================
if {[info exists ::env(FLOW_NETLIST)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design msb_slice
} else {
  read_db $out/$::env(FLOW_INPUT).odb
}
