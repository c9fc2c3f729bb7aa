# -----------------------------------------------------------------------------
# report.tcl : stage figures and worst paths
# -----------------------------------------------------------------------------
proc report_stage {stage} {
  global out
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

  # Cell area without taps, and utilization with them and the macros
  set cells 0
  set cell_area 0.0
  set used_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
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
    hold_ps      [format %.1f [sta::time_sta_ui $hold]] \
    cells        $cells \
    cell_area    [format %.1f $cell_area] \
    utilization  [format %.3f [expr {$used_area / $core_area}]]]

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
}
