# fft_engine constraints

# Pick the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "fft_engine.sdc: unknown mode $mode"
}

# Take the functional clk_core period in ps, which sets every budget that is a share of it
if {[info exists ::CLK_CORE_PERIOD]} {
    set func_period $::CLK_CORE_PERIOD
} elseif {[info exists ::env(CLK_CORE_PERIOD)]} {
    set func_period $::env(CLK_CORE_PERIOD)
} else {
    error "fft_engine.sdc: CLK_CORE_PERIOD is not set"
}
if {![string is double -strict $func_period] || $func_period <= 0} {
    error "fft_engine.sdc: clk_core period $func_period is not a time in ps"
}

# clk_core
set core_period [expr {$mode eq "shift" ? 10000 : $func_period}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set core_setup_uncertainty 30
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Propagate the clock once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan_en at 0 in func and at 1 in shift, because it selects the scan path of every flip-flop and opens every clock gate
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Derate the SRAMs by 10% more, because their only timing view is typical
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Drive the inputs and load the outputs
set engine_inputs [get_ports {clk_core rst_core_n ctl_* land_valid land_pair land_slot* land_index* land_data* scan_en scan_in*}]
set engine_outputs [get_ports {res_* sts_* land_ready scan_out*}]
if {![info exists ::no_port_drivers] || !$::no_port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $engine_inputs
}
set_load 10 $engine_outputs

# Budget the boundary against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Every engine port is registered on the engine's side and faces the top's spine
# logic on the other. A crossing path is a clock-to-output (about 60 ps at SS),
# up to 150 um of buffered wire on one side or the other and a setup (about 30
# ps). Half of the functional period less the setup uncertainty, rounded up to
# 20 ps, goes outside and the rest inside: 500 and 470 ps at 1,000 ps, 440 and
# 439 ps at 909 ps. The shift mode keeps the functional budgets.
set boundary_budget [expr {20 * int(ceil(($func_period - $core_setup_uncertainty) / 40.0))}]
set landing_inputs [get_ports {land_valid land_pair land_slot* land_index* land_data*}]
set_input_delay {*}$outside -max $boundary_budget [get_ports {rst_core_n ctl_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_core_n ctl_*}]
set_input_delay {*}$outside -max $boundary_budget $landing_inputs
set_input_delay {*}$outside -min 0 $landing_inputs
set_output_delay {*}$outside -max $boundary_budget [get_ports {res_* sts_* land_ready}]
set_output_delay {*}$outside -min 0 [get_ports {res_* sts_* land_ready}]

# Scan ports
set_input_delay {*}$outside -max $boundary_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $boundary_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
