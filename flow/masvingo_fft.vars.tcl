# Top level settings

# Partition views, from the engine's own build. The abstract is the copy
# with its supply ports cut at the M7 strap pitch, which make writes.
set block_view_dir [expr {[info exists ::env(BLOCK_VIEW_DIR)] ? $::env(BLOCK_VIEW_DIR) \
  : [file join [file dirname $::env(BUILD_DIR)] fft_engine views]}]
set block_lef_files [list [file join $::env(BUILD_DIR) engine fft_engine.lef]]
set block_lib_files [list $block_view_dir/fft_engine_ss.lib]
set block_gds_files [list [file join [file dirname $block_view_dir] 7_final.gds]]

# Floorplan
set die_aspect 1.5
set core_margin 1.08
set top_utilization 0.45
set channel_width 4.32
set min_spine_width 40.0
set grid_pin_pitch 0.096
set macro_halo 1.08
set pin_layer_north M5
set pin_layer_west M4
set m6_track_offset 0.020
set partitions {
  u_engine_nw R0
  u_engine_ne MY
  u_engine_sw MX
  u_engine_se R180
}
set staging_pattern {*u_out_path*}
set north_ports {net_* clk_core rst_core_n scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
set west_ports {grid_* clk_grid rst_grid_n scan_in[5] scan_out[5]}

# Soft guides for the top's own units, by instance prefix
set unit_regions {
  u_net_rx strip
  u_net_tx strip
  u_cfg strip
  u_grid_if strip_west
  u_rx_steer spine
  u_out_path spine
  u_pass_ctl spine
}

# Taps
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_R

# Placement and routing
set signal_layers M2-M7
set clock_layers M6-M7
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG*}
set port_buffer_cell BUFx4_ASAP7_75t_R

# Clock tree. The top's sinks are balanced to the partitions' mean, with
# each partition's sinks taken from its own clock report. A staging bank's
# clock pin gets a BUFx8 of its own whatever its neighbour leaf has, because
# a BUFx4 into the bank's 25 fF pin left it 20 ps behind the registers.
set clock_port clk_core
set sram_clock_buffer BUFx8_ASAP7_75t_L
set grid_clock_port clk_grid
set clock_latency_limit 600
set clock_skew_limit 100
set clock_window {-50 20}
# Derived in the specification, Clock tree, Boundary window
set boundary_window {-34 0}
set trunk_keepout_layers {M5 M6}
set trunk_keepout_margin 0.3
set trunk_pair_gap 1.0
set block_clock_reports [list fft_engine [file join [file dirname $block_view_dir] 7_final.clock.rpt]]

# Scan
set scan_enable_port scan_en
set scan_enable_max_loads 32
set scan_exclude_patterns {*reset_sync*}
set scan_sync_patterns {*sync*stage1*}
set scan_chains {
  clk_core {
    {scan_in[0] scan_out[0]}
    {scan_in[1] scan_out[1]}
    {scan_in[2] scan_out[2]}
    {scan_in[3] scan_out[3]}
    {scan_in[4] scan_out[4]}
  }
  clk_grid {
    {scan_in[5] scan_out[5]}
  }
}
set scan_chain_blocks {
  scan_in[0] u_engine_nw
  scan_in[1] u_engine_ne
  scan_in[2] u_engine_sw
  scan_in[3] u_engine_se
}
set block_scan_chains 2
set scan_band_height 5.4
set scan_out_buffer BUFx2_ASAP7_75t_R

# Power grid
set reserved_layer M7
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set m7_tracks_per_strap 3
set m7_strap_pitch 5.376
set m6_m7_via VIA67
set m6_m7_cut_pitch 0.078
set mesh_width 1.6
set mesh_spacing 1.0
set mesh_pitch 10.8
set mesh_offset 2.0
set m8_m9_cut_pitch 0.114
