# -----------------------------------------------------------------------------
# tungsten_msb.shift.sdc : top constraints, scan shift mode
# -----------------------------------------------------------------------------
# Times in ps, loads in fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The descriptor and release-order macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_128x64]

# =============================================================================
# Mode
# =============================================================================
# Shift holds scan_en high, so every flop loads its scan input, every clock
# gate is open and the macros are disabled.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# Drivers and loads
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports wr*_ready]
set_load 5  [delete_from_list [all_outputs] [get_ports wr*_ready]]

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# =============================================================================
# Ports
# =============================================================================
# Every port gets 4 ns on the clock of its logic. Chain 12 and APB run on
# pclk, all else on clk.
set pclk_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[12]}]
set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_launch_enable scan_out[12]}]
set clk_inputs   [delete_from_list [all_inputs] [concat $pclk_inputs [get_ports {clk pclk rst_n presetn}]]]
set clk_outputs  [delete_from_list [all_outputs] $pclk_outputs]

set_input_delay  {*}$clk_outside -max 4000 $clk_inputs
set_input_delay  {*}$clk_outside -min 0    $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0    $clk_outputs

# =============================================================================
# Ports on pclk
# =============================================================================
set_input_delay  {*}$pclk_outside -max 4000 $pclk_inputs
set_input_delay  {*}$pclk_outside -min 0    $pclk_inputs
set_output_delay {*}$pclk_outside -max 4000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0    $pclk_outputs

# =============================================================================
# Resets
# =============================================================================
# rst_n and presetn clear their reset synchronizers asynchronously and stay
# high through shift. Each pin keeps a bound of one period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is bounded the same way
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# =============================================================================
# Crossings between clk and pclk
# =============================================================================
# The tester's two shift clocks are not related. Functional crossings keep
# a bound of one shift period, and no chain crosses between them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk likewise
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
