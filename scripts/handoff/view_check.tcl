# -----------------------------------------------------------------------------
# view_check.tcl : port slack of a routed level or its view
# -----------------------------------------------------------------------------
set platform $::env(CHECK_PLATFORM)
set corner   $::env(CHECK_CORNER)
set role     $::env(CHECK_ROLE)
set out      $::env(CHECK_OUT)

proc emit {args} {
  puts $::report [join $args "\t"]
}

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

# =============================================================================
# Design
# =============================================================================
# The layout role times the routed level with its macros' and blocks' views,
# as sign-off does. The view role places the level's own view in a wrapper
# of its ports.
if {$role eq "layout"} {
  foreach macro $::env(CHECK_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  if {$::env(CHECK_BLOCK_VIEW) ne ""} {
    read_liberty [string map [list CORNER $corner] $::env(CHECK_BLOCK_VIEW)]
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  write_sdc -digits 6 $out/$corner.layout.sdc
} else {
  read_liberty $::env(CHECK_VIEW)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)_wrapper
  read_sdc $::env(CHECK_SDC)
}

set ::report [open $out/$corner.$role.tsv w]

# =============================================================================
# Reference arrivals
# =============================================================================
# Each budget counts from one register's clock arrival, the late one for
# setup and the early one for hold.
if {$role eq "layout"} {
  set pins {}
  set text [read [set channel [open $out/$corner.layout.sdc]]]
  close $channel
  foreach {match pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set pins $pin 1
  }
  foreach pin $::env(CHECK_OTHER_PINS) {
    dict set pins $pin 1
  }
  foreach pin [dict keys $pins] {
    foreach clock {clk pclk} {
      with_output_to_variable arrival [list report_arrival -digits 6 [get_pins $pin]]
      if {[regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $arrival match early late]} {
        emit reference $pin $clock $early $late
      }
    }
  }
}

# =============================================================================
# Port groups
# =============================================================================
# One worst path a bus and direction, setup and hold
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  regsub {\[[0-9]+\]$} $name {} base
  dict lappend groups $base $port
}

foreach base [lsort [dict keys $groups]] {
  set ports [dict get $groups $base]
  set direction [get_property [lindex $ports 0] direction]
  foreach {check delay} {setup max hold min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
      }
    }
    if {$worst eq ""} {
      emit port $base $direction $check none - -
    } else {
      emit port $base $direction $check [format %.3f $worst] $start $end
    }
  }
}

close $::report
