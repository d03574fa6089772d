# masvingo_fft constraints

# Pick the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "masvingo_fft.sdc: unknown mode $mode"
}

# Take the functional clk_core period in ps, which sets every budget that is a share of it
if {[info exists ::CLK_CORE_PERIOD]} {
    set func_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)]} {
    set func_period $::env(CLK_CORE_PERIOD)
} else {
    error "masvingo_fft.sdc: CLK_CORE_PERIOD is not set"
}
if {![string is double -strict $func_period] || $func_period <= 0} {
    error "masvingo_fft.sdc: clk_core period $func_period is not a time in ps"
}

# clk_core
set core_period [expr {$mode eq "shift" ? 10000 : $func_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_grid
set grid_period [expr {$mode eq "shift" ? 10000 : 1250}]
create_clock -name clk_grid -period $grid_period [get_ports clk_grid]
set_clock_uncertainty -setup 37 [get_clocks clk_grid]
set_clock_uncertainty -hold 10 [get_clocks clk_grid]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en at 0 in func and at 1 in shift, because it selects the scan path of every flip-flop and opens every clock gate
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the staging SRAMs by 10% more, because their only timing view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drive the inputs and load the outputs
set net_inputs [get_ports {net_in_valid net_in_head net_in_vc* net_in_flit* net_out_credit*}]
set net_outputs [get_ports {net_in_credit* net_out_valid net_out_head net_out_vc* net_out_flit*}]
set grid_inputs [get_ports {grid_in_valid grid_in_data* grid_out_ready}]
set grid_outputs [get_ports {grid_in_ready grid_out_valid grid_out_data*}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
        [get_ports {clk_core clk_grid net_in_valid net_in_head net_in_vc* net_in_flit* net_out_credit* grid_in_valid grid_in_data* grid_out_ready rst_core_n rst_grid_n scan_en scan_in*}]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Network port
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 400 $net_inputs
set_input_delay {*}$outside -min 0 $net_inputs
set_output_delay {*}$outside -max 400 $net_outputs
set_output_delay {*}$outside -min 0 $net_outputs

# Scan chains 0 to 4 on clk_core
set_input_delay {*}$outside -max 400 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 400 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# Grid port
set outside [at_mean_arrival clk_grid]
set_input_delay {*}$outside -max 600 $grid_inputs
set_input_delay {*}$outside -min 0 $grid_inputs
set_output_delay {*}$outside -max 600 $grid_outputs
set_output_delay {*}$outside -min 0 $grid_outputs

# Scan chain 5 on clk_grid
set_input_delay {*}$outside -max 600 [get_ports {scan_in[5]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[5]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[5]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[5]}]

# Bound the resets to one functional clk_core period, because both are asynchronous and each reaches the reset synchronizers of both domains
set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_core_n rst_grid_n}]
# Leave the resets without a hold check, since the synchronizers take their release
set_false_path -hold -from [get_ports {rst_core_n rst_grid_n}]

# Bound the crossings into clk_grid to one functional clk_core period, because Gray pointers, reset lines and the FIFO words they qualify reach it through sync_2ff
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_grid]
# Leave the crossings into clk_grid without a hold check, since the two clocks are asynchronous
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_grid]

# Bound the crossings into clk_core to one functional clk_core period, because Gray pointers, reset lines and the FIFO words they qualify reach it through sync_2ff
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk_grid] -to [get_clocks clk_core]
# Leave the crossings into clk_core without a hold check, since the two clocks are asynchronous
set_false_path -hold -from [get_clocks clk_grid] -to [get_clocks clk_core]
