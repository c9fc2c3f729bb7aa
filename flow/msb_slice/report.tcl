# -----------------------------------------------------------------------------
# report.tcl : stage figures and worst paths
# -----------------------------------------------------------------------------
proc corner_slack {corner side} {
  with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only }
  if {![regexp -line {^\S+\s+(-?[0-9.]+)\s*$} $text -> slack]} {
    utl::error FLW 20 "no $side slack at the $corner corner"
  }
  return $slack
}

proc report_stage {stage} {
  global out corners
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  # Cell area without taps and fill, and utilization with taps and macros
  set cells 0
  set cell_area 0.0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set used_area [expr {$used_area + $area}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set tns   [sta::total_negative_slack_cmd max]
  set figures [list \
    stage        $stage \
    wns_ps       [format %.1f [expr {min(0.0, [sta::time_sta_ui $setup])}]] \
    tns_ps       [format %.1f [sta::time_sta_ui $tns]] \
    setup_ps     [format %.1f [sta::time_sta_ui $setup]] \
    hold_ps      [format %.1f [sta::time_sta_ui $hold]]]
  if {[llength $corners] > 1} {
    foreach corner $corners {
      lappend figures setup_${corner}_ps [format %.1f [corner_slack $corner max]]
      lappend figures hold_${corner}_ps  [format %.1f [corner_slack $corner min]]
    }
  }
  lappend figures \
    cells        $cells \
    cell_area    [format %.1f $cell_area] \
    utilization  [format %.3f [expr {$used_area / $core_area}]]

  set file [open $out/$stage.figures w]
  foreach {key value} $figures {
    puts $file "$key $value"
    puts [format "%-14s %s" $key $value]
  }
  close $file

  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1 > $out/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $out/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/$stage.electrical.rpt
  if {[llength [all_clocks]] && [get_property [lindex [all_clocks] 0] is_propagated]} {
    report_clock_skew > $out/$stage.clock.rpt
    report_clock_latency >> $out/$stage.clock.rpt
  }
}
