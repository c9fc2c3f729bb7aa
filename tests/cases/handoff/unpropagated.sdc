# -----------------------------------------------------------------------------
# unpropagated.sdc : the same, read back with clk left ideal
# -----------------------------------------------------------------------------
current_design msb_slice
create_clock -name clk -period 952.000 [get_ports {clk}]
set_clock_uncertainty -setup 30.000 clk
set_clock_uncertainty -hold 8.000 clk
set_input_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bank1.u_queue.entry_data[1][124]$_DFFE_PP_/CLK}] [get_ports {rd_bank[0]}]
set_input_delay 476.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bank1.u_queue.entry_data[1][124]$_DFFE_PP_/CLK}] [get_ports {rd_bank[0]}]
set_output_delay 0.000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_bank1.u_queue.entry_data[1][124]$_DFFE_PP_/CLK}] [get_ports {rd_data_valid}]
set_output_delay 476.000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_bank1.u_queue.entry_data[1][124]$_DFFE_PP_/CLK}] [get_ports {rd_data_valid}]
set_case_analysis 0 [get_ports {scan_en}]
