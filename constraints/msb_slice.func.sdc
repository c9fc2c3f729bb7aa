# -----------------------------------------------------------------------------
# msb_slice.func.sdc : slice constraints, functional mode
# -----------------------------------------------------------------------------
# Times in ps, loads in fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# =============================================================================
# Clock
# =============================================================================
create_clock -name clk -period 952 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# =============================================================================
# Mode
# =============================================================================
# Functional mode holds scan_en low, and shift mode holds it high. The scan
# enables, the test enables of the clock gates and the forced macro disables
# are therefore static in both modes. The tester holds scan_en stable for a
# whole 10 ns shift cycle on each side of a capture.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The bank macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram_256x64]

# =============================================================================
# Drivers and loads
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]

# =============================================================================
# Write buses (clk)
# =============================================================================
# Every port gets half the period, on both sides of the slice boundary.
set write_inputs [get_ports {wr*_valid wr*_bank* wr*_row* wr*_slot* wr*_data*}]
set_input_delay  {*}$outside -max 476 $write_inputs
set_input_delay  {*}$outside -min 0   $write_inputs
set_output_delay {*}$outside -max 476 [get_ports wr*_credit]
set_output_delay {*}$outside -min 0   [get_ports wr*_credit]

# =============================================================================
# Read port and acknowledges (clk)
# =============================================================================
set_input_delay  {*}$outside -max 476 [get_ports {rd_valid rd_bank* rd_row*}]
set_input_delay  {*}$outside -min 0   [get_ports {rd_valid rd_bank* rd_row*}]
set_output_delay {*}$outside -max 476 [get_ports {rd_data_valid rd_data[*] ack_valid* ack_slot*}]
set_output_delay {*}$outside -min 0   [get_ports {rd_data_valid rd_data[*] ack_valid* ack_slot*}]

# =============================================================================
# Reset and scan (clk)
# =============================================================================
set_input_delay  {*}$outside -max 476 [get_ports {rst_n scan_en scan_in*}]
set_input_delay  {*}$outside -min 0   [get_ports {rst_n scan_en scan_in*}]
set_output_delay {*}$outside -max 476 [get_ports scan_out*]
set_output_delay {*}$outside -min 0   [get_ports scan_out*]
