# -----------------------------------------------------------------------------
# check.tcl : constraints, floorplan, supplies and chains of a stage
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

proc microns {value} {
  global dbu
  expr {$value / double($dbu)}
}

# A case edits the design here before it is checked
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
# Outline
# =============================================================================
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - $aspect_ratio) > 0.001} {
  lappend failures [format "die is %.3f x %.3f um, not %.1f:1" [microns [$die dx]] [microns [$die dy]] $aspect_ratio]
}

# =============================================================================
# Slices and macros
# =============================================================================
set core   [$block getCoreArea]
set boxes  {}
set slices {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "block $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend failures "block $name is turned [$inst getOrient], not R0"
  }
  set box [$inst getBBox]
  set lx [$box xMin]
  set ly [$box yMin]
  set ux [$box xMax]
  set uy [$box yMax]
  if {$lx < [$core xMin] || $ly < [$core yMin] || $ux > [$core xMax] || $uy > [$core yMax]} {
    lappend failures "block $name lies outside the core"
  }
  foreach other $boxes {
    lassign $other other_name olx oly oux ouy
    if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
      lappend failures "block $name overlaps $other_name"
    }
  }
  lappend boxes [list $name $lx $ly $ux $uy]
  if {[$master getName] eq $slice_master} {
    lappend slices [list $name $lx $ly $ux $uy]
    set grid [expr {round($slice_grid * $dbu)}]
    if {$lx % $grid != 0} {
      lappend failures [format "slice %s at x %.3f um is off the %.3f um slice grid" $name [microns $lx] $slice_grid]
    }
  } else {
    lappend macros [list $name $lx $ly $ux $uy]
  }
}

# Slices in a row along the south edge, west to east, with narrow channels
set slices [lsort -dictionary -index 0 $slices]
if {[llength $slices] != 4} {
  lappend failures "found [llength $slices] slices, not 4"
}
set row_ly [lindex $slices 0 2]
set row_uy [lindex $slices 0 4]
set previous ""
foreach slice $slices {
  lassign $slice name lx ly ux uy
  if {$ly != $row_ly} {
    lappend failures "slice $name is out of the row"
  }
  if {$previous ne ""} {
    set channel [microns [expr {$lx - [lindex $previous 3]}]]
    if {$channel <= 0 || $channel > 12.0} {
      lappend failures [format "channel west of %s is %.3f um" $name $channel]
    }
  }
  set previous $slice
}
if {[microns [expr {$row_ly - [$core yMin]}]] > $slice_south_gap + 0.001} {
  lappend failures "the slice row does not stand on the south edge"
}

# The band over the slice row holds no macro
if {[llength $slices]} {
  set row_lx [lindex $slices 0 1]
  set row_ux [lindex $slices end 3]
  foreach macro $macros {
    lassign $macro name lx ly ux uy
    if {$lx < $row_ux && $ux > $row_lx} {
      lappend failures "macro $name stands in the band over the slices"
    }
  }
}

# =============================================================================
# Pins
# =============================================================================
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set pin_sides {
  wr*     west
  pa_*    east
  apb_*   north
  clk     north
  pclk    north
  rst_n   north
  presetn north
  scan_*  south
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    lappend failures "port $name has no pin"
    continue
  }
  set edge [pin_edge $bterm]
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      if {$edge ne $side} {
        lappend failures "port $name is on the $edge edge, not $side"
      }
      break
    }
  }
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
if {$open_pins > 10} {
  lappend failures "[expr {$open_pins - 10}] more supply pins are open"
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
# Scan chains
# =============================================================================
# Each chain is traced from its scan_in port through SI and QN to its
# scan_out port. Every scan flop lies on exactly one chain.
proc chain_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate  [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Repair may buffer a link of a chain, so each link is followed through
# buffers, hold cells and inverters to the next SI pin or to a port.
proc chain_link {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && $depth < 8 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend found {*}[chain_link [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}

if {[info exists ::env(FLOW_CHAINS)] && $::env(FLOW_CHAINS)} {
  set visited [dict create]
  set chain_count [expr {$scan_chains_clk + 1}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set clock  [expr {$chain == $scan_chain_pclk ? "pclk" : "clk"}]
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last   ""
    set end    ""
    while {$net ne "NULL"} {
      set links [chain_link $net 0]
      if {[llength $links] != 1} {
        lappend failures "chain $chain forks or stops after [expr {$last eq "" ? "its scan_in" : [$last getName]}]"
        break
      }
      lassign [lindex $links 0] kind target
      if {$kind eq "port"} {
        set end $target
        break
      }
      if {[dict exists $visited [$target getName]]} {
        lappend failures "chain $chain runs into [$target getName] a second time"
        break
      }
      dict set visited [$target getName] $chain
      if {[chain_clock $target] ne $clock} {
        lappend failures "chain $chain holds [$target getName], which is not on $clock"
      }
      incr length
      set last $target
      set net [[$target findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend failures "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$length > $scan_chain_limit} {
      lappend failures "chain $chain holds $length flops, over the limit of $scan_chain_limit"
    }
    if {$last ne "" && [string match $sync_first_stage [$last getName]]} {
      lappend failures "chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts "chain $chain: $length flops on $clock"
  }

  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {![dict exists $visited [$inst getName]]} {
        lappend failures "scan flop [$inst getName] is on no chain"
      }
      if {[[$inst findITerm SE] getNet] eq "NULL"} {
        lappend failures "scan flop [$inst getName] has no scan enable"
      }
    }
  }
}

# =============================================================================
# Band
# =============================================================================
# After global routing the busiest cut of the band may use no more of the
# M4 and M6 tracks than the share that the band was sized for.
if {[info exists ::env(FLOW_BAND)] && $::env(FLOW_BAND)} {
  source $scripts/report.tcl
  set band_stage $::env(FLOW_INPUT).check
  if {[info exists ::env(FLOW_EDIT)] && $::env(FLOW_EDIT) ne ""} {
    file mkdir $out/cases
    set band_stage cases/[file rootname [file tail $::env(FLOW_EDIT)]]
  }
  lassign [report_band $band_stage] busiest_cut busiest_share
  if {$busiest_cut == 0} {
    lappend failures "no routing guides cross the band"
  } elseif {$busiest_share > $band_track_share} {
    lappend failures [format "cut %d of the band uses %.1f%% of its %s tracks, over %.0f%%" \
      $busiest_cut [expr {100.0 * $busiest_share}] [join $band_layers " and "] [expr {100.0 * $band_track_share}]]
  }
}

# =============================================================================
# Routes
# =============================================================================
# Every signal net is routed on M2 to M7, supply shapes stay on M9 and
# below, and the router's checker finds no marker.
if {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED)} {
  set tech       [ord::get_db_tech]
  set top_level  [[$tech findLayer $top_routing_layer] getRoutingLevel]
  set grid_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
  set decoder    [odb::dbWireDecoder]
  set unrouted   0
  set high       0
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
  if {$unrouted > 10} {
    lappend failures "[expr {$unrouted - 10}] more nets have no wires"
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
        if {[$layer getRoutingLevel] > $grid_level} {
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
  file delete $drc_report
  drt::check_drc -output_file $drc_report
  if {![file exists $drc_report]} {
    lappend failures "the router's checker wrote no report"
    set markers 0
  } else {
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
set shown 0
foreach failure $failures {
  if {[incr shown] <= 50} {
    puts "CHECK FAIL: $failure"
  }
}
if {[llength $failures]} {
  puts "CHECK FAILED: [llength $failures] findings"
  exit 1
}
puts "CHECK PASSED: constraints, outline, [llength $boxes] blocks, pins and supplies"
