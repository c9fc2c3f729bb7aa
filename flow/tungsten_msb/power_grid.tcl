# -----------------------------------------------------------------------------
# power_grid.tcl : top supply grid from the rails to M9
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

# =============================================================================
# Supply nets
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================
# Rails on M1 and M2, straps on M5 to M9. The M7 straps also cross the
# slices, where they pick up the slices' M6 supply pins.
define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7 M8 $strap_m8 M9 $strap_m9] {
  add_pdn_stripe -grid core -layer $layer \
    -width   [dict get $strap width] \
    -spacing [dict get $strap spacing] \
    -pitch   [dict get $strap pitch] \
    -offset  [dict get $strap offset]
}

# Default V6 and V8 arrays break the cut spacing of the kit, so both get a
# wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# =============================================================================
# Slices
# =============================================================================
# The slices bring their supply on M6 straps, which the core M7 straps cross
define_pdn_grid -name slices -macro -cells $slice_master -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# =============================================================================
# East macros
# =============================================================================
# The macros bring their supply on M4 stripes. The core pitch crossed each
# macro with two M5 and two M6 straps a net, and the drop through these
# alone was about 20 mV, so the macros get M5 and M6 straps of their own
# at a tenth and a fifth of the core pitch. With those, one core M7 strap a
# net still carried a macro's 6.4 mA up to M8 and left 11 mV at the macro,
# so the macro grid has three M7 straps a net, joined to the core M8.
define_pdn_grid -name macros -macro -cells $macro_master -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
foreach {layer strap} [list M5 $macro_strap_m5 M6 $macro_strap_m6 M7 $macro_strap_m7] {
  add_pdn_stripe -grid macros -layer $layer \
    -width   [dict get $strap width] \
    -spacing [dict get $strap spacing] \
    -pitch   [dict get $strap pitch] \
    -offset  [dict get $strap offset]
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

write_db $out/2_power_grid.odb
