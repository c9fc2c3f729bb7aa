# -----------------------------------------------------------------------------
# floorplan.tcl : slice outline, bank macros, pins and power grid
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

read_sdc $sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================
# Width is two macro columns and the spine. Height follows from the
# utilization, with cells counted after the scan swap.
set macros    {}
set cell_area 0.0
set flops     0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_width  [expr {[$master getWidth] / double($dbu)}]
    set macro_height [expr {[$master getHeight] / double($dbu)}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flops
  }
}
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set cell_area  [expr {$cell_area + $flops * $scan_area_growth}]

set row_height 0.270
set site_width 0.054
set m4_pitch   0.048

set core_width  [expr {ceil((2 * $macro_width + $spine_width) / $site_width) * $site_width}]
set core_height [expr {ceil(($macro_area + $cell_area) / $utilization / $core_width / $row_height) * $row_height}]

# Macro corners snap to the M4 pitch, so that the macro pins lie on tracks
set stack_bottom [expr {ceil($core_margin / $m4_pitch) * $m4_pitch}]
set macro_pitch  [expr {ceil(($macro_height + $macro_gap) / $m4_pitch) * $m4_pitch}]
set stack_height [expr {3 * $macro_pitch + $macro_height}]
set least_height [expr {$stack_bottom - $core_margin + $stack_height + $north_strip_least}]
if {$core_height < $least_height} {
  utl::warn FLW 1 "core height [format %.2f $core_height] um leaves no north strip, so it is raised to the macro stack"
  set core_height [expr {ceil($least_height / $row_height) * $row_height}]
}

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_margin}]
set die_uy  [expr {$core_uy + $core_margin}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, cells %.1f um2, macros %.1f um2, %d flops" \
  $core_width $core_height $die_ux $die_uy $cell_area $macro_area $flops]

# =============================================================================
# Bank macros
# =============================================================================
# Bank b holds u_bank<b>. Banks stack north to south, the low half in the
# west column mirrored (MY) and the high half in the east column, so both
# pin edges face the spine.
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_bank(\d+)\.u_sram_(low|high)} $name -> bank half]} {
    utl::error FLW 2 "macro $name belongs to no bank half"
  }
  set y [expr {$stack_bottom + (3 - $bank) * $macro_pitch}]
  if {$half eq "low"} {
    place_macro -macro_name $name -location [list $core_lx $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$core_ux - $macro_width}] $y] -orientation R0
  }
  $inst setPlacementStatus FIRM
}

# =============================================================================
# Rows and taps
# =============================================================================
# Rows stop short of each macro. The wider gap on the spine side keeps the
# macro pins free for routing.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_pin_halo \
  -halo_width_y $macro_halo

# =============================================================================
# Power grid
# =============================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6] {
  add_pdn_stripe -grid core -layer $layer \
    -width   [dict get $strap width] \
    -spacing [dict get $strap spacing] \
    -pitch   [dict get $strap pitch] \
    -offset  [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The macros bring their supply on M4 stripes, which the M5 straps cross
define_pdn_grid -name macros -macro -cells $macro_master -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# =============================================================================
# Pins
# =============================================================================
# The pin table gives every pin its edge, layer and offset. The M5 pins of
# the table stand clear of the M5 straps.
source $scripts/pins.tcl

# =============================================================================
# Result
# =============================================================================
write_db $out/1_floorplan.odb
