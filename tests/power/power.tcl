# -----------------------------------------------------------------------------
# power.tcl : cell power of one activity window, typical corner
# -----------------------------------------------------------------------------
# Driven by POWER_* environment values, one window a session.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "POWER FAIL $name is not set"
    exit 1
  }
  return $default
}

set platform [setting POWER_PLATFORM]
set macros   [setting POWER_MACROS]
set report   [setting POWER_REPORT]

# =============================================================================
# Libraries, typical corner
# =============================================================================
set libraries {}
foreach vt {LVT SLVT RVT} {
  foreach family {INVBUF SIMPLE AO OA SEQ} {
    lappend libraries {*}[glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_*.lib*]
  }
}
if {[llength $libraries] != 15} {
  puts "POWER FAIL found [llength $libraries] of the 15 typical cell libraries"
  exit 1
}
foreach library $libraries {
  read_liberty $library
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}


# =============================================================================
# Design and parasitics
# =============================================================================
foreach netlist [setting POWER_NETLISTS] {
  read_verilog $netlist
}
link_design [setting POWER_TOP]
read_sdc [setting POWER_SDC]

set spef [setting POWER_SPEF none]
if {$spef ne "none"} {
  read_spef $spef
}

# Each block instance reads its block's parasitics under its own path
foreach pair [setting POWER_BLOCK_SPEF none] {
  if {$pair eq "none"} {
    break
  }
  lassign [split $pair =] path file
  read_spef -path $path $file
}

# =============================================================================
# Activity and power
# =============================================================================
set activity [setting POWER_ACTIVITY]
set scope    [setting POWER_SCOPE]
if {[string match *.saif $activity]} {
  read_saif -scope $scope $activity
} else {
  read_vcd -scope $scope $activity
}

report_activity_annotation > $report.annotation
report_power -digits 6 > $report
puts "POWER report written to $report"
