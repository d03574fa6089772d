# Clock tree

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/$level.vars.tcl
source $flow_dir/clock_report.tcl
source $flow_dir/trunk.tcl
source $flow_dir/scan/enable.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(IN_DB)
read_corner_views
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build_dir/2_floorplan.sdc"}]
read_sdc $sdc_file
set_wire_values
set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set mfg_dir $build_dir/mfg
if {![file exists $mfg_dir/trunk_layers.tcl]} {
  error "cts: $mfg_dir/trunk_layers.tcl is missing, so the trunk layers cannot be set"
}
source $mfg_dir/trunk_layers.tcl

# Pad the cells with many pins again, since padding is not kept in the database
if {![file exists $mfg_dir/padding.tcl]} {
  error "cts: $mfg_dir/padding.tcl is missing, so the cell padding cannot be applied"
}
source $mfg_dir/padding.tcl

# Estimate clock wires as M5, where the trunk runs. The platform's clock
# value is nearly three times M5's resistance and overstates the insertion
# delay that the tree is balanced for.
set_wire_rc -clock -layer M5

# Tree settings, unless the level's own settings give them. LVT buffers
# keep the insertion delay inside the partition's share of about 300 ps,
# which is 315 ps with the late derate.
set tree_defaults {
  sram_clock_pin clk
  clock_root_buffer BUFx12f_ASAP7_75t_L
  clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  clock_max_skew 30
  clock_cluster_size 24
  clock_cluster_diameter 20
  clock_trunk_padding 6
  clock_latency_limit 315
  clock_skew_limit 100
  setup_margin 10
  hold_margin 5
  boundary_guard 5
  partition_delay_limit 3
  partition_delay_buffers {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_R}
}
dict for {name value} $tree_defaults {
  if {![info exists $name]} {
    set $name $value
  }
}

# Take the SRAM clock pins off the clock net, so that the tree builder does
# not give them a macro tree of their own
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_names} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts: [$inst getName] has no connected $sram_clock_pin pin"
  }
  lappend sram_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock net"

# Take the spare flip-flops off the clock net too. No path uses them, and as
# sinks of the tree they stretch the ungated branch over every group, which
# delays the whole tree.
set spare_pins {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "cts: spare flip-flop [$inst getName] has no connected CLK pin"
  }
  lappend spare_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $spare_pins] spare flip-flop clock pins taken off the clock nets"

# Build the tree
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# Hang each SRAM clock pin on the register tree, through a buffer of its
# own beside the nearest leaf buffer. The SRAM pin's 25 fF on a leaf net
# would slow that leaf's edges past the clock slew limit.
foreach entry $sram_pins {
  lassign $entry iterm net_name
  set leaves [register_leaves $block [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    error "cts: no register leaf on the tree of $net_name"
  }
  lassign [pin_center $iterm] pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [pin_center [driver_iterm $leaf]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set leaf_buffer [[driver_iterm $best] getInst]
  set parent {}
  foreach leaf_pin [$leaf_buffer getITerms] {
    if {[$leaf_pin getIoType] eq "INPUT" && [$leaf_pin getNet] ne "NULL"} {
      set parent [$leaf_pin getNet]
    }
  }
  $iterm connect $parent
  set dbu [$block getDbUnitsPerMicron]
  set sram_buffer [expr {[info exists sram_clock_buffer] ? $sram_clock_buffer : [[$leaf_buffer getMaster] getName]}]
  set buffer [insert_buffer -buffer_cell $sram_buffer -load_pins [sta_pin $iterm] \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram]
  puts [format "cts: %s on %s through its own %s, beside %s" [[$iterm getInst] getName] [$parent getName] \
    $sram_buffer [$leaf_buffer getName]]
}

# Hang each spare flip-flop on the nearest register leaf of its own clock's
# ungated tree
foreach entry $spare_pins {
  lassign $entry iterm net_name
  set leaves [register_leaves $block [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    error "cts: no register leaf on the tree of $net_name"
  }
  lassign [pin_center $iterm] pin_x pin_y
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [pin_center [driver_iterm $leaf]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
}
if {[llength $spare_pins] > 0} {
  puts "cts: [llength $spare_pins] spare flip-flops hung on the nearest register leaf of their clock"
}

# Read the constraints again with the tree built, so that the port budgets
# count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

# Delay the partitions' clock pins where the tree left the top's boundary
# registers within the guard of the late end of their window. The tree
# builder balances the top's registers to the engine view's clock tree path,
# not to the mean of the engine's registers, so where they land in the
# window changes from one netlist to the next. Each stage puts a buffer in
# front of every partition's clock pin, of the kind that brings the
# registers nearest the window's middle with the guard kept at both ends.
if {[info exists block_clock_reports]} {
  source $flow_dir/clock_report_top.tcl
  lassign $boundary_window window_low window_high
  set window_middle [expr {($window_low + $window_high) / 2.0}]
  set dbu [$block getDbUnitsPerMicron]
  set partition_pins {}
  foreach inst [$block getInsts] {
    if {[dict exists $block_clock_reports [[$inst getMaster] getName]]} {
      lappend partition_pins [$inst findITerm $clock_port]
    }
  }
  set spread [boundary_spread $clock_port slow $block_clock_reports]
  set delay_stages 0
  while {$spread ne {} && [lindex $spread 1] > $window_high - $boundary_guard} {
    puts [format "cts: boundary registers %+.1f to %+.1f ps from the partitions' mean, %d delay stages" \
      {*}$spread $delay_stages]
    if {$delay_stages == $partition_delay_limit} {
      puts "cts: the partitions' clock pins already have $delay_stages delay stages, the most allowed"
      break
    }
    set stage {}
    foreach iterm $partition_pins {
      lassign [pin_center $iterm] pin_x pin_y
      lappend stage [insert_buffer -buffer_cell [lindex $partition_delay_buffers 0] -load_pins [sta_pin $iterm] \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name clkbuf_partition -net_name clknet_partition]
    }
    incr delay_stages

    # Try each kind on the stage and keep the best
    set best {}
    foreach master_name $partition_delay_buffers {
      set master [[ord::get_db] findMaster $master_name]
      foreach buffer $stage {
        [$block findInst [get_full_name $buffer]] swapMaster $master
      }
      estimate_parasitics -placement
      set trial [boundary_spread $clock_port slow $block_clock_reports]
      lassign $trial low high
      set inside [expr {$low >= $window_low + $boundary_guard && $high <= $window_high - $boundary_guard}]
      set distance [expr {abs(($low + $high) / 2.0 - $window_middle)}]
      puts [format "cts:   %s gives %+.1f to %+.1f ps" $master_name $low $high]
      if {$best eq {} || ($inside && ![lindex $best 1]) || ($inside == [lindex $best 1] && $distance < [lindex $best 2])} {
        set best [list $master $inside $distance $trial]
      }
    }
    foreach buffer $stage {
      [$block findInst [get_full_name $buffer]] swapMaster [lindex $best 0]
    }
    estimate_parasitics -placement
    set spread [lindex $best 3]
    puts [format "cts: delay stage %d of %s on %d partition clock pins" $delay_stages \
      [[lindex $best 0] getName] [llength $partition_pins]]
  }
  if {$spread ne {}} {
    puts [format "cts: boundary registers %+.1f to %+.1f ps from the partitions' mean, %d delay stages" \
      {*}$spread $delay_stages]
  }
}

# Report the tree before repair
report_clock_tree_summary cts_built $clock_port

# Repair slew and load, then setup and hold at both corners
set enable_slew [repair_design_enable_free $scan_enable_port]
puts [format "cts: worst slew behind %s %.1f ps" $scan_enable_port $enable_slew]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Legalize, with room beside the trunk's cells
puts "cts: [pad_clock_trunk $block $clock_port $clock_trunk_padding] trunk cells padded"
if {[info exists grid_clock_port]} {
  puts "cts: [pad_clock_trunk $block $grid_clock_port $clock_trunk_padding] $grid_clock_port trunk cells padded"
}
detailed_placement

# Move the trunk's cells clear of the straps and of each other, and hold
# them there while the rest is legalized again
set trunk_ports [list $clock_port]
if {[info exists grid_clock_port]} {
  lappend trunk_ports $grid_clock_port
}
lassign [hold_trunk_cells $block $trunk_ports $trunk_keepout_layers $trunk_keepout_margin $trunk_pair_gap \
  $clock_trunk_padding] held_cells moved stuck
puts "cts: [llength $moved] trunk cells moved clear of the [join $trunk_keepout_layers { and }] straps and of their own trunk's cells"
if {[llength $stuck] > 0} {
  puts "cts: [llength $stuck] trunk cells found no clear place nearby: [lrange $stuck 0 4]"
}
detailed_placement
release_cells $held_cells
check_placement
estimate_parasitics -placement

# Count the hold buffers
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}
puts "cts: $hold_buffers hold buffers"

# Report timing at both corners
report_design_area
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -group_path_count 20 -fields {slew cap fanout} \
    > $build_dir/5_cts.$corner.setup.rpt
  report_checks -path_delay min -scene $corner -group_path_count 20 -fields {slew cap fanout} \
    > $build_dir/5_cts.$corner.hold.rpt
}
puts [format "cts: worst setup slack %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts [format "cts: worst hold slack %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]

# Measure insertion delay and skew at the slow corner, at a top through
# the partitions and on each of its clocks
if {[info exists block_clock_reports]} {
  source $flow_dir/clock_report_top.tcl
  set clock_failures [report_clock_tree_hier $clock_port slow $clock_latency_limit $clock_skew_limit \
    $build_dir/5_cts.clock.rpt $block_clock_reports $clock_window $boundary_window]
  incr clock_failures [report_clock_tree_hier $grid_clock_port slow $clock_latency_limit $clock_skew_limit \
    $build_dir/5_cts.$grid_clock_port.rpt {} {} {} 0]
} else {
  set clock_failures [report_clock_tree $clock_port slow $clock_latency_limit $clock_skew_limit \
    $build_dir/5_cts.clock.rpt]
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_sdc [file rootname $::env(OUT_DB)].sdc
if {$clock_failures > 0} {
  puts "cts: the tree misses $clock_failures of its clock targets"
}
