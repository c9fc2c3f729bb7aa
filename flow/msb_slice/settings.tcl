# -----------------------------------------------------------------------------
# settings.tcl : slice layout settings by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Libraries
# =============================================================================
set vt_flavors         {LVT SLVT}
set corner_libraries   {slow SS fast FF}
set macro_master       fakeram_256x64
set site               asap7sc7p5t
set tap_master         TAPCELL_ASAP7_75t_L

# =============================================================================
# Floorplan
# =============================================================================
# Utilization counts cells after the scan swap, and macros, over the core.
set utilization        0.53
set spine_width        49.0
set core_margin        1.08
set north_strip_least  2.16
set macro_gap          0.48
set macro_halo         0.54
set macro_pin_halo     2.16
set tap_distance       25
set scan_area_growth   [expr {0.3645 - 0.2916}]

# =============================================================================
# Pins
# =============================================================================
set pin_layers         {M3 M5}
set pin_edge_margin    2.0

# =============================================================================
# Power grid
# =============================================================================
set rail_width         0.018
# The M5 straps start 1.3 um into the core, so that none crosses the pin
# edge of an east macro at 65.738 um: a strap there put its M4 vias 38 nm
# from the wire ends at the macro pins, under the 40 nm of M4.S.2.
set strap_m5           {width 0.12  spacing 0.072 pitch 5.4 offset 1.300}
set strap_m6           {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set supply_pin_layer   M6

# =============================================================================
# Scan
# =============================================================================
set scan_chains        6
set scan_chain_limit   1000
set scan_en_leaf_fanout 24
set scan_en_buffer     BUFx4_ASAP7_75t_L

# =============================================================================
# Placement
# =============================================================================
set place_density      0.60

# =============================================================================
# Clock tree
# =============================================================================
set clock_wire_layer   M5
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer  BUFx12_ASAP7_75t_L
set macro_clock_pin    clk
set macro_clock_buffer BUFx4_ASAP7_75t_L

# =============================================================================
# Timing repair
# =============================================================================
# Margins in ps. Extraction reads hold at the fast corner up to 4 ps worse
# than the global routes do, and flat timing of the top reads hold inside a
# block 4 to 6 ps worse than the block alone. Repair aims at 9 ps, so that
# the routed slice keeps those 4 to 6 ps.
set setup_margin       20
set hold_margin        9
set hold_cells         {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# The ECO on the extracted routed layout repairs hold below 8 ps at each
# corner on its own, and may spend setup down to 10 ps
set eco_setup_margin   10
set eco_hold_margin    8

# =============================================================================
# Routing
# =============================================================================
set signal_layers      M2-M6
set clock_layers       M4-M6
set top_routing_layer  M6
set routing_adjustment 0.25
set route_iterations   64

# =============================================================================
# Fill
# =============================================================================
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
