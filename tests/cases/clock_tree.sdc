# Clock tree case constraints

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_input_delay -clock clk_core 100 [get_ports data_in]
set_output_delay -clock clk_core 100 [get_ports data_out]
