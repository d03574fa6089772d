# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.vars.tcl
source $flow_dir/scan/swap.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the netlist
read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
set_wire_values

# Measure what will be placed, counting each flop as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name [$master getName]]
  if {$twin ne {} && ![scan_excluded [$inst getName]]} {
    set master [$db findMaster [lindex $twin 0]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %.1f um2 of cells with scan, %.1f um2 of macros" $cell_area $macro_area]

# Size the outline and place macros and pins
set site {}
foreach lib [$db getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
source $flow_dir/floorplan_$level.tcl

# Check that every macro lies in the core and overlaps no other
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
puts "floorplan: [llength $placed_macros] macros inside the core, none overlapping"

# Cut rows around macros and add taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Swap in the scan flops
swap_scan_flops $block

report_design_area
file mkdir $build_dir
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_sdc [file rootname $::env(OUT_DB)].sdc
