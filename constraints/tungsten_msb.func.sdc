# -----------------------------------------------------------------------------
# tungsten_msb.func.sdc : top constraints, functional mode
# -----------------------------------------------------------------------------
# Times in ps, loads in fF, as in the ASAP7 libraries.
source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================
create_clock -name clk  -period 952   [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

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

# The descriptor and release-order macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeram7_128x64]

# =============================================================================
# Drivers and loads
# =============================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports wr*_ready]
set_load 5  [delete_from_list [all_outputs] [get_ports wr*_ready]]

set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# =============================================================================
# Shader write ports (clk)
# =============================================================================
set write_inputs [get_ports {wr*_valid wr*_kind* wr*_tag* wr*_index* wr*_attr* wr*_data*}]
set_input_delay  {*}$clk_outside -max 475 $write_inputs
set_input_delay  {*}$clk_outside -min 0   $write_inputs
set_output_delay {*}$clk_outside -max 475 [get_ports wr*_ready]
set_output_delay {*}$clk_outside -min 0   [get_ports wr*_ready]

# =============================================================================
# Primitive assembly port (clk)
# =============================================================================
set_input_delay  {*}$clk_outside -max 380 [get_ports pa_ready]
set_input_delay  {*}$clk_outside -min 0   [get_ports pa_ready]
set_output_delay {*}$clk_outside -max 380 [get_ports {pa_valid pa_data* pa_keep* pa_first pa_last pa_tag* pa_header*}]
set_output_delay {*}$clk_outside -min 0   [get_ports {pa_valid pa_data* pa_keep* pa_first pa_last pa_tag* pa_header*}]

# =============================================================================
# APB port (pclk)
# =============================================================================
set_input_delay  {*}$pclk_outside -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay  {*}$pclk_outside -min 0    [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$pclk_outside -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr apb_launch_enable}]
set_output_delay {*}$pclk_outside -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr apb_launch_enable}]

# =============================================================================
# Scan ports
# =============================================================================
# Chain 12 runs on pclk, every other chain on clk.
set scan_clk_inputs  [delete_from_list [get_ports {scan_en scan_in*}] [get_ports {scan_in[12]}]]
set scan_clk_outputs [delete_from_list [get_ports scan_out*] [get_ports {scan_out[12]}]]
set_input_delay  {*}$clk_outside  -max 476 $scan_clk_inputs
set_input_delay  {*}$clk_outside  -min 0   $scan_clk_inputs
set_output_delay {*}$clk_outside  -max 476 $scan_clk_outputs
set_output_delay {*}$clk_outside  -min 0   $scan_clk_outputs
set_input_delay  {*}$pclk_outside -max 476 [get_ports {scan_in[12]}]
set_input_delay  {*}$pclk_outside -min 0   [get_ports {scan_in[12]}]
set_output_delay {*}$pclk_outside -max 476 [get_ports {scan_out[12]}]
set_output_delay {*}$pclk_outside -min 0   [get_ports {scan_out[12]}]

# =============================================================================
# Resets
# =============================================================================
# rst_n and presetn clear their reset synchronizers asynchronously. Each pin
# is bounded to one period of its own clock so that the clear reaches every
# synchronizer in the same cycle, and its hold is not checked.
set_max_delay 952 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn likewise, against pclk
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# =============================================================================
# Crossings between clk and pclk
# =============================================================================
# The two clocks are asynchronous. Every crossing ends in a synchronizer or
# in a register that a synchronized handshake qualifies, and is bounded to
# one clk period so that the bits of a qualified word arrive together.
set_max_delay 952 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# pclk to clk likewise, for ENABLE, the slot size and the read request
set_max_delay 952 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
