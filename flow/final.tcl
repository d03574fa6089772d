# Finishing

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/$level.vars.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/scan/enable.tcl
source $flow_dir/ports.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(IN_DB)
read_corner_views
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build_dir/2_floorplan.sdc"}]
set_wire_values
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill every row with plain filler cells of each threshold flavour, since a
# gap takes the flavour of its neighbours. Decap cells are left out, because
# their metal can break spacing to the routed wires.
if {![info exists filler_cells]} {
  set filler_cells [concat {*}[lmap tag $threshold_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
}
filler_placement $filler_cells
global_connect
check_placement

# Check that no site is left empty, by the row widths against the cells in them
set row_length {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_length [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set filled [dict map {y length} $row_length {expr 0}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$master getHeight]} {
    if {[dict exists $filled $y]} {
      dict incr filled $y [expr {[$box xMax] - [$box xMin]}]
    }
  }
}
set empty 0.0
dict for {y length} $row_length {
  set empty [expr {$empty + double($length - [dict get $filled $y]) / $dbu}]
}
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    incr taps
  }
}
puts [format "final: %.3f um of rows left empty, %d taps" $empty $taps]
if {abs($empty) > 0.001} {
  error "final: rows are not filled"
}

# Check the routes and antennas once more
drt::check_drc -output_file $build_dir/7_final.drc.rpt
set handle [open $build_dir/7_final.drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
set antenna_count [check_antennas -report_file $build_dir/7_final.antenna.rpt]
puts "final: $drc_count rule violations, $antenna_count antenna violations"

# Write the layout and the netlist before extraction, which drops the
# router's patches
write_db $::env(OUT_DB)
set final_root [file rootname $::env(OUT_DB)]
write_def $final_root.def
write_verilog -remove_cells $filler_cells $final_root.v
write_sdc $final_root.sdc

# Merge the kit's cell layouts into the GDS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
# Give a partition's abstract and layout by full path, because the merge
# reads LEF paths from the DEF's folder and would place a mirrored
# partition by an empty stand-in
set gds_options {}
foreach file $block_lef_files {
  lappend gds_options --lef [file normalize $file]
}
if {[info exists block_gds_files]} {
  foreach file $block_gds_files {
    lappend gds_options --gds [file normalize $file]
  }
}
set gds_log [exec $python $flow_dir/gds.py $level $final_root.def $final_root.gds {*}$gds_options 2>@1]
puts $gds_log

# Time the extracted layout at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_design_area
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 20 -fields {slew cap fanout} \
    > $build_dir/7_final.$corner.setup.rpt
  report_checks -path_delay min -scene $corner -group_path_count 20 -fields {slew cap fanout} \
    > $build_dir/7_final.$corner.hold.rpt
  puts [format "final: %s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $corner \
    [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
puts [format "final: worst setup slack %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "final: worst hold slack %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
puts [format "final: worst slew behind %s %.1f ps" $scan_enable_port [enable_worst_slew $scan_enable_port]]

# Check that every switching port still has its buffer
set bare [unbuffered_ports $block]
puts "final: [llength $bare] ports without a buffer"

# Measure insertion delay and skew at the slow corner on the extracted wires
foreach {setting value} {clock_latency_limit 315 clock_skew_limit 100} {
  if {![info exists $setting]} {
    set $setting $value
  }
}
if {[info exists block_clock_reports]} {
  source $flow_dir/clock_report_top.tcl
  report_clock_tree_hier $clock_port slow $clock_latency_limit $clock_skew_limit \
    $build_dir/7_final.clock.rpt $block_clock_reports $clock_window $boundary_window
  report_clock_tree_hier $grid_clock_port slow $clock_latency_limit $clock_skew_limit \
    $build_dir/7_final.$grid_clock_port.rpt {} {} {} 0
} else {
  report_clock_tree $clock_port slow $clock_latency_limit $clock_skew_limit $build_dir/7_final.clock.rpt
}

if {$drc_count > 0 || $antenna_count > 0} {
  error "final: $drc_count rule and $antenna_count antenna violations"
}
if {[llength $bare] > 0} {
  error "final: [llength $bare] ports meet logic with no buffer: [lrange $bare 0 9]"
}
