# -----------------------------------------------------------------------------
# settings.tcl : top layout settings by stage
# -----------------------------------------------------------------------------

# =============================================================================
# Libraries
# =============================================================================
set vt_flavors            {LVT SLVT}
set corner_libraries      {slow SS fast FF}
set macro_master          fakeram7_128x64
set slice_master          msb_slice
set site                  asap7sc7p5t
set tap_master            TAPCELL_ASAP7_75t_L

# =============================================================================
# Floorplan
# =============================================================================
set aspect_ratio          2.0
set core_margin           1.08
set slice_channel         6.48
set slice_halo            2.16
set macro_gap             0.48
set row_min_width         14.0
set tap_distance          25

# The strip under the slices keeps four rows below the halo for the
# buffers of their scan_en pins.
set slice_south_gap       3.24

# Above each slice, the halo and twelve rows stay free of cells for the
# escape routes of the slice pins.
set slice_pin_escape      5.40

# Slice corners sit on a common multiple of the site and of the M3 and M5
# pitches, so every copy's pins fall on the top's own tracks.
set slice_grid            0.432
set macro_grid            0.048

# Band sizing
set band_layers           {M4 M6}
set band_track_share      0.60
set band_placed_nets      1434

# Top ends of the slice buses
set slice_port_sides {
  wr*_valid  west
  wr*_bank   west
  wr*_row    west
  wr*_slot   west
  wr*_data   west
  wr*_credit west
  rd_valid   east
  rd_bank    east
  rd_row     east
  rd_data*   east
  ack_*      east
}

# East macros, north to south against the east edge
set east_macros           {u_release_table.u_macro u_descriptor_memory.u_macro}

# =============================================================================
# Pins
# =============================================================================
set west_pin_layers       {M4}
set east_pin_layers       {M4}
set north_pin_layers      {M3}
set south_pin_layers      {M3}
set pin_edge_margin       4.0

# =============================================================================
# Power grid
# =============================================================================
set rail_width            0.018
# The M5 straps stand at the slice's own pitch of 5.4 um. At 10.8 um the
# buffers that repair puts on the band wires at the slice pins, about
# 9 W/mm2 in the first rows above the slices, dropped 6 mV along the rails
# between two straps. M6 stays at 10.8 um, since its straps take band
# tracks and a finer pitch made the band and the die taller.
set strap_m5              {width 0.120 spacing 0.072 pitch 5.4 offset 2.0}
set strap_m6              {width 0.288 spacing 0.096 pitch 10.8 offset 2.0}
set strap_m7              {width 0.544 spacing 0.160 pitch 10.8 offset 4.0}
set strap_m8              {width 1.600 spacing 1.000 pitch 10.8 offset 6.0}
set strap_m9              {width 1.600 spacing 1.000 pitch 10.8 offset 6.0}
set macro_strap_m5        {width 0.120 spacing 0.072 pitch 1.08 offset 0.54}
set macro_strap_m6        {width 0.288 spacing 0.096 pitch 2.16 offset 0.54}
set macro_strap_m7        {width 0.544 spacing 0.160 pitch 5.4 offset 1.08}

# The macro grid keeps the core straps only half the row halo away, so the
# rails of the last row below a macro still meet an M5 strap.
set macro_grid_halo       1.08
set cut_pitch_m6_m7       0.078
set cut_pitch_m8_m9       0.114
set supply_pin_layer      M9

# Supply bumps of each rail, as feed points for the drop analysis
set bump_pitch            40.0
set bump_pad              16.0

# The dense grid puts one more M8 and M9 pair between each two, which
# carries bumps at 60 um within the drop limit. The signal layers below
# are unchanged.
set grid_variant [expr {[info exists ::env(FLOW_GRID_VARIANT)] ? $::env(FLOW_GRID_VARIANT) : ""}]
if {$grid_variant eq "dense"} {
  set strap_m8            {width 1.600 spacing 1.100 pitch 5.4 offset 6.0}
  set strap_m9            {width 1.600 spacing 1.100 pitch 5.4 offset 6.0}
  set bump_pitch          60.0
} elseif {$grid_variant ne ""} {
  error "unknown grid variant $grid_variant"
}

# =============================================================================
# Scan
# =============================================================================
set scan_chains_clk       12
set scan_chain_pclk       12
set scan_chain_limit      1000
set scan_en_leaf_fanout   24
set scan_en_buffer        BUFx4_ASAP7_75t_L
set scan_en_trunk_fanout  8
set scan_en_trunk_buffer  BUFx12f_ASAP7_75t_L
set sync_first_stage      *sync_stage1*

# =============================================================================
# Placement
# =============================================================================
set place_density         0.60

# =============================================================================
# Clock tree
# =============================================================================
set clock_wire_layer      M5
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer     BUFx12_ASAP7_75t_L
set macro_clock_pin       clk
set macro_clock_buffer    BUFx12_ASAP7_75t_L

# =============================================================================
# Timing repair
# =============================================================================
# Margins in ps. The hold margin covers the gap between the estimates and
# extraction at the fast corner.
set setup_margin          20
set hold_margin           9

# Electrical repair aims 15% under the slew limit, since sign-off's
# extraction read a 91 um repair wire in the strip at 345 ps, over the
# 320 ps limit that the flow had met
set slew_margin           15

set hold_cells            {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set scan_en_nets          {scan_en scan_en_*}
set scan_en_cells         {scan_en_l*}

# The routed layout is repaired on its extracted wires. Sign-off read the
# shader inputs' hold up to 7 ps below the flow there (run T17), as it
# counts their budgets from another reference register.
set eco_setup_margin      10
set eco_hold_margin       12

# =============================================================================
# Routing
# =============================================================================
set signal_layers         M2-M7
set clock_layers          M4-M7
set top_routing_layer     M7
set route_iterations      64

# =============================================================================
# Fill
# =============================================================================
set fill_cells            {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# =============================================================================
# Final
# =============================================================================
# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values in ohm per square, so the grid can be analysed.
set strap_resistance      {M8 8.4e-3 M9 8.9e-3}
