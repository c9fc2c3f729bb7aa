# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location and the scan_en tree
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# =============================================================================
# Chains
# =============================================================================
# Flops are cut into vertical stripes of equal count, west to east, one
# chain each. A chain runs north up the west half of its stripe and back
# south down the east half, so it starts and ends near its pins on the
# south edge.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [list $inst {*}[center $inst]]
  }
}
set flops [lsort -integer -index 1 $flops]
set length [expr {int(ceil([llength $flops] / double($scan_chains)))}]
if {$length > $scan_chain_limit} {
  utl::error FLW 10 "$length flops a chain, over the limit of $scan_chain_limit"
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half   [expr {[llength $stripe] / 2}]
  set west   [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set east   [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set order  [concat $west $east]

  # scan_in feeds the first SI, each QN the next SI, the last QN scan_out
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low, so the port leaves its tie for the last QN
  $scan_out disconnect
  $scan_out connect $previous

  set first [[lindex $order 0 0] getName]
  set last  [[lindex $order end 0] getName]
  puts "chain $chain: [llength $order] flops, $first to $last"
}

# =============================================================================
# scan_en tree
# =============================================================================
# Every flop's SE and every clock gate's SE hangs on one buffer tree. Synthesis
# tied the test enable of the clock gates that it inferred low, and those
# gates must open in shift too. The tree is cut in halves along the longer
# side until a group fits one leaf buffer.
set sinks {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] || [string match ICG* $name]} {
    set iterm [$inst findITerm SE]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    lappend sinks [list $iterm {*}[center $inst]]
  }
}

set buffer_master [$db findMaster $scan_en_buffer]
set buffer_count 0

proc split_group {group limit} {
  if {[llength $group] <= $limit} {
    return [list $group]
  }
  set xs [lmap entry $group { lindex $entry 1 }]
  set ys [lmap entry $group { lindex $entry 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $group]
  set half   [expr {[llength $sorted] / 2}]
  concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
         [split_group [lrange $sorted $half end] $limit]
}

proc drive_group {group level} {
  global block buffer_master buffer_count
  set xs [lmap entry $group { lindex $entry 1 }]
  set ys [lmap entry $group { lindex $entry 2 }]
  set x  [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y  [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  set name   "scan_en_l${level}_$buffer_count"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  foreach entry $group {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffer_count
  list [$buffer findITerm A] $x $y
}

set level 0
while {[llength $sinks] > $scan_en_leaf_fanout} {
  set drivers {}
  foreach group [split_group $sinks $scan_en_leaf_fanout] {
    lappend drivers [drive_group $group $level]
  }
  puts "scan_en level $level: [llength $sinks] loads under [llength $drivers] buffers"
  set sinks $drivers
  incr level
}
set root [[$block findBTerm scan_en] getNet]
foreach entry $sinks {
  [lindex $entry 0] connect $root
}

# =============================================================================
# Ties and buffers left without loads
# =============================================================================
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|TIE|HB)} $name]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

global_connect
write_db $out/4_scan_stitch.odb
write_verilog $out/4_scan_stitch.v
