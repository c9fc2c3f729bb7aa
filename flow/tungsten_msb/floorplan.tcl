# -----------------------------------------------------------------------------
# floorplan.tcl : top outline, slice row, macros, rows and pins
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/report.tcl

read_sdc $sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}

proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-6) * $grid}
}

# =============================================================================
# Slices and macros
# =============================================================================
set slices {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $slice_master} {
    lappend slices $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  }
}
set slices [lmap name [lsort -dictionary [lmap inst $slices { $inst getName }]] { $block findInst $name }]
if {[llength $slices] != 4 || [llength $macros] != [llength $east_macros]} {
  utl::error FLW 1 "expected 4 slices and [llength $east_macros] macros, found [llength $slices] and [llength $macros]"
}

set slice_width  [microns [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [microns [[[lindex $slices 0] getMaster] getHeight]]
set macro_width  [microns [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]

# =============================================================================
# Band track count
# =============================================================================
# A slice net crosses cut k, between u_slice<k-1> and u_slice<k>, when its
# top end lies west of the cut and it reaches a slice east of it, or the
# other way round. Broadcast buses reach every slice and cross every cut.
proc port_side {port} {
  global slice_port_sides
  foreach {pattern side} $slice_port_sides {
    if {[string match $pattern $port]} {
      return $side
    }
  }
  return ""
}

# Slice nets at each cut
set cut_nets [dict create 1 0 2 0 3 0]
set unassigned {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set reached {}
  set side ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set index [lsearch -exact $slices $inst]
    if {$index < 0} {
      continue
    }
    lappend reached $index
    set port [regsub {\[\d+\]$} [[$iterm getMTerm] getName] ""]
    set side [port_side $port]
    if {$side eq ""} {
      lappend unassigned $port
    }
  }
  if {![llength $reached] || $side eq ""} {
    continue
  }
  foreach cut {1 2 3} {
    set crosses 0
    foreach index $reached {
      if {($side eq "west" && $index >= $cut) || ($side eq "east" && $index < $cut)} {
        set crosses 1
      }
    }
    dict incr cut_nets $cut $crosses
  }
}
set unassigned [lsort -unique $unassigned]
puts "slice ports left out of the count: $unassigned"

# Busiest cut
set busiest_cut 1
dict for {cut count} $cut_nets {
  puts [format "cut %d (u_slice%d | u_slice%d): %d slice nets" $cut [expr {$cut - 1}] $cut $count]
  if {$count > [dict get $cut_nets $busiest_cut]} {
    set busiest_cut $cut
  }
}
set band_nets [dict get $cut_nets $busiest_cut]

# The top's own nets cross the band too, so the most nets at one cut of
# the first placement stand in when they are more.
set band_nets [expr {max($band_nets, $band_placed_nets)}]
set tracks_per_um [band_tracks_per_um]
set band_height [expr {$band_nets / ($band_track_share * $tracks_per_um)}]
puts [format "band: %d nets, %.2f tracks per um, %.1f usable, %.2f um" \
  $band_nets $tracks_per_um [expr {$band_track_share * $tracks_per_um}] $band_height]

# =============================================================================
# Outline
# =============================================================================
# Row grid
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set row_height [microns [$site_object getHeight]]
set site_width [microns [$site_object getWidth]]

# Height from the south gap, the slice row and the band, width from 2:1
set core_height [snap_up [expr {$slice_south_gap + $slice_height + $band_height}] $row_height]
set die_height  [expr {$core_height + 2 * $core_margin}]
set die_width   [expr {$aspect_ratio * $die_height}]
set core_width  [snap_down [expr {$die_width - 2 * $core_margin}] $site_width]

# Core and die
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# =============================================================================
# Slice row
# =============================================================================
# The channel is rounded up so that each copy keeps to the slice grid
set slice_pitch   [snap_up [expr {$slice_width + $slice_channel}] $slice_grid]
set channel_width [expr {$slice_pitch - $slice_width}]
set row_width     [expr {3 * $slice_pitch + $slice_width}]
set row_lx        [snap_down [expr {$core_lx + ($core_width - $row_width) / 2}] $slice_grid]
set row_ly        [expr {$core_ly + $slice_south_gap}]
if {$channel_width > 12.0} {
  utl::error FLW 2 [format "channel of %.3f um is over 12 um" $channel_width]
}

# Copies in R0, u_slice0 at the west
set index 0
foreach inst $slices {
  set x [expr {$row_lx + $index * $slice_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $row_ly] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
set row_ux [expr {$row_lx + $row_width}]

# Outline figures
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts [format "slices: %.3f x %.3f um at pitch %.3f um, channel %.3f um, row %.3f to %.3f um" \
  $slice_width $slice_height $slice_pitch $channel_width $row_lx $row_ux]
puts [format "columns: west %.3f um, east %.3f um" [expr {$row_lx - $core_lx}] [expr {$core_ux - $row_ux}]]

# =============================================================================
# East macros
# =============================================================================
# Both stand in R0 at the north end of the east edge, pins facing the band
set macro_x [snap_down [expr {$core_ux - $macro_width}] $macro_grid]
set macro_y [snap_down [expr {$core_uy - $macro_height}] $macro_grid]
foreach name $east_macros {
  place_macro -macro_name $name -location [list $macro_x $macro_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set macro_y [snap_down [expr {$macro_y - $macro_height - $macro_gap}] $macro_grid]
}

# =============================================================================
# Rows and taps
# =============================================================================
# The slices' north edges carry over 700 pins each, which leave on M3 and
# M5 into the band. Cells in the first rows above the slice row took the
# tracks that those pins need, and detailed routing then failed to close
# there, so the rows of a strip above the slice row are cut back to the
# two columns.
set strip_lx [expr {round($row_lx * $dbu) - round($slice_halo * $dbu)}]
set strip_ux [expr {round($row_ux * $dbu) + round($slice_halo * $dbu)}]
set strip_ly [expr {round(($row_ly + $slice_height) * $dbu)}]
set strip_uy [expr {$strip_ly + round($slice_pin_escape * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $strip_uy || [$box yMax] <= $strip_ly} {
    continue
  }
  set name    [$row getName]
  set site    [$row getSite]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set lx      [$box xMin]
  set ux      [$box xMax]
  set y       [$box yMin]
  odb::dbRow_destroy $row
  if {$strip_lx > $lx} {
    odb::dbRow_create $block ${name}_west $site $lx $y $orient HORIZONTAL [expr {($strip_lx - $lx) / $spacing}] $spacing
  }
  if {$ux > $strip_ux} {
    set east [expr {$lx + int(ceil(double($strip_ux - $lx) / $spacing)) * $spacing}]
    odb::dbRow_create $block ${name}_east $site $east $y $orient HORIZONTAL [expr {($ux - $east) / $spacing}] $spacing
  }
}

# Rows stop a halo short of every slice and macro. Pieces too short for a
# tap are dropped, which clears the channels of rows.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $slice_halo \
  -halo_width_y $slice_halo \
  -row_min_width $row_min_width

# =============================================================================
# Pins
# =============================================================================
# The pin table gives every pin its edge, layer and offset. The slice chain
# pins of the table lie straight below the slices' own scan pins, so the
# table holds only while the slice row stays where it is.
source $scripts/pins.tcl

# =============================================================================
# Result
# =============================================================================
write_db $out/1_floorplan.odb
