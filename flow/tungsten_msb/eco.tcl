# -----------------------------------------------------------------------------
# eco.tcl : timing repair on the extracted routed layout, one corner a session
# -----------------------------------------------------------------------------
# The SDC counts the port budgets from the registers' mean clock arrival,
# through a reference register that it picks when it is read. With the slow
# and the fast corner in one session, one register stands for both, which
# at the fast corner need not be the one that sign-off finds with that
# corner alone. This stage therefore runs with one corner loaded
# (FLOW_CORNERS) and repairs what that corner misses: hold at both, setup
# at the slow corner only. ECO_STAGE names the database that it writes.
source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set stage $::env(ECO_STAGE)
if {[llength $corners] != 1} {
  utl::error FLW 40 "the ECO runs with one corner loaded, not $corners"
}

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Extracted parasitics
# =============================================================================
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.before.spef
read_spef $out/$stage.before.spef

# The SDC picks its reference register from the clock arrivals that it
# sees when it is read, so it is read once the extracted wires are.
# Read before them, it chose a register 20 ps later than sign-off did.
set ::clock_tree_built 1
read_sdc $sdc

source [file dirname [info script]]/report.tcl
report_stage $stage.before

# =============================================================================
# Repair
# =============================================================================
remove_fillers

# Pins of every signal net, each with its cell's master and place
proc net_states {} {
  global block
  set states [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {
      set inst [$iterm getInst]
      list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]
    }]
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}
set before [net_states]

# Only the cells that the repair adds or resizes may move, so every other
# cell and its wires stays as routed.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Design repair ahead of the routes may shrink a buffer of the stitched
# scan_en tree, which functional mode holds at 0 (run T20 was left with a
# trunk buffer of BUFx2, and its loads missed the slew limit). Each one
# smaller than the stitch made it goes back to that size, free to move.
# Buffers that repair made larger stay.
set restored 0
foreach inst [$block getInsts] {
  if {![regexp {^scan_en_l([0-9]+)_[0-9]+$} [$inst getName] -> level]} {
    continue
  }
  set planned [expr {$level == 0 ? $scan_en_buffer : $scan_en_trunk_buffer}]
  regexp {^BUFx([0-9]+)} $planned -> planned_drive
  if {![regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> drive] || $drive < $planned_drive} {
    replace_cell [$inst getName] $planned
    $inst setPlacementStatus PLACED
    incr restored
  }
}
puts "eco $stage: $restored scan_en buffers restored to their stitched size"

global_route -start_incremental
set port_nets [get_nets -of_objects [delete_from_list [concat [all_inputs] [all_outputs]] [get_ports {clk pclk scan_en}]]]
set held_nets [concat [get_nets $scan_en_nets] $port_nets]
set held_cells [get_cells $scan_en_cells]
set_dont_touch $held_nets
set_dont_touch $held_cells
if {$corners eq "slow"} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin -hold_missed_only
unset_dont_touch $held_nets
unset_dont_touch $held_cells

detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# The router takes up every net whose pins changed, moved or are new, so
# their old wires are destroyed first.
set after   [net_states]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
set removed [llength [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]]
puts "eco $stage: $touched nets new or changed, $removed removed"

global_route -end_incremental -congestion_report_file $out/$stage.congestion.rpt

# =============================================================================
# Routes and fill
# =============================================================================
detailed_route \
  -output_drc $out/$stage.drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer $top_routing_layer \
  -droute_end_iter $route_iterations \
  -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $out/$stage.odb
