# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level at the slow corner
# -----------------------------------------------------------------------------
# Settings from the environment
set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set platform  $::env(SYNTH_PLATFORM)
set sources   $::env(SYNTH_SOURCES)
set sdc       $::env(SYNTH_SDC)
set macros    $::env(SYNTH_MACROS)
set boxes     [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]
set threads   [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]
set effort    [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]

file mkdir $out
set_thread_count $threads

# =============================================================================
# Libraries
# =============================================================================
# LVT comes first and sets the units. SLVT is offered beside it and its share
# of instances is checked after the run against the 32% ceiling.
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# =============================================================================
# Cells
# =============================================================================
# DFFHQx4 and the falling-edge flops have no rising scan twin, so every flop
# must be a DFFHQN that the layout can swap for an SDFH. Scan flops and
# latches come later or never. The weak x1p and xp cells stay barred as in
# the kit's own flow.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  DFFHQx4*
  DFFL*
  DHL*
  DLL*
  ICGx*DC*
}

# =============================================================================
# Design
# =============================================================================
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$box_options {*}$sources

# Registers pair by name with the RTL, none held inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates beyond the instantiated wrappers
set_clock_gating -cells ICGx1_ASAP7_75t_L

read_sdc -read_dir /opt/signoff $sdc

# Clock gates of the msb_clock_gate wrapper stay, even where an enable looks constant
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "kept clock gates: [llength $gates]"

# =============================================================================
# Synthesis
# =============================================================================
synthesize -effort $effort -stages $out/stages
write_hints $out/hints

# =============================================================================
# Results
# =============================================================================
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_self_check > $out/self_check.rpt
