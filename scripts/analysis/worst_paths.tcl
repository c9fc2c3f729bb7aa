# -----------------------------------------------------------------------------
# worst_paths.tcl : worst setup and hold paths of one mode and corner
# -----------------------------------------------------------------------------
set platform $::env(PATHS_PLATFORM)
set corner   $::env(PATHS_CORNER)

# =============================================================================
# Libraries
# =============================================================================
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
foreach library $::env(PATHS_LIBERTY) {
  read_liberty $library
}

# =============================================================================
# Design as sign-off read it
# =============================================================================
# The effective SDC of a sign-off session is written in ns and fF
read_verilog $::env(PATHS_NETLIST)
link_design $::env(PATHS_TOP)
read_spef $::env(PATHS_SPEF)
set_cmd_units -time ns -capacitance fF
read_sdc $::env(PATHS_SDC)
set_cmd_units -time ps -capacitance fF

# A clock gate whose SE is held at 1 passes no edge here, which would leave
# every gated register of the shift mode untimed. That mode is read without
# the case analysis on scan_en, so its scan and functional paths are timed
# together at the shift clock. The tester holds scan_en for a whole shift
# cycle on each side of a capture, so no path starts at it.
foreach port $::env(PATHS_RELEASE) {
  unset_case_analysis [get_ports $port]
  set_false_path -from [get_ports $port]
}

# =============================================================================
# Paths
# =============================================================================
foreach {check kind} {setup max hold min} {
  report_checks -path_delay $kind -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
    -unique_paths_to_endpoint -fields {input_pins} -format full_clock_expanded -digits 1 \
    > $::env(PATHS_OUT).$check.rpt
  puts "$check: [format %.1f [expr {[sta::worst_slack_cmd $kind] * 1e12}]] ps"
}
