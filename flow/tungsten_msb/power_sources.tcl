# -----------------------------------------------------------------------------
# power_sources.tcl : supply bump points on the M9 straps
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# A study of the feed may place the bumps at another pitch
if {[info exists ::env(BUMP_PITCH)] && $::env(BUMP_PITCH) ne ""} {
  set bump_pitch $::env(BUMP_PITCH)
}
set pitch [expr {round($bump_pitch * $dbu)}]

# A case edits the design here before the points are placed
if {[info exists ::env(FLOW_EDIT)] && $::env(FLOW_EDIT) ne ""} {
  source $::env(FLOW_EDIT)
}

# =============================================================================
# Straps
# =============================================================================
# Boxes of one net's straps on one layer
proc straps {name layer} {
  global block
  set boxes {}
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Center of the strap nearest to a value along x (index 0) or y (index 1)
proc nearest {boxes value index} {
  set best ""
  foreach box $boxes {
    set center [expr {([lindex $box $index] + [lindex $box [expr {$index + 2}]]) / 2}]
    if {$best eq "" || abs($center - $value) < abs($best - $value)} {
      set best $center
    }
  }
  return $best
}

# =============================================================================
# Bumps
# =============================================================================
# Each rail has a square array of bumps at the bump pitch. The VDD array is
# centred on the die and the VSS array sits half a pitch off it both ways,
# so every bump has bumps of the other rail on its four diagonals. A bump
# lands where an M9 strap of its own net crosses an M8 strap of that net,
# and its pad feeds the M9 strap over the pad's length, one point every
# strap width. A single point a bump would ignore the pad and read the
# thin M9 around it as the drop.
set die     [$block getDieArea]
set columns [expr {int(([$die dx] - $pitch / 2) / $pitch) + 1}]
set rows    [expr {int(([$die dy] - $pitch / 2) / $pitch) + 1}]
set first_x [expr {[$die xMin] + ([$die dx] - ($columns - 0.5) * $pitch) / 2}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 0.5) * $pitch) / 2}]
set pad     [expr {round($bump_pad * $dbu)}]

set points [dict create]
set bumps  [dict create]
set errors {}
foreach {name offset} [list VDD 0 VSS [expr {$pitch / 2}]] {
  set upper [straps $name $supply_pin_layer]
  set lower [straps $name M8]
  if {![llength $upper] || ![llength $lower]} {
    lappend errors "$name has no straps on $supply_pin_layer or M8"
    continue
  }
  set width [expr {[lindex $upper 0 2] - [lindex $upper 0 0]}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round($first_x + $offset + $column * $pitch)}]
      set y [expr {round($first_y + $offset + $row * $pitch)}]
      set strap_x [nearest $upper $x 0]
      set strap_y [nearest $lower $y 1]
      if {abs($strap_x - $x) > $pitch / 2 || abs($strap_y - $y) > $pitch / 2} {
        lappend errors [format "no %s strap crossing within half a pitch of the bump at %.2f %.2f um" \
          $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        continue
      }
      dict incr bumps $name
      for {set along [expr {-($pad - $width) / 2}]} {$along <= ($pad - $width) / 2} {incr along $width} {
        dict lappend points $name [list $strap_x [expr {$strap_y + $along}]]
      }
    }
  }
}

# Every point must lie on a strap of its own net, and the pad ends that
# run past a strap's end are dropped
foreach name [dict keys $points] {
  set boxes [straps $name $supply_pin_layer]
  set kept {}
  foreach point [dict get $points $name] {
    lassign $point x y
    set inside 0
    foreach box $boxes {
      lassign $box lx ly ux uy
      if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} {
        set inside 1
        break
      }
    }
    if {$inside} {
      lappend kept $point
    }
  }
  if {[llength $kept] < [dict get $bumps $name]} {
    lappend errors "$name keeps [llength $kept] points on its straps for [dict get $bumps $name] bumps"
  }
  dict set points $name $kept
}

if {[llength $errors]} {
  foreach error $errors {
    puts "SOURCES FAIL: $error"
  }
  exit 1
}

# =============================================================================
# Result
# =============================================================================
# Lines for the [power] table of the sign-off configuration
set file [open $::env(SOURCES_OUT) w]
puts $file [format "# bumps every %.1f um on each rail, %.1f um pads on the %s straps" $bump_pitch $bump_pad $supply_pin_layer]
foreach name {VDD VSS} {
  set entries [lmap point [dict get $points $name] {
    format {["%s", %.3f, %.3f]} $supply_pin_layer [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
  }]
  puts $file "sources.$name = \[[join $entries {, }]\]"
  puts "$name: [dict get $bumps $name] bumps, [llength $entries] feed points"
}
close $file
