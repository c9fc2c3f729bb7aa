# -----------------------------------------------------------------------------
# hold_cells.tcl : hold paths through each hold buffer, one corner
# -----------------------------------------------------------------------------
set platform $::env(HOLD_PLATFORM)
set corner   $::env(HOLD_CORNER)
set out      $::env(HOLD_OUT)

# =============================================================================
# Libraries
# =============================================================================
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach library $::env(HOLD_LIBERTY) {
  read_liberty $library
}

# =============================================================================
# Design as sign-off read it
# =============================================================================
read_verilog $::env(HOLD_NETLIST)
link_design $::env(HOLD_TOP)
read_spef $::env(HOLD_SPEF)

# The effective SDC of a sign-off session is written in ns and fF
set_cmd_units -time ns -capacitance fF
read_sdc $::env(HOLD_SDC)
set_cmd_units -time ps -capacitance fF

# =============================================================================
# Paths
# =============================================================================
# A hold cell is named after the repair that placed it. Each is reported
# with the worst hold path through it, from which the group follows. The
# skew is the capture clock's lead over the launch clock, with uncertainty
# and reconvergence credit, as the hold check counts it.
set report [open $out w]
puts $report "cell\tmaster\tstart\tend\tslack_ps\tskew_ps\tcapture_ps"

# The pins that a buffer chain from this cell drives, past other buffers
proc chain_ends {cell} {
  set ends {}
  set pending [list [get_pins $cell/Y]]
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} continue
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} { lappend ends $port }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend pending [get_pins [get_full_name [get_cells -of_objects $load]]/Y]
      } else {
        lappend ends $load
      }
    }
  }
  return $ends
}

set cells [get_cells -quiet $::env(HOLD_PATTERN)]
foreach cell $cells {
  set name [get_full_name $cell]
  if {[get_pins -quiet $name/Y] eq ""} continue
  # Path objects live until the next search, so their figures are copied
  set worst {}
  foreach end [chain_ends $name] {
    set found [find_timing_paths -path_delay min -to $end -group_path_count 1]
    if {![llength $found]} continue
    set path [lindex $found 0]
    set slack [expr {[$path slack] * 1e12}]
    if {![llength $worst] || $slack < [lindex $worst 2]} {
      set worst [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        $slack [expr {-[$path clk_skew] * 1e12}] [expr {[$path target_clk_delay] * 1e12}]]
    }
  }
  if {![llength $worst]} {
    puts $report "$name\t[get_property $cell ref_name]\t-\t-\t-\t-\t-"
    continue
  }
  puts $report [format "%s\t%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $name [get_property $cell ref_name] {*}$worst]
}
close $report
puts "hold cells: [llength $cells] reported in $out"
