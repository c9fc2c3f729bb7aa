# -----------------------------------------------------------------------------
# picture.tcl : layout picture from a DEF
# -----------------------------------------------------------------------------
set platform $::env(FLOW_PLATFORM)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(PICTURE_MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros without the rails, which would cover them
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/V1 Layers/V2 Misc/Instances/names} {
  lappend hidden -display_option [list $control false]
}
save_image {*}$hidden -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
