# Partition views for the top

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.vars.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(IN_DB)
read_timing_views

# Read the constraints without the port drivers, so that the timing view
# does not count the clock port's driver into every arc
set ::no_port_drivers 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build_dir/2_floorplan.sdc"}]
set_wire_values
estimate_parasitics -placement

# Write the outline, pins and blockages, and the slow corner's timing
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
write_timing_model -library_name ${level}_ss $view_dir/${level}_ss.lib
puts "abstract: wrote $view_dir/$level.lef and $view_dir/${level}_ss.lib"
