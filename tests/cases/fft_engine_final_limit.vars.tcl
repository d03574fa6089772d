# Partition settings of the test cases with a limit on the laid-out utilization

# Floorplan
set core_utilization 0.53
set final_utilization_limit 0.535
set die_aspect 1.5
set macro_halo 1.08
set pin_edge right

# Routing
set signal_layers M2-M6
set clock_layers M5-M6

# Scan
set scan_chains {clk_core {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}}
