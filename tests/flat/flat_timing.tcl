# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top and its slices
# -----------------------------------------------------------------------------
set platform  $::env(FLAT_PLATFORM)
set process   $::env(FLAT_CORNER)
set top       $::env(FLAT_TOP)
set block     $::env(FLAT_BLOCK)
set instances $::env(FLAT_INSTANCES)
set out       $::env(FLAT_OUT)
set listed    $::env(FLAT_PATHS)

proc result {args} {
  puts "flat: [join $args { }]"
}

proc elapsed {step} {
  global started
  result seconds $step [expr {[clock seconds] - $started}]
}

set started [clock seconds]

# =============================================================================
# Libraries
# =============================================================================
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
}

# The macros have one typical view, which stands in at both corners
foreach macro $::env(FLAT_MACROS) {
  read_liberty $platform/lib/NLDM/$macro.lib
}
elapsed libraries

# =============================================================================
# Netlists
# =============================================================================
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top

foreach name $instances {
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "instance $name is not in the top netlist"
  }
  set master [get_property $cell ref_name]
  if {$master ne $block || ![get_property $cell is_hierarchical]} {
    error "instance $name is $master, not a linked $block"
  }
  result instance $name $master [llength [get_cells $name/*]]
}
elapsed link

# =============================================================================
# Parasitics
# =============================================================================
# The top's nets end at the slice pins and each slice's own nets start there,
# so the top is read first and every slice after it, under its instance.
read_spef $::env(FLAT_TOP_SPEF)
foreach name $instances {
  read_spef -path $name $::env(FLAT_BLOCK_SPEF)
}
elapsed parasitics

# =============================================================================
# Constraints
# =============================================================================
# The SDC places port delays at the registers' mean clock arrival once a tree
# is built. A placed top has none, so its clocks stay ideal.
if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
elapsed sdc

# The top SDC derates only its own macros. The slice's bank macros have a
# typical view too, so they get the slice SDC's 10% here.
foreach macro $::env(FLAT_BLOCK_MACROS) {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

if {$::env(FLAT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
result clocks $::env(FLAT_CLOCKS) [llength [all_clocks]]

# Endpoints without a constraint, registers without a clock, and loops
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out/check_setup.rpt
set listing [open $out/check_setup.rpt]
while {[gets $listing line] >= 0} {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    result unchecked $count [string map {" " _} $what]
  }
}
close $listing
elapsed constraints

# =============================================================================
# Annotation
# =============================================================================
# A driver without loads (a spare adder output, an unread macro bit) has no
# wire to extract and is counted apart.
set drivers [get_pins -of_objects [get_cells -hierarchical -filter "is_hierarchical == 0" *] \
  -filter "direction == output"]
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

set listing [open $out/annotation.rpt]
set section ""
set unannotated 0
set dangling 0
set partial 0
while {[gets $listing line] >= 0} {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section full
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set section partial
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq "partial"} {
      incr partial
      continue
    }
    set loads {}
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && $net ne "NULL"} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $loads]} {
      incr unannotated
    } else {
      incr dangling
    }
  }
}
close $listing
result drivers [llength $drivers] unannotated $unannotated partial $partial dangling $dangling
elapsed annotation

# =============================================================================
# Worst paths
# =============================================================================
# Path ends die with the next search, so each is kept as its slack and pins
proc ends {paths} {
  lmap path $paths {
    list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]
  }
}

proc worst {side args} {
  set best {}
  foreach end [ends [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]] {
    if {![llength $best] || [lindex $end 0] < [lindex $best 0]} {
      set best $end
    }
  }
  return $best
}

proc describe {end} {
  if {![llength $end]} {
    return none
  }
  lassign $end slack start finish
  format "%.2f %s %s" $slack [get_full_name $start] [get_full_name $finish]
}

proc report_path {side end file} {
  if {[llength $end]} {
    lassign $end slack start finish
    report_checks -path_delay $side -through $start -to $finish \
      -format full_clock_expanded -fields {cap slew fanout} -digits 1 >> $file
  }
}

set top_ends    [concat [all_inputs] [all_outputs] [get_cells -filter "ref_name != $block" *]]
set slice_cells [get_cells [lmap name $instances { string cat $name /* }]]
set boundary    [get_pins [lmap name $instances { string cat $name /* }]]

foreach {check side} {setup max hold min} {
  set overall [worst $side]
  result worst $check all [describe $overall]
  result worst $check top [describe [worst $side -from $top_ends -to $top_ends]]
  result worst $check slices [describe [worst $side -from $slice_cells -to $slice_cells]]
  elapsed $check

  set crossing [ends [find_timing_paths -path_delay $side -through $boundary \
    -group_path_count $listed -endpoint_path_count 1]]
  set crossing [lrange [lsort -real -index 0 $crossing] 0 [expr {$listed - 1}]]
  if {![llength $crossing]} {
    result cross $check none
  }
  foreach end $crossing {
    result cross $check [describe $end]
  }
  elapsed cross_$check

  file delete $out/$check.rpt
  report_path $side $overall $out/$check.rpt
  if {[lindex $crossing 0] ne $overall} {
    report_path $side [lindex $crossing 0] $out/$check.rpt
  }
}
elapsed timing

result checked
