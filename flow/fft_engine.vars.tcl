# Engine partition settings

# Floorplan
set core_utilization 0.53
set die_aspect 1.5
set core_margin 1.08
set macro_halo 1.08
set macro_x_step 0.432
set macro_y_step 2.16
set pin_layer M4
set m6_track_offset 0.020
set pin_edge right
set clock_port clk_core

# Bank pairs from west to east, each as {west bank, east bank} by the RTL's
# bank index: pair P (banks 4 and 5), W (2 and 3) and L (0 and 1). The
# landing pair stands next to the spine edge, where the landing bus comes in,
# and the W pair, which the butterfly touches most, in the middle.
set bank_pattern {*g_bank\[%d\]*}
set bank_pairs {{4 5} {2 3} {0 1}}
set bank_back_gap 2.16
set bank_east_gap 0

# Taps
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set reserved_layer M6
set m6_tracks_per_strap 3
set m6_strap_pitch 5.376
set m5_m6_via VIA56
set m5_m6_via_shift 0.03

# Placement and routing
set signal_layers M2-M6
set clock_layers M5-M6
set place_density 0.62
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG*}
set port_buffer_cell BUFx4_ASAP7_75t_R

# Clock trunk cells stand clear of the M5 straps by the spacing beside a
# strap wider than one track (0.072 um), half a track (0.012 um) and one
# track pitch (0.048 um), so that the M5 tracks over their pins and one more
# on each side are free. Cells of one trunk net stand 1 um apart.
set trunk_keepout_layers {M5}
set trunk_keepout_margin 0.132
set trunk_pair_gap 1.0

# Scan
set scan_enable_port scan_en
set scan_enable_max_loads 32
set scan_exclude_patterns {*reset_sync*}
set scan_sync_patterns {*sync*stage1*}
set scan_chains {
  clk_core {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
  }
}
set scan_chain_blocks {}
set block_scan_chains 0
set scan_band_height 5.4
set scan_out_buffer BUFx2_ASAP7_75t_R
