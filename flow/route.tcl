# Routing

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/$level.vars.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(IN_DB)
read_corner_views
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build_dir/2_floorplan.sdc"}]
set_wire_values
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set mfg_dir $build_dir/mfg
if {![file exists $mfg_dir/trunk_layers.tcl]} {
  error "route: $mfg_dir/trunk_layers.tcl is missing, so the trunk layers cannot be set"
}
source $mfg_dir/trunk_layers.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/trunk.tcl
source $flow_dir/scan/enable.tcl

# Pad the cells with many pins and the trunk's cells for the legalizations
# after repair, since padding is not kept in the database
if {![file exists $mfg_dir/padding.tcl]} {
  error "route: $mfg_dir/padding.tcl is missing, so the cell padding cannot be applied"
}
source $mfg_dir/padding.tcl

# Take a quarter of the reserved layer's capacity away, because the global
# router does not count the reserved-track obstructions
foreach {setting value} {
  reserved_adjustment 0.25 setup_margin 5 hold_margin 5 port_hold_margin 20 port_hold_buffer BUFx2_ASAP7_75t_R
  clock_trunk_padding 6 trunk_repair_rounds 3
} {
  if {![info exists $setting]} {
    set $setting $value
  }
}
set_global_routing_layer_adjustment $reserved_layer $reserved_adjustment
pad_clock_trunk $block $clock_port $clock_trunk_padding
if {[info exists grid_clock_port]} {
  pad_clock_trunk $block $grid_clock_port $clock_trunk_padding
}

# Route globally
global_route -congestion_report_file $build_dir/6_route.congestion.rpt -verbose

# Repair setup and hold on the global routes, and route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
set enable_slew [repair_design_enable_free $scan_enable_port]
puts [format "route: worst slew behind %s %.1f ps" $scan_enable_port $enable_slew]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Give the paths from the input ports 20 ps of hold margin. Sign-off counts
# port delays from a mean clock arrival that it works out one corner at a
# time, and that came out up to 14 ps earlier than in this session.
for {set round 1} {$round <= 3} {incr round} {
  set port_ends {}
  foreach corner {slow fast} {
    foreach end [find_timing_paths -path_delay min -from [all_inputs] -slack_max $port_hold_margin \
        -group_path_count 1000 -endpoint_path_count 1 -scene $corner] {
      set pin [get_property $end endpoint]
      dict set port_ends [get_full_name $pin] $pin
    }
  }
  if {[dict size $port_ends] == 0} {
    break
  }
  foreach pin [dict values $port_ends] {
    insert_buffer -buffer_cell $port_hold_buffer -load_pins $pin -buffer_name port_hold -net_name port_hold_net
  }
  puts "route: round $round, [dict size $port_ends] input port ends under $port_hold_margin ps of hold slack buffered"
}

# Legalize the repairs around the trunk's cells, which stay clear of the
# straps and of each other
set trunk_ports [list $clock_port]
if {[info exists grid_clock_port]} {
  lappend trunk_ports $grid_clock_port
}
lassign [hold_trunk_cells $block $trunk_ports $trunk_keepout_layers $trunk_keepout_margin $trunk_pair_gap \
  $clock_trunk_padding] held_cells moved stuck
puts "route: [llength $held_cells] trunk cells held, [llength $moved] moved ([lrange $moved 0 4]), [llength $stuck] without a clear place"
detailed_placement
release_cells $held_cells
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "route: worst setup slack %.1f ps, TNS %.1f ps on the global routes" \
  [worst_slack -max] [total_negative_slack -max]]
puts [format "route: worst hold slack %.1f ps, TNS %.1f ps on the global routes" \
  [worst_slack -min] [total_negative_slack -min]]

# Route the trunk first, held to its layers but for the ways into pins
lassign [clock_trunk $block $clock_port] trunk_nets trunk_cells
if {[info exists partitions]} {
  foreach {name orient} $partitions {
    lappend trunk_nets [[[$block findInst $name] findITerm $clock_port] getNet]
  }
}
if {[info exists grid_clock_port]} {
  lassign [clock_trunk $block $grid_clock_port] grid_trunk_nets grid_trunk_cells
  set trunk_nets [concat $trunk_nets $grid_trunk_nets]
}
set_net_routing -layers $clock_layers [lmap net $trunk_nets {sta::find_net [$net getName]}]
puts "route: [llength $trunk_nets] trunk nets routed first"
detailed_route -output_drc $build_dir/6_route.drc.rpt -verbose 1 \
  -first_nets [lmap net $trunk_nets {$net getName}]

# Route again the trunk nets that left their layers away from a pin, where
# a cell under a strap or a wire in the way forced a detour below them.
# Each round takes the failing trunk nets and the signal nets within 1 um
# of their failing shapes off, and routes the trunk nets first. The rule
# report judges what is left.
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set repair_lefs [concat $block_lef_files [lmap macro $macro_names {file join $platform_dir lef $macro.lef}]]
proc find_net_named {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}
for {set round 1} {1} {incr round} {
  write_def $build_dir/6_route.trunk.def
  if {[catch {exec $python $flow_dir/trunk_repair.py $level $build_dir/6_route.trunk.def \
      $build_dir/6_route.trunk.txt {*}$repair_lefs 2>@1} listed]} {
    puts $listed
    error "route: the trunk nets could not be listed"
  }
  set handle [open $build_dir/6_route.trunk.txt]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set failing {}
  set around {}
  foreach line $lines {
    if {$line eq {}} {
      continue
    }
    lassign $line kind name
    set net [find_net_named $block $name]
    if {$net eq "NULL"} {
      error "route: no net $name in the database"
    }
    if {$kind eq "trunk"} {
      lappend failing $net
    } else {
      lappend around $net
    }
  }
  if {[llength $failing] == 0} {
    puts "route: every trunk net keeps to its layers but for the ways into pins"
    break
  }
  if {$round > $trunk_repair_rounds} {
    puts "route: [llength $failing] trunk nets still leave their layers after $trunk_repair_rounds repair rounds"
    break
  }
  puts "route: repair round $round, [llength $failing] trunk nets below their layers away from a pin,\
    [llength $around] signal nets around them routed again"
  global_route -start_incremental
  foreach net [concat $failing $around] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_net_routing -layers $clock_layers [lmap net $failing {sta::find_net [$net getName]}]
  detailed_route -output_drc $build_dir/6_route.repair_$round.drc.rpt -verbose 1 \
    -first_nets [lmap net $failing {$net getName}]
}
file delete $build_dir/6_route.trunk.def

# Check the routes against the rules and the antenna rules. A report
# that cannot be read counts as failed.
proc count_violations {path} {
  if {![file exists $path]} {
    error "route: $path was not written"
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

drt::check_drc -output_file $build_dir/6_route.drc_check.rpt
set drc_count [count_violations $build_dir/6_route.drc_check.rpt]
set antenna_count [check_antennas -report_file $build_dir/6_route.antenna.rpt]
puts "route: $drc_count rule violations, $antenna_count antenna violations"

# Report timing on the estimated routes, which sign-off replaces by extraction
estimate_parasitics -global_routing
report_design_area
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 20 -fields {slew cap fanout} \
    > $build_dir/6_route.$corner.setup.rpt
  report_checks -path_delay min -scene $corner -group_path_count 20 -fields {slew cap fanout} \
    > $build_dir/6_route.$corner.hold.rpt
}
puts [format "route: worst setup slack %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "route: worst hold slack %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
if {$drc_count > 0 || $antenna_count > 0} {
  error "route: $drc_count rule and $antenna_count antenna violations are left after detailed routing"
}
