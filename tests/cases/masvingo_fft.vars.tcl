# Top settings of the test cases

# Floorplan
set die_aspect 1.5
set macro_halo 0.5

# Routing
set signal_layers M2-M7
set clock_layers M6-M7

# Scan
set scan_chains {
  clk_core {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]}}
  clk_grid {{scan_in[5] scan_out[5]}}
}
