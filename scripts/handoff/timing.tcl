# -----------------------------------------------------------------------------
# timing.tcl : resolved SDC and block clock pins of a level
# -----------------------------------------------------------------------------
set platform $::env(HANDOFF_PLATFORM)
set corners  $::env(HANDOFF_CORNERS)
foreach name {HANDOFF_SPEF HANDOFF_BLOCK_VIEWS HANDOFF_MACROS HANDOFF_LEFS} {
  if {![info exists ::env($name)]} {
    set ::env($name) ""
  }
}

# =============================================================================
# Libraries
# =============================================================================
# The abstracts mark the macros and blocks, which the SDC helper leaves out
# of the registers whose mean clock arrival it measures, as sign-off does.
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

# Each corner reads the kit cells and the block views of its own process.
# The macros have one typical view, which stands in at every corner.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach view $::env(HANDOFF_BLOCK_VIEWS) {
    read_liberty {*}$option [string map [list CORNER $corner] $view]
  }
  foreach macro $::env(HANDOFF_MACROS) {
    read_liberty {*}$option $platform/lib/NLDM/$macro.lib
  }
}

# =============================================================================
# Design and parasitics
# =============================================================================
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
if {$::env(HANDOFF_SPEF) ne ""} {
  foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] \
      [string map [list CORNER $corner] $::env(HANDOFF_SPEF)]
  }
}

# =============================================================================
# Constraints
# =============================================================================
# The project's SDC measures the clocks' mean arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp -digits 3 $::env(HANDOFF_SDC_OUT)
puts "timing: $::env(HANDOFF_SDC) written as $::env(HANDOFF_SDC_OUT)"

# =============================================================================
# Block and macro clock pins
# =============================================================================
# Rising arrival, early and late, and rising slew, slowest and fastest, of
# each pin at each corner, in ps
proc write_clock_pins {pattern out corners} {
  set file [open $out w]
  puts $file "corner\tpin\tclock\tearly_ps\tlate_ps\tslew_min_ps\tslew_max_ps"
  foreach corner $corners {
    foreach pin [lsort [lmap pin [get_pins $pattern] { get_full_name $pin }]] {
      set clock [get_full_name [lindex [get_property [get_pins $pin] clocks] 0]]
      with_output_to_variable arrival [list report_arrival -scene $corner -digits 3 $pin]
      with_output_to_variable slews [list report_slews -scenes $corner -digits 3 $pin]
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]
          || ![regexp {\^ ([-0-9.]+):([-0-9.]+)} $slews -> slew_min slew_max]} {
        error "no rising arrival or slew of $clock at $pin at $corner: $arrival $slews"
      }
      puts $file "$corner\t$pin\t$clock\t$early\t$late\t$slew_min\t$slew_max"
    }
  }
  close $file
  puts "timing: clock pins written to $out"
}

if {[info exists ::env(HANDOFF_CLOCK_PINS)]} {
  write_clock_pins $::env(HANDOFF_CLOCK_PINS) $::env(HANDOFF_CLOCK_PINS_OUT) $corners
}
if {[info exists ::env(HANDOFF_MACRO_PINS)]} {
  write_clock_pins $::env(HANDOFF_MACRO_PINS) $::env(HANDOFF_MACRO_PINS_OUT) $corners
}
