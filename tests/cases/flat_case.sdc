# Flat timing case constraints

# Pick the period by mode, a tight one to see setup fail
set period [expr {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "tight" ? 20 : 1000}]
create_clock -name clk_core -period $period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay 30 -clock clk_core [get_ports din]
set_output_delay 0 -clock clk_core [get_ports dout]
set_load 2 [get_ports dout]
