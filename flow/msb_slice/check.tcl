# -----------------------------------------------------------------------------
# check.tcl : constraints, macros and supplies of a saved stage
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set failures {}

# A case under tests/cases edits the design here before it is checked
if {[info exists ::env(FLOW_EDIT)] && $::env(FLOW_EDIT) ne ""} {
  source $::env(FLOW_EDIT)
}

# =============================================================================
# Constraints
# =============================================================================
# Queries that find nothing only warn, so each one is wrapped to record it
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched [list QUERY {*}$args]
    }
    return $found
  }]
}
read_sdc $sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}
foreach query $unmatched {
  lappend failures "constraint query matches nothing: $query"
}

source $platform/setRC.tcl
estimate_parasitics -placement

with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
foreach line [split $setup_report "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "check_setup: [string trim $line]"
  }
}

# =============================================================================
# Macros
# =============================================================================
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]
  if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_name olx oly oux ouy
    if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $lx $ly $ux $uy]
}
if {![llength $boxes]} {
  lappend failures "no macro found"
}

# =============================================================================
# Supplies
# =============================================================================
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_pins
      if {$open_pins <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
# The grid's reach is traced only where cells stand legally on their rows
set trace_grid [expr {[info exists ::env(FLOW_GRID)] && $::env(FLOW_GRID)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    lappend failures "supply net $name has no grid"
  } elseif {$trace_grid && [catch {check_power_grid -net $name} message]} {
    lappend failures "power grid of $name: $message"
  }
}

# =============================================================================
# Routes
# =============================================================================
# Every signal net with a load has wires, none above the top routing layer,
# and the router's own checker finds no violation.
if {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED)} {
  set tech      [ord::get_db_tech]
  set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
  set decoder   [odb::dbWireDecoder]
  set unrouted  0
  set high      0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      incr unrouted
      if {$unrouted <= 10} {
        lappend failures "net [$net getName] has no wires"
      }
      continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr high
        lappend failures "net [$net getName] has wires on [[$decoder getLayer] getName]"
        break
      }
    }
  }
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          set layer [$box getTechLayer]
        } elseif {[$box getTechVia] ne "NULL"} {
          set layer [[$box getTechVia] getTopLayer]
        } else {
          set layer [[$box getBlockVia] getTopLayer]
        }
        if {[$layer getRoutingLevel] > $top_level} {
          lappend failures "supply net $name has shapes on [$layer getName]"
          break
        }
      }
    }
  }

  set drc_report $out/$::env(FLOW_INPUT).drc.rpt
  if {[info exists ::env(FLOW_EDIT)] && $::env(FLOW_EDIT) ne ""} {
    file mkdir $out/cases
    set drc_report $out/cases/[file rootname [file tail $::env(FLOW_EDIT)]].drc.rpt
  }
  drt::check_drc -output_file $drc_report
  set markers 0
  if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  if {$markers} {
    lappend failures "$markers routing violations in $drc_report"
  }
  puts "routes: $unrouted nets without wires, $high above $top_routing_layer, $markers violations"
}

# =============================================================================
# Verdict
# =============================================================================
foreach failure $failures {
  puts "CHECK FAIL: $failure"
}
if {[llength $failures]} {
  puts "CHECK FAILED: [llength $failures] findings"
  exit 1
}
puts "CHECK PASSED: constraints, [llength $boxes] macros and supplies"
