# -----------------------------------------------------------------------------
# unconstrained.sdc : slice clock and inputs, outputs left without delay
# -----------------------------------------------------------------------------
create_clock -name clk -period 952 [get_ports clk]
set_input_delay -clock clk 476 [delete_from_list [all_inputs] [get_ports clk]]
