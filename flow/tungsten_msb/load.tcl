# -----------------------------------------------------------------------------
# load.tcl : settings, libraries and the previous stage's database
# -----------------------------------------------------------------------------
set platform   $::env(FLOW_PLATFORM)
set out        $::env(FLOW_OUT)
set sdc        $::env(FLOW_SDC)
set views      $::env(FLOW_VIEWS)
set scripts    [file dirname [info script]]

source $scripts/settings.tcl

# =============================================================================
# Views
# =============================================================================
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro_master.lef
read_lef $views/$slice_master.lef

# Stages up to detailed placement time the slow corner alone. Each corner
# reads the slice view of its own process.
set corners slow
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  set corners $::env(FLOW_CORNERS)
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  set process [dict get $corner_libraries $corner]
  foreach vt $vt_flavors {
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  }
  # The top macros have one typical view, which stands in at every corner
  read_liberty {*}$corner_option $platform/lib/NLDM/$macro_master.lib
  read_liberty {*}$corner_option $views/${slice_master}_${process}.lib
}

# Repair keeps to the cells that synthesis may use. Scan flops are placed by
# the swap alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DHL* DLL* ICGx*DC*}

# =============================================================================
# Design
# =============================================================================
if {[info exists ::env(FLOW_NETLIST)]} {
  read_verilog $::env(FLOW_NETLIST)
  link_design tungsten_msb
} else {
  read_db $out/$::env(FLOW_INPUT).odb
}
