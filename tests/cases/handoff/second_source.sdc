# -----------------------------------------------------------------------------
# second_source.sdc : slice constraints that source a second file
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
source constraints/msb_slice.budgets.tcl

create_clock -name clk -period 952 [get_ports clk]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 476 [get_ports rd_bank*]
