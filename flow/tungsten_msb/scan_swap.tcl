# -----------------------------------------------------------------------------
# scan_swap.tcl : plain flops replaced by scan flops
# -----------------------------------------------------------------------------
source [file dirname [info script]]/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# =============================================================================
# Swap
# =============================================================================
# Each DFFHQN becomes the SDFH of the same drive and Vt under its own name.
# Flops with an asynchronous clear (the reset synchronizers and the enable
# synchronizer of the APB block) have no scan twin and stay off the chains. SE and SI stay open until the chains are stitched.
set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match DFFASR* [$master getName]]} {
    lappend unscanned [$inst getName]
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin {CLK D QN} {
    [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

global_connect
puts "scan flops: $swapped"
puts "flops without a scan twin: [llength $unscanned]"
foreach name [lsort $unscanned] {
  puts "  $name"
}

write_db $out/3_scan_swap.odb
