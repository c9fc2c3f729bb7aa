# -----------------------------------------------------------------------------
# estimate.tcl : placement wire estimate of the top as SPEF
# -----------------------------------------------------------------------------
set platform $::env(FLAT_PLATFORM)
set views    $::env(FLAT_VIEWS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(FLAT_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_lef $views/$::env(FLAT_BLOCK).lef

# Units only, since the estimate needs no delays
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz

read_def $::env(FLAT_DEF)

source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
