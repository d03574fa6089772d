# Placement

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.vars.tcl
source $flow_dir/scan/stitch.tcl
source $flow_dir/scan/enable.tcl
source $flow_dir/ports.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(IN_DB)
read_timing_views
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build_dir/2_floorplan.sdc"}]
set_wire_values
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Pad the cells with many pins, as the manufacturability rules ask
set mfg_dir $build_dir/mfg
if {![file exists $mfg_dir/padding.tcl]} {
  error "place: $mfg_dir/padding.tcl is missing, so the cell padding cannot be applied"
}
source $mfg_dir/padding.tcl

# Buffer the ports, which sign-off expects at every switching port
buffer_ports -buffer_cell $port_buffer_cell

# Seed the top's own units at random inside their guide boxes, so that
# placement starts from the floorplan's arrangement and may still move them
set placement_options {}
if {[info exists unit_regions]} {
  set core [$block getCoreArea]
  set spine_left [$core xMin]
  set spine_right [$core xMax]
  set strip_bottom [$core yMin]
  foreach {name orient} $partitions {
    set box [[$block findInst $name] getBBox]
    if {[string match *w $name]} {
      set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
      set spine_right [expr {min($spine_right, [$box xMin])}]
    }
    set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  }
  set spine_width [expr {$spine_right - $spine_left}]
  set guide_boxes [dict create \
    strip [list [expr {$spine_left - $spine_width / 2}] $strip_bottom [expr {$spine_right + $spine_width / 2}] [$core yMax]] \
    strip_west [list [$core xMin] $strip_bottom [expr {([$core xMin] + $spine_left) / 2}] [$core yMax]] \
    spine [list $spine_left [$core yMin] $spine_right $strip_bottom]]
  expr {srand(1)}
  foreach {prefix region} $unit_regions {
    lassign [dict get $guide_boxes $region] x0 y0 x1 y1
    set seeded 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match $prefix.* [string map {\\ {}} [$inst getName]]]} {
        $inst setLocation [expr {$x0 + round(rand() * ($x1 - $x0))}] [expr {$y0 + round(rand() * ($y1 - $y0))}]
        $inst setPlacementStatus PLACED
        incr seeded
      }
    }
    if {$seeded == 0} {
      error "place: no cell of $prefix for the $region guide"
    }
    puts "place: $seeded cells of $prefix seeded in the $region guide"
  }
  lappend placement_options -skip_initial_place
}

# Place for timing
global_placement -timing_driven -density $place_density {*}$placement_options

# Stitch the scan chains by location, one clock domain at a time
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq {}} {
      error "place: no clock port found for scan flop [$inst getName]"
    }
    dict lappend domains $source $inst
  }
}
set chain_specs {}
dict for {clock ports} $scan_chains {
  if {![dict exists $domains $clock]} {
    error "place: no scan flops on $clock"
  }
  set chains [order_chains [dict get $domains $clock] [llength $ports] \
    [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]]
  foreach chain $chains port_pair $ports {
    lassign $port_pair in_port out_port
    set partition {}
    if {[dict exists $scan_chain_blocks $in_port]} {
      set partition [dict get $scan_chain_blocks $in_port]
    }
    set chain [keep_sync_off_end $chain]
    link_chain $block $chain $in_port $out_port $partition
    puts "scan: $clock chain $in_port to $out_port, [llength $chain] flops [expr {$partition eq {} ? {} : "and $partition"}]"
    lappend chain_specs [list $in_port $out_port $partition $chain]
  }
  set domains [dict remove $domains $clock]
}
if {[dict size $domains] > 0} {
  error "place: scan flops on clocks without chains: [dict keys $domains]"
}
write_chain_list $build_dir/scan_chains.txt $chain_specs

# Buffer the ports again where timing-driven placement took their buffers
# out as inner buffers, and where stitching joined a scan port straight to
# a flop
set clock_ports [list $clock_port]
if {[info exists grid_clock_port]} {
  lappend clock_ports $grid_clock_port
}
set rebuffered [buffer_bare_ports $block $port_buffer_cell $clock_ports]
puts "place: [llength $rebuffered] ports buffered again: [lrange $rebuffered 0 9]"

# Connect the supplies of the cells that stitching and buffering added
global_connect

# Repair slew, load and fanout, including the scan enable tree
estimate_parasitics -placement
set enable_slew [repair_design_enable_free $scan_enable_port]
puts [format "place: worst slew behind %s %.1f ps" $scan_enable_port $enable_slew]

# Legalize
detailed_placement
improve_placement
check_placement

# Report placed timing at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  > $build_dir/4_place.timing.rpt
report_checks -path_delay max -format end -group_path_count 200 > $build_dir/4_place.ends.rpt
puts [format "place: worst setup slack %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

# List the endpoints that no constraint times
check_setup -verbose -unconstrained_endpoints > $build_dir/4_place.unconstrained.rpt
set unconstrained 0
set report [open $build_dir/4_place.unconstrained.rpt]
foreach line [split [read $report] "\n"] {
  regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $line -> unconstrained
}
close $report
puts "place: $unconstrained unconstrained endpoints"
if {$unconstrained > 0} {
  error "place: $unconstrained endpoints are not timed by any constraint, see 4_place.unconstrained.rpt"
}

# Count the threshold flavours, which the SLVT share is judged on
set flavours {R 0 L 0 SL 0}
set cell_total 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> flavour] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavours $flavour
    incr cell_total
  }
}
dict for {flavour count} $flavours {
  puts [format "place: %-2s %6d cells, %5.1f%%" $flavour $count [expr {100.0 * $count / $cell_total}]]
}
if {100.0 * [dict get $flavours SL] / $cell_total > $slvt_max_percent} {
  error "place: SLVT cells exceed $slvt_max_percent% of the cells"
}

# Check that every switching port has its buffer
set bare [unbuffered_ports $block $clock_ports]
if {[llength $bare] > 0} {
  error "place: [llength $bare] ports meet logic with no buffer: [lrange $bare 0 9]"
}

# Check that the scan enable got its buffer tree
set enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
puts "place: $scan_enable_port drives $enable_loads pins directly"
if {$enable_loads > $scan_enable_max_loads} {
  error "place: $scan_enable_port drives $enable_loads pins, so it has no buffer tree"
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# Route globally on the side to judge congestion, without keeping the routes
global_route -allow_congestion -verbose -congestion_report_file $build_dir/4_place.congestion.rpt
