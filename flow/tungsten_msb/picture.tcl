# -----------------------------------------------------------------------------
# picture.tcl : top layout picture from a DEF
# -----------------------------------------------------------------------------
set platform $::env(FLOW_PLATFORM)
source [file dirname [info script]]/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/$macro_master.lef
read_lef $::env(FLOW_VIEWS)/$slice_master.lef
read_def $::env(PICTURE_DEF)

# Cells, blocks and the upper straps, without the rails that would cover them
set shown {}
foreach control {Layers/M1 Layers/M2 Layers/V1 Layers/V2 Misc/Instances/names} {
  lappend shown -display_option [list $control false]
}
foreach control $::env(PICTURE_HIDDEN) {
  lappend shown -display_option [list $control false]
}
save_image {*}$shown -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
