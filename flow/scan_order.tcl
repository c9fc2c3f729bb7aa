# -----------------------------------------------------------------------------
# scan_order.tcl : chain order by clock net after the tree
# -----------------------------------------------------------------------------
# Sourced by each level's clock tree stage once the tree stands. The stitch
# ran before the tree and ordered each chain by location alone, so
# neighbours on a chain often hang on different gated branches. Such a shift
# path has a launch and a capture clock that part high in the tree, where
# the early and late derates and the skew between branches add up to 40 to
# 80 ps at the fast corner, and it took hold buffers. Each chain keeps its
# flops, its head and its last flop, and is ordered again so that the flops
# of one clock net follow each other, net by net in the order of the stitch.

# The flop whose SI the net drives, if any
proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc scan_clock_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

# Clock nets from the port down to the flop, through buffers and gates
proc scan_clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $path] < 32} {
    set path [linsert $path 0 [$net getName]]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm CLK]
    if {$input eq "NULL"} {
      set input [[$driver getInst] findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# Flops grouped by their clock path, level by level from the port, each
# group in the order in which the stitch first reaches it
proc scan_group {entries level} {
  set groups [dict create]
  set done {}
  foreach entry $entries {
    set path [lindex $entry 1]
    if {$level >= [llength $path]} {
      lappend done $entry
    } else {
      dict lappend groups [lindex $path $level] $entry
    }
  }
  set ordered $done
  dict for {net members} $groups {
    lappend ordered {*}[expr {[llength $members] > 1 ? [scan_group $members [expr {$level + 1}]] : $members}]
  }
  return $ordered
}

proc order_scan_chains {block} {
  set total_before 0
  set total_after  0
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$port getName] -> chain]} {
      continue
    }

    # Head: the port net, or the net behind its input buffers. A port that
    # feeds a slice carries the slice's own chain, which stays as it is.
    set head [$port getNet]
    set first [scan_next $head]
    while {$first eq ""} {
      set buffer ""
      foreach iterm [$head getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} {
        break
      }
      set head [[$buffer findITerm Y] getNet]
      set first [scan_next $head]
    }
    if {$first eq ""} {
      puts "scan order: [$port getName] reaches no scan flop of this level, left as stitched"
      continue
    }

    # Flops in stitch order, up to the net that leaves for scan_out
    set order {}
    set inst $first
    while {$inst ne ""} {
      lappend order $inst
      if {[llength $order] > 100000} {
        utl::error FLW 41 "chain $chain does not end"
      }
      set inst [scan_next [[$inst findITerm QN] getNet]]
    }
    # Flops of one clock net together, and nets of one branch together. The
    # last flop stays last, so the tail to scan_out is not touched.
    set tail [lindex $order end]
    set groups [dict create]
    foreach inst $order {
      dict lappend groups [scan_clock_net $inst] $inst
    }
    set entries [lmap inst [lrange $order 0 end-1] { list $inst [scan_clock_path $inst] }]
    set reordered [lmap entry [scan_group $entries 0] { lindex $entry 0 }]
    lappend reordered $tail

    # Hops between clock nets, before and after
    set before 0
    set after  0
    foreach earlier [lrange $order 0 end-1] later [lrange $order 1 end] {
      incr before [expr {[scan_clock_net $earlier] ne [scan_clock_net $later]}]
    }
    foreach earlier [lrange $reordered 0 end-1] later [lrange $reordered 1 end] {
      incr after [expr {[scan_clock_net $earlier] ne [scan_clock_net $later]}]
    }
    incr total_before $before
    incr total_after  $after

    # Stitch again: the head feeds the first SI, each QN the next SI
    foreach inst $order {
      [$inst findITerm SI] disconnect
    }
    set previous $head
    foreach inst $reordered {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    puts [format "scan order: chain %d, %d flops on %d clock nets, %d hops between nets, before %d" \
      $chain [llength $reordered] [dict size $groups] $after $before]
  }
  puts "scan order: $total_after hops between clock nets in all chains, before $total_before"
}
