# -----------------------------------------------------------------------------
# report.tcl : stage figures, band crossings and worst paths
# -----------------------------------------------------------------------------

# Tracks per micron of the band layers. The M6 straps of the grid block
# their own width, their spacing and one track on each side.
proc band_tracks_per_um {} {
  global band_layers strap_m6
  set tech [ord::get_db_tech]
  set dbu  [$tech getDbUnitsPerMicron]
  set tracks_per_um 0.0
  foreach name $band_layers {
    set pitch  [expr {[[$tech findLayer $name] getPitch] / double($dbu)}]
    set tracks [expr {1.0 / $pitch}]
    if {$name eq "M6"} {
      set blocked [expr {2 * [dict get $strap_m6 width] + [dict get $strap_m6 spacing] + 2 * $pitch}]
      set tracks  [expr {$tracks * (1.0 - $blocked / [dict get $strap_m6 pitch])}]
    }
    set tracks_per_um [expr {$tracks_per_um + $tracks}]
  }
  return $tracks_per_um
}

# Worst slack over every path group at one corner
proc corner_slack {corner side} {
  with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only }
  set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)\s*$} $text]
  if {![llength $slacks]} {
    utl::error FLW 40 "no $side slack at the $corner corner"
  }
  tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]
}

proc report_stage {stage} {
  global out
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  # Cell area without taps, and utilization with them and the blocks
  set cells 0
  set cell_area 0.0
  set used_area 0.0
  set slices {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set used_area [expr {$used_area + $area}]
    if {[$master isBlock]} {
      if {[regexp {^u_slice\d$} [$inst getName]]} {
        lappend slices [$inst getName] $inst
      }
    } elseif {![string match TAPCELL* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  # Nets across each channel line, which can only pass through the band
  set cuts {}
  set names [lsort -dictionary [dict keys $slices]]
  for {set index 1} {$index < [llength $names]} {incr index} {
    set west [[dict get $slices [lindex $names [expr {$index - 1}]]] getBBox]
    set east [[dict get $slices [lindex $names $index]] getBBox]
    lappend cuts [expr {([$west xMax] + [$east xMin]) / 2}]
  }
  set crossings [lrepeat [llength $cuts] 0]
  set slice_crossings [lrepeat [llength $cuts] 0]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set xs {}
    set to_slice 0
    foreach iterm [$net getITerms] {
      lappend xs [lindex [$iterm getAvgXY] 1]
      if {[regexp {^u_slice\d$} [[$iterm getInst] getName]]} {
        set to_slice 1
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set low  [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    for {set index 0} {$index < [llength $cuts]} {incr index} {
      if {$low < [lindex $cuts $index] && $high > [lindex $cuts $index]} {
        lset crossings $index [expr {[lindex $crossings $index] + 1}]
        lset slice_crossings $index [expr {[lindex $slice_crossings $index] + $to_slice}]
      }
    }
  }

  # Band capacity at the share of tracks that the bus may take
  set row_top     [[[dict get $slices [lindex $names 0]] getBBox] yMax]
  set band_height [expr {([$core yMax] - $row_top) / double($dbu)}]
  set capacity    [expr {int($band_height * $::band_track_share * [band_tracks_per_um])}]

  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set tns   [sta::total_negative_slack_cmd max]
  set figures [list \
    stage        $stage \
    wns_ps       [format %.1f [expr {min(0.0, [sta::time_sta_ui $setup])}]] \
    tns_ps       [format %.1f [sta::time_sta_ui $tns]] \
    setup_ps     [format %.1f [sta::time_sta_ui $setup]] \
    hold_ps      [format %.1f [sta::time_sta_ui $hold]]]
  if {[llength $::corners] > 1} {
    foreach corner $::corners {
      lappend figures setup_${corner}_ps [format %.1f [corner_slack $corner max]]
      lappend figures hold_${corner}_ps  [format %.1f [corner_slack $corner min]]
    }
  }
  lappend figures \
    cells        $cells \
    cell_area    [format %.1f $cell_area] \
    utilization  [format %.3f [expr {$used_area / $core_area}]] \
    cut_nets     [join $crossings /] \
    cut_slice    [join $slice_crossings /] \
    band_height  [format %.2f $band_height] \
    band_nets    $capacity

  set file [open $out/$stage.figures w]
  foreach {key value} $figures {
    puts $file "$key $value"
    puts [format "%-14s %s" $key $value]
  }
  close $file

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt
  if {[get_property [lindex [all_clocks] 0] is_propagated]} {
    report_clock_skew > $out/$stage.clock.rpt
    report_clock_latency >> $out/$stage.clock.rpt
  }

  # Worst endpoints, one line each, for the run record
  set file [open $out/$stage.endpoints.rpt w]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    puts $file [format "%8.1f  %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $file
}

# =============================================================================
# Clock balance against the slices
# =============================================================================
# Insertion delay of the slice view at one corner, rising edge, at the
# given slew: {min max} from its min and max clock_tree_path tables.
proc slice_insertion {process slew} {
  global views slice_master
  set file [open $views/${slice_master}_${process}.lib]
  set text [read $file]
  close $file
  if {![regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index]} {
    utl::error FLW 43 "no slew index for the clock tree paths in the $process view of $slice_master"
  }
  set index [split $index ,]
  set found {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> values]} {
      utl::error FLW 41 "no ${side}_clock_tree_path in the $process view of $slice_master"
    }
    set values [split $values ,]
    set delay [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      if {$slew <= $x1} {
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set delay [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend found $delay
  }
  return $found
}

# Rising arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 42 "no rising clk arrival at $pin at the $corner corner"
  }
  expr {($early + $late) / 2}
}

# Each slice's clock pin plus the view's latest internal latency, and each
# macro's clock pin, against the mean arrival at the top's registers
proc report_balance {stage} {
  global out corners corner_libraries slice_master macro_master
  set file [open $out/$stage.balance w]
  puts $file [format "%-6s %-28s %9s %9s %9s %9s %9s %9s" corner block top_mean pin slew view_min view_max balance]
  foreach corner $corners {
    set top_mean [mean_clock_arrival clk $corner]
    foreach slice [lsort [lmap cell [get_cells -filter "ref_name == $slice_master" *] { get_full_name $cell }]] {
      set pin  [get_pins $slice/clk]
      set at   [clock_arrival $pin $corner]
      set slew [get_property $pin slew_max_rise]
      lassign [slice_insertion [dict get $corner_libraries $corner] $slew] view_min view_max
      puts $file [format "%-6s %-28s %9.1f %9.1f %9.1f %9.1f %9.1f %+9.1f" $corner $slice \
        $top_mean $at $slew $view_min $view_max [expr {$at + $view_max - $top_mean}]]
    }
    foreach macro [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $macro_master" *] { get_full_name $cell }]] {
      set pin  [get_pins $macro/clk]
      set at   [clock_arrival $pin $corner]
      set slew [get_property $pin slew_max_rise]
      puts $file [format "%-6s %-28s %9.1f %9.1f %9.1f %9s %9s %+9.1f" $corner $macro \
        $top_mean $at $slew - - [expr {$at - $top_mean}]]
    }
  }
  close $file
  puts [exec cat $out/$stage.balance]
}

# =============================================================================
# Band usage at the cuts
# =============================================================================
# A net crosses cut k on a layer when one of its routing guides on that
# layer runs over the gcell edge nearest the middle of the channel west of
# u_slice<k>. Tracks are those of the layer over the band, less those that
# supply straps across the cut block. Returns {cut share} of the busiest
# cut over the band layers.
proc report_band {stage} {
  global out band_layers band_track_share slice_master
  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$tech getDbUnitsPerMicron]
  set core  [$block getCoreArea]

  set slices [lsort -dictionary -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} { continue }
    list [$inst getName] [$inst getBBox]
  }]]
  set band_ly [[lindex $slices 0 1] yMax]
  set band_uy [$core yMax]

  # Cut lines on gcell edges
  set grid_x [[$block getGCellGrid] getGridX]
  set cuts {}
  for {set index 1} {$index < [llength $slices]} {incr index} {
    set middle [expr {([[lindex $slices [expr {$index - 1}] 1] xMax] + [[lindex $slices $index 1] xMin]) / 2}]
    set nearest [lindex $grid_x 0]
    foreach x $grid_x {
      if {abs($x - $middle) < abs($nearest - $middle)} {
        set nearest $x
      }
    }
    lappend cuts $nearest
  }

  lassign [lmap name [split $::signal_layers -] { [$tech findLayer $name] getRoutingLevel }] low high
  set layers {}
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" && $level >= $low && $level <= $high} {
      lappend layers $layer
    }
  }

  # Nets across each cut
  set crossing [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set seen {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box yMin] < $band_ly || [$box yMax] > $band_uy} {
        continue
      }
      set name [[$guide getLayer] getName]
      foreach cut $cuts {
        if {[$box xMin] < $cut && [$box xMax] > $cut && "$cut $name" ni $seen} {
          lappend seen "$cut $name"
          dict incr crossing "$cut $name"
        }
      }
    }
  }

  # Free tracks at each cut
  set file [open $out/$stage.band w]
  puts $file [format "%-4s %-6s %6s %7s %7s %7s" cut layer x_um nets tracks usage]
  set busiest {0 0.0}
  set index 1
  foreach cut $cuts {
    set band_nets 0
    set band_tracks 0
    foreach layer $layers {
      set name [$layer getName]
      set grid [$block findTrackGrid $layer]
      set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
      set blocked {}
      foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
          continue
        }
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] < $cut && [$box xMax] > $cut} {
              lappend blocked [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
            }
          }
        }
      }
      set tracks 0
      foreach y [$grid getGridY] {
        if {$y < $band_ly || $y > $band_uy} {
          continue
        }
        set free 1
        foreach span $blocked {
          if {$y > [lindex $span 0] && $y < [lindex $span 1]} {
            set free 0
            break
          }
        }
        incr tracks $free
      }
      set nets [expr {[dict exists $crossing "$cut $name"] ? [dict get $crossing "$cut $name"] : 0}]
      puts $file [format "%-4d %-6s %6.1f %7d %7d %6.1f%%" $index $name [expr {$cut / double($dbu)}] \
        $nets $tracks [expr {100.0 * $nets / max(1, $tracks)}]]
      if {$name in $band_layers} {
        incr band_nets $nets
        incr band_tracks $tracks
      }
    }
    set share [expr {double($band_nets) / max(1, $band_tracks)}]
    puts $file [format "%-4d %-6s %6.1f %7d %7d %6.1f%%" $index [join $band_layers +] \
      [expr {$cut / double($dbu)}] $band_nets $band_tracks [expr {100.0 * $share}]]
    if {$share > [lindex $busiest 1]} {
      set busiest [list $index $share]
    }
    incr index
  }
  puts $file [format "busiest cut %d: %.1f%% of the %s tracks, limit %.0f%%" \
    [lindex $busiest 0] [expr {100.0 * [lindex $busiest 1]}] [join $band_layers " and "] [expr {100.0 * $band_track_share}]]
  close $file
  puts [exec cat $out/$stage.band]
  return $busiest
}
