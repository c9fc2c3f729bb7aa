# -----------------------------------------------------------------------------
# scan_stitch.tcl : top scan chains by location and the scan_en tree
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock port of a flop, traced back through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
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

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 20 "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

# =============================================================================
# Flops by clock
# =============================================================================
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port $inst]
  if {![dict exists $domains $port]} {
    utl::error FLW 21 "scan flop [$inst getName] is clocked from '$port', not clk or pclk"
  }
  dict lappend domains $port [list $inst {*}[center $inst]]
}
puts "scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains pclk]] on pclk"

# =============================================================================
# Chains
# =============================================================================
# clk flops are cut into vertical stripes of equal count, west to east, one
# chain each. A chain runs north up the west half of its stripe and back
# south down the east half, so it starts and ends near its pins on the
# south edge. The pclk flops make one chain the same way.
proc stripe_order {stripe} {
  set stripe [lsort -integer -index 1 $stripe]
  set half   [expr {[llength $stripe] / 2}]
  set west   [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set east   [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  concat $west $east
}

set chains {}
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set length    [expr {int(ceil([llength $clk_flops] / double($scan_chains_clk)))}]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
  dict set chains $chain [stripe_order [lrange $clk_flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]]
}
dict set chains $scan_chain_pclk [stripe_order [dict get $domains pclk]]

dict for {chain order} $chains {
  # A chain must not end on the first stage of a synchronizer, so such a
  # flop trades places with the one before it.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match $sync_first_stage [[lindex $order $last 0] getName]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set tail  [lrange $order $last+1 end]
    set order [concat [lrange $order 0 $last-1] $tail [list [lindex $order $last]]]
  }

  # scan_in feeds the first SI, each QN the next SI, the last QN scan_out
  set previous [port_net "scan_in\[$chain\]"]
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties scan_out low; the port moves to the last QN
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }

  set first [[lindex $order 0 0] getName]
  set last  [[lindex $order end 0] getName]
  puts "chain $chain: [llength $order] flops, $first to $last"
  dict set chains $chain $order
}

# =============================================================================
# scan_en tree
# =============================================================================
# Placement buffered the old scan_en net, so those buffers go first and
# their loads return to the port net.
proc unbuffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
      continue
    }
    set branch [[$inst findITerm Y] getNet]
    unbuffer $branch
    foreach load [$branch getITerms] {
      if {[$load getInst] ne $inst} {
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $branch
  }
}

set scan_en_net [port_net scan_en]
unbuffer $scan_en_net

# Every flop's SE, every clock gate's SE and the SRAM enable logic hang on
# one buffer tree. The test enable of the clock gates that synthesis
# inferred is tied low, and those gates must open in shift too. Sinks are
# cut in halves along the longer side until a group fits one leaf buffer,
# and the leaf buffers are grouped again under stronger trunk buffers.
set sinks {}
set slice_pins {}
foreach iterm [$scan_en_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
    lappend slice_pins $iterm
  } else {
    $iterm disconnect
    lappend sinks [list $iterm {*}[center [$iterm getInst]]]
  }
}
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

proc drive_group {group name master x y} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $net
  foreach entry $group {
    [lindex $entry 0] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  list [$buffer findITerm A] $x $y
}

proc group_center {group} {
  set xs [lmap entry $group { lindex $entry 1 }]
  set ys [lmap entry $group { lindex $entry 2 }]
  list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set level  0
set fanout $scan_en_leaf_fanout
set master $scan_en_buffer
while {[llength $sinks] > $scan_en_trunk_fanout} {
  set drivers {}
  foreach group [split_group $sinks $fanout] {
    lappend drivers [drive_group $group "scan_en_l${level}_$buffer_count" $master {*}[group_center $group]]
    incr buffer_count
  }
  puts "scan_en level $level: [llength $sinks] loads under [llength $drivers] $master"
  set sinks  $drivers
  set fanout $scan_en_trunk_fanout
  set master $scan_en_trunk_buffer
  incr level
}

# scan_en keeps its functional budget, so the trunk starts at a root
# buffer beside the port, and the slices, whose own trees take most of the
# cycle, get a buffer of their own there.
set port   [$block findBTerm scan_en]
set box    [$port getBBox]
set core   [$block getCoreArea]
set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
set root   [drive_group $sinks scan_en_root $scan_en_trunk_buffer $port_x [$core yMin]]
[lindex $root 0] connect $scan_en_net
puts "scan_en root: [llength $sinks] trunk buffers"

set slice_loads [lmap iterm $slice_pins { list $iterm }]
foreach iterm $slice_pins {
  $iterm disconnect
}
set slice_buffer [drive_group $slice_loads scan_en_slices $scan_en_trunk_buffer $port_x [$core yMin]]
[lindex $slice_buffer 0] connect $scan_en_net
puts "scan_en slices: [llength $slice_pins] pins"

# =============================================================================
# Leftovers
# =============================================================================
# Buffers, inverters and tie cells that now drive nothing go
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
write_db $out/5_scan_stitch.odb
write_verilog $out/5_scan_stitch.v
