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
    hold_ps      [format %.1f [sta::time_sta_ui $hold]] \
    cells        $cells \
    cell_area    [format %.1f $cell_area] \
    utilization  [format %.3f [expr {$used_area / $core_area}]] \
    cut_nets     [join $crossings /] \
    cut_slice    [join $slice_crossings /] \
    band_height  [format %.2f $band_height] \
    band_nets    $capacity]

  set file [open $out/$stage.figures w]
  foreach {key value} $figures {
    puts $file "$key $value"
    puts [format "%-12s %s" $key $value]
  }
  close $file

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt

  # Worst endpoints, one line each, for the run record
  set file [open $out/$stage.endpoints.rpt w]
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    puts $file [format "%8.1f  %-60s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $file
}
