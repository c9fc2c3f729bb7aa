# -----------------------------------------------------------------------------
# clock_tree.tcl : top clock tree balanced to the slices
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# =============================================================================
# Macro clock pins off the tree
# =============================================================================
# The tree builder would give the two macros a branch of their own next to
# the slices' early pins. They are taken off and join the register tree
# once it stands.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    set iterm [$inst findITerm $macro_clock_pin]
    $iterm disconnect
    lappend macro_pins $iterm
  }
}

# =============================================================================
# Tree
# =============================================================================
# The slices stay on the tree as sinks. Their views carry the insertion
# delay of the routed slice (max_clock_tree_path), so the builder clocks
# their pins that much ahead of the top's registers.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $out/7_clock_tree.cts.rpt

# =============================================================================
# Macro clock pins on the register tree
# =============================================================================
# Each macro is hung on the nearest net of the tree above the clock gates,
# so it clocks a little before the registers around it. Its buffer stands
# beside the nearest sink of that net and drives the long wire itself,
# because that net also clocks whole gated branches.
set root [[$block findBTerm clk] getNet]
set ungated {}
set pending [list $root]
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend ungated $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set buffer_master [$db findMaster $macro_clock_buffer]
set dbu [[$db getTech] getDbUnitsPerMicron]
set index 0
foreach pin $macro_pins {
  lassign [center [$pin getBBox]] pin_x pin_y
  set nearest  $root
  set distance inf
  set place    [list $pin_x $pin_y]
  foreach net $ungated {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [string match clkbuf_macro_* [$inst getName]]} {
        continue
      }
      lassign [center [$inst getBBox]] x y
      set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$gap < $distance} {
        set distance $gap
        set nearest  $net
        set place    [list $x $y]
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net    [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  puts [format "macro clock: %s from %s, %.1f um away" \
    [[$pin getInst] getName] [$nearest getName] [expr {$distance / double($dbu)}]]
  incr index
}

global_connect
detailed_placement
check_placement -verbose

# =============================================================================
# Scan chains by clock net
# =============================================================================
source [file dirname [info script]]/../scan_order.tcl
order_scan_chains $block

# =============================================================================
# Timing with the tree
# =============================================================================
# The SDC is read again once the tree stands, so that the port delays count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl
report_stage 7_clock_tree
report_balance 7_clock_tree

write_db $out/7_clock_tree.odb
