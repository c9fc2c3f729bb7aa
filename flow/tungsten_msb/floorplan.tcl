# -----------------------------------------------------------------------------
# floorplan.tcl : top outline, slice row, macros, rows and pins
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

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
set slices [lsort -command {apply {{a b} {
  string compare -dictionary [$a getName] [$b getName]
}}} $slices]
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
# A slice net crosses cut k (between u_slice<k-1> and u_slice<k>) when its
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
    set port [[$iterm getMTerm] getName]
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

set busiest_cut 1
dict for {cut count} $cut_nets {
  puts [format "cut %d (u_slice%d | u_slice%d): %d slice nets" $cut [expr {$cut - 1}] $cut $count]
  if {$count > [dict get $cut_nets $busiest_cut]} {
    set busiest_cut $cut
  }
}
set band_nets [dict get $cut_nets $busiest_cut]

# Tracks per micron of the band layers. The M6 straps of the grid block
# their own width, their spacing and one track on each side.
set tracks_per_um 0.0
foreach name $band_layers {
  set layer [$tech findLayer $name]
  set pitch [microns [$layer getPitch]]
  set tracks [expr {1.0 / $pitch}]
  if {$name eq "M6"} {
    set blocked [expr {2 * [dict get $strap_m6 width] + [dict get $strap_m6 spacing] + 2 * $pitch}]
    set tracks [expr {$tracks * (1.0 - $blocked / [dict get $strap_m6 pitch])}]
  }
  puts [format "band layer %s: pitch %.3f um, %.2f tracks per um" $name $pitch $tracks]
  set tracks_per_um [expr {$tracks_per_um + $tracks}]
}
set row_height [microns [[[$block getRows] ne "" ? [lindex [$block getRows] 0] : ""] getHeight]]
