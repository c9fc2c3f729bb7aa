# -----------------------------------------------------------------------------
# power_sources.tcl : supply bump points on the M9 straps
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch [expr {round($bump_pitch * $dbu)}]

# A case edits the design here before the points are placed
if {[info exists ::env(FLOW_EDIT)] && $::env(FLOW_EDIT) ne ""} {
  source $::env(FLOW_EDIT)
}

# =============================================================================
# Straps
# =============================================================================
proc straps {name} {
  global block supply_pin_layer
  set boxes {}
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return {}
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $supply_pin_layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# =============================================================================
# Bumps
# =============================================================================
# Each rail has a square array of bumps at the bump pitch, and the VSS array
# is offset from the VDD array by half a pitch both ways. A bump feeds the
# grid at one point, on the nearest M9 strap of its own net, no further
# than half a pitch along x.
set die    [$block getDieArea]
set points [dict create]
set errors {}
foreach {name offset} [list VDD 0.25 VSS 0.75] {
  set boxes [straps $name]
  if {![llength $boxes]} {
    lappend errors "$name has no straps on $supply_pin_layer"
    continue
  }
  for {set y [expr {[$die yMin] + round($offset * $pitch)}]} {$y < [$die yMax]} {incr y $pitch} {
    for {set x [expr {[$die xMin] + round($offset * $pitch)}]} {$x < [$die xMax]} {incr x $pitch} {
      set best ""
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$y < $ly || $y > $uy} {
          continue
        }
        set center [expr {($lx + $ux) / 2}]
        if {$best eq "" || abs($center - $x) < abs([lindex $best 0] - $x)} {
          set best [list $center $y]
        }
      }
      if {$best eq "" || abs([lindex $best 0] - $x) > $pitch / 2} {
        lappend errors [format "no %s strap within half a pitch of the bump at %.2f %.2f um" $name \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        continue
      }
      dict lappend points $name $best
    }
  }
}

# Every point must lie on a strap of its own net
foreach name [dict keys $points] {
  set boxes [straps $name]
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
    if {!$inside} {
      lappend errors "$name point at $x $y lies on none of its straps"
    }
  }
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
puts $file [format "# bumps every %.1f um on each rail, one feed point a bump on %s" $bump_pitch $supply_pin_layer]
foreach name {VDD VSS} {
  set entries [lmap point [dict get $points $name] {
    format {["%s", %.3f, %.3f]} $supply_pin_layer [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]
  }]
  puts $file "sources.$name = \[[join $entries {, }]\]"
  puts "$name: [llength $entries] feed points"
}
close $file
