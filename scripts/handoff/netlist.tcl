# -----------------------------------------------------------------------------
# netlist.tcl : routed netlist with supply pins and physical cells
# -----------------------------------------------------------------------------
# Taps and fill stay in, for layout-versus-schematic checks
read_db $::env(HANDOFF_DB)
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances written to $::env(HANDOFF_NETLIST)"
