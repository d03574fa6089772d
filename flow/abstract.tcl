# Partition views for the top

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/$level.vars.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Load one corner only. With several loaded, every timing view gets the
# slow corner's clock to output, which would hide hold misses at the top.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
if {![dict exists {ss SS tt TT ff FF} $corner]} {
  error "abstract: unknown corner $corner"
}
read_db $::env(IN_DB)
read_corner_library [dict get {ss SS tt TT ff FF} $corner]
if {[sta::multi_scene]} {
  error "abstract: more than one corner is loaded, so the $corner view would take another corner's delays"
}
set block [ord::get_db_block]

# Propagate the clocks of a routed layout and time its extracted wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed

# Read the constraints without the port drivers, so that the timing view
# does not count the clock port's driver into every arc
set ::no_port_drivers 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build_dir/2_floorplan.sdc"}]
set_wire_values
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# Write the outline, pins and blockages once, and this corner's timing
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
  puts "abstract: wrote $view_dir/$level.lef"
}
write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib
puts "abstract: wrote $view_dir/${level}_$corner.lib from the [expr {$routed ? {extracted} : {placed}}] layout"
