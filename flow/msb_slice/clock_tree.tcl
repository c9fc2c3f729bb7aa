# -----------------------------------------------------------------------------
# clock_tree.tcl : clock tree with the bank macros on the register tree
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
# The tree builder gives macros a short tree of their own, which spread the
# sinks over 145 ps. Built without them, the register tree is balanced and
# the macros join it afterwards.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    $iterm disconnect
    lappend macro_pins $iterm
  }
}

# =============================================================================
# Tree
# =============================================================================
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
report_cts -out_file $out/6_clock_tree.cts.rpt

# =============================================================================
# Macro clock pins on the register tree
# =============================================================================
# Every flop sits behind a clock gate, so each macro joins the tree above
# the gates, through a buffer of its own beside its clock pin. The macros
# then clock a little before the flops, which eases their 50 ps of hold.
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
set index 0
foreach pin $macro_pins {
  lassign [center [$pin getBBox]] pin_x pin_y
  set nearest  $root
  set distance inf
  foreach net $ungated {
    foreach iterm [$net getITerms] {
      lassign [center [[$iterm getInst] getBBox]] x y
      set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$gap < $distance} {
        set distance $gap
        set nearest  $net
      }
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net    [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "macro clock: %s from %s, %.1f um away" \
    [[$pin getInst] getName] [$nearest getName] [expr {$distance / double([[$db getTech] getDbUnitsPerMicron])}]]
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
report_stage 6_clock_tree

write_db $out/6_clock_tree.odb
