# Views read-back in an empty node

set lef_file $::env(READBACK_LEF)
set slow_lib $::env(READBACK_SLOW_LIB)
set fast_lib $::env(READBACK_FAST_LIB)
set out_dir $::env(READBACK_OUT)
set netlist $::env(READBACK_NETLIST)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

# Route on 4 threads whatever the layout's THREADS says, because the result
# can follow the thread count
set_thread_count 4
file mkdir $out_dir
set problems {}

# Budgets of the specification, in ps: clock, least and most delay outside
if {![info exists ::env(CLK_CORE_PERIOD)]} {
  puts "readback: FAIL CLK_CORE_PERIOD is not set, so the clk_core budgets cannot be timed"
  exit 1
}
set periods [list clk_core $::env(CLK_CORE_PERIOD) clk_grid 1250]
set setup_uncertainties {clk_core 30 clk_grid 37}
set hold_uncertainty 10
set budgets {net_in_valid {clk_core 0 400} grid_out_valid {clk_grid 0 600}}

# Put the block's origin on a multiple of 0.192 um in x and 0.048 um in y,
# so that its pins and reserved tracks lie on the kit's tracks
set die {0 0 460.8 331.2}
set core {1.08 1.08 459.72 330.12}
set block_origin {64.32 51.84}

# Engine outlines in the block's frame, in um, and the offset of the block's
# M6 tracks, which the partitions' reserved tracks follow
set partitions {
  u_engine_nw {1.104 94.848 135.024 184.218}
  u_engine_ne {198.696 94.848 332.616 184.218}
  u_engine_sw {1.104 1.230 135.024 90.600}
  u_engine_se {198.696 1.230 332.616 90.600}
}
set m6_track_offset 0.020
set span_partition u_engine_nw
set span_count 4

proc fail {message} {
  global problems
  lappend problems $message
  puts "readback: FAIL $message"
}

# Read the kit and the views, nothing of the project's layout. The slow
# corner times setup and the fast one hold, in one best and worst case
# analysis.
foreach file [list $lef_file $slow_lib $fast_lib $netlist] {
  if {![file exists $file]} {
    puts "readback: FAIL $file is missing"
    exit 1
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_file
foreach {corner use} {SS -max FF -min} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty $use [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_RVT_${corner}_nldm_*.lib.gz]] 0]
  }
  read_liberty $use $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
}
read_liberty -max $slow_lib
read_liberty -min $fast_lib
read_verilog $netlist
link_design node
set_operating_conditions -analysis_type bc_wc
puts "readback: read [file tail $lef_file], [file tail $slow_lib] and [file tail $fast_lib]"

# Check that the abstract and the timing view have the same pins
set master [[ord::get_db] findMaster masvingo_fft]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set lef_pins [lsort [lmap mterm [$master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]
set lib_cells [get_lib_cells */masvingo_fft]
if {[llength $lib_cells] != 2} {
  fail "[llength $lib_cells] timing views of masvingo_fft were read, where the slow and the fast one should be"
}
foreach cell $lib_cells {
  set lib_pins [lsort [lmap port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    expr {$name in {VDD VSS} ? [continue] : $name}
  }]]
  if {$lef_pins ne $lib_pins} {
    fail "the abstract's [llength $lef_pins] signal pins differ from the [llength $lib_pins] of [get_full_name $cell]"
  }
}
puts [format "readback: %.3f x %.3f um, %d signal pins in every view" \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $lef_pins]]

# Check that each link's pins are on its own edge
foreach {edge patterns} {north {net_* clk_core} west {grid_* clk_grid}} {
  set count 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    incr count
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set on_edge [expr {$edge eq "north" ? [$box yMax] == $height : [$box xMin] == 0}]
        if {!$on_edge} {
          fail [format "pin %s lies at (%.3f %.3f), off the %s edge" $name \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] $edge]
        }
      }
    }
  }
  if {$count == 0} {
    fail "no pin matches $patterns"
  }
  puts "readback: $count pins checked on the $edge edge"
}

# Find the tracks of a layer, in the block's frame from first on at its
# pitch, between low and high, that leave room for a minimum wire and its
# spacing on both sides from across_low to across_high
proc open_tracks {layer_name first low high across_low across_high} {
  global master
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set keep [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set blocked {}
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] ne $layer_name} {
      continue
    }
    set box [expr {$vertical ? [list [$obstruction xMin] [$obstruction xMax] [$obstruction yMin] [$obstruction yMax]]
      : [list [$obstruction yMin] [$obstruction yMax] [$obstruction xMin] [$obstruction xMax]]}]
    if {[lindex $box 3] > $across_low && [lindex $box 2] < $across_high} {
      lappend blocked [lrange $box 0 1]
    }
  }
  set tracks {}
  for {set track [expr {$first + int(ceil(double($low - $first) / $pitch)) * $pitch}]} {$track < $high} {incr track $pitch} {
    set free 1
    foreach span $blocked {
      if {[lindex $span 0] < $track + $keep && [lindex $span 1] > $track - $keep} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $track
    }
  }
  return $tracks
}

# Count the node's M7 tracks, at the kit's offset, that cross the block
set m7_pitch [[[ord::get_db_tech] findLayer M7] getPitch]
set block_x [expr {round([lindex $block_origin 0] * $dbu)}]
set block_y [expr {round([lindex $block_origin 1] * $dbu)}]
set open_tracks [open_tracks M7 [expr {round(0.016 * $dbu) - $block_x}] 0 $width 0 $height]
set wanted [expr {$width / (4 * $m7_pitch)}]
puts "readback: [llength $open_tracks] M7 tracks open over the block, $wanted wanted"
if {[llength $open_tracks] < $wanted} {
  fail "only [llength $open_tracks] M7 tracks are open over the block, where every fourth should be"
}

# Count the block's M6 tracks that cross each partition from edge to edge
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set m6_tracks {}
dict for {name outline} $partitions {
  lassign [lmap value $outline {expr {round($value * $dbu)}}] x0 y0 x1 y1
  dict set m6_tracks $name [open_tracks M6 [expr {round($m6_track_offset * $dbu)}] $y0 $y1 $x0 $x1]
  set count [llength [dict get $m6_tracks $name]]
  set wanted [expr {($y1 - $y0) / (4 * $m6_pitch)}]
  puts "readback: $count M6 tracks open over $name, $wanted wanted"
  if {$count < $wanted} {
    fail "only $count M6 tracks are open over $name, where every fourth should be"
  }
}

# Make the node's floorplan and place the block on it unchanged
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_inst -name u_fft -location $block_origin -orientation R0 -status FIRM
lassign $block_origin block_x0 block_y0
set block_x1 [expr {$block_x0 + double($width) / $dbu}]
set block_y1 [expr {$block_y0 + double($height) / $dbu}]

# Move the node's M6 tracks onto the block's, 4 nm above the kit's
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $m6]
set m6_node_offset [expr {fmod($block_y0 + $m6_track_offset, double($m6_pitch) / $dbu)}]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset $m6_node_offset -y_pitch [expr {double($m6_pitch) / $dbu}]

# Put a cell near a point, for the legalizer to move onto a site
proc place_near {name x y} {
  place_inst -name $name -location [list $x $y] -status PLACED
}

# Put each register beside its block pin, and each crossing signal's pair of
# buffers north and south of the block with its ports straight above and below
proc pin_center {name} {
  global master dbu block_origin
  set box [lindex [[lindex [[$master findMTerm $name] getMPins] 0] getGeometry] 0]
  list [expr {[lindex $block_origin 0] + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {[lindex $block_origin 1] + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
lassign [pin_center net_in_valid] x y
place_near u_net_reg $x [expr {$block_y1 + 2.0}]
lassign [pin_center grid_out_valid] x y
place_near u_grid_reg [expr {$block_x0 - 4.0}] $y
set die_top [lindex $die 3]
set cross_columns {}
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$block_x0 + ($block_x1 - $block_x0) * ($index + 0.5) / 8}]
  lappend cross_columns $x
  place_near u_north_$index $x [expr {$block_y1 + 4.0}]
  place_near u_south_$index $x [expr {$block_y0 - 4.0}]
  place_pin -pin_name cross_in\[$index\] -layer M5 -location [list $x $die_top] -force_to_die_boundary
  place_pin -pin_name cross_out\[$index\] -layer M5 -location [list $x 0] -force_to_die_boundary
}

# Put each span signal's pair of buffers north of the block, beside the west
# and the east end of the partition, with its ports straight above
lassign [dict get $partitions $span_partition] span_x0 - span_x1
set span_x0 [expr {$block_x0 + $span_x0}]
set span_x1 [expr {$block_x0 + $span_x1}]
for {set index 0} {$index < $span_count} {incr index} {
  set y [expr {$block_y1 + 4.0 + 0.54 * $index}]
  set x [expr {$span_x0 + 0.5 + 0.384 * $index}]
  place_near u_span_west_$index $x $y
  place_pin -pin_name span_in\[$index\] -layer M5 -location [list $x $die_top] -force_to_die_boundary
  set x [expr {$span_x1 - 0.5 - 0.384 * $index}]
  place_near u_span_east_$index $x $y
  place_pin -pin_name span_out\[$index\] -layer M5 -location [list $x $die_top] -force_to_die_boundary
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
check_placement
puts "readback: placed the block at ($block_x0 $block_y0) in a [lindex $die 2] x [lindex $die 3] um node"

# Feed the block from the node's Pad straps through its M9 pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name node -starts_with POWER
add_pdn_stripe -grid node -layer Pad -width 2.0 -pitch 10.8 -offset 3.0
define_pdn_grid -macro -name block -instances u_fft -starts_with POWER
add_pdn_connect -grid block -layers {M9 Pad}
pdngen

# Count the vias that land on each supply pin of the block
foreach net_name {VDD VSS} {
  set pin_boxes {}
  foreach mpin [[$master findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_boxes [list [expr {$block_x + [$box xMin]}] [expr {$block_x + [$box xMax]}]]
    }
  }
  set fed {}
  set vias 0
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      set layer [expr {$via eq "NULL" ? [[[$sbox getBlockVia] getBottomLayer] getName] : [[$via getBottomLayer] getName]}]
      if {$layer ne "M9"} {
        continue
      }
      incr vias
      set center [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set index 0
      foreach span $pin_boxes {
        if {$center > [lindex $span 0] && $center < [lindex $span 1]} {
          dict set fed $index 1
        }
        incr index
      }
    }
  }
  puts "readback: $net_name takes $vias vias on [dict size $fed] of its [llength $pin_boxes] M9 straps"
  if {[dict size $fed] < [llength $pin_boxes]} {
    fail "[expr {[llength $pin_boxes] - [dict size $fed]}] $net_name straps of the block get no via from the node's grid"
  }
}

# Stand in for the node's neighbours with walls on M1 to M7 across the
# strips north and south of the block, from 3 um inside the west end of the
# partition to 3 um inside its east end, each with a gap for the crossing
# signals' columns. A span signal can then go east only on the M6 tracks
# over a partition, and the nearest are those of the partition.
set walls [list [expr {$span_x0 + 3.0}] [expr {$span_x1 - 3.0}]]
set pieces {}
set start [lindex $walls 0]
foreach x $cross_columns {
  if {$x - 2.0 > $start && $x + 2.0 < [lindex $walls 1]} {
    lappend pieces [list $start [expr {$x - 2.0}]]
    set start [expr {$x + 2.0}]
  }
}
lappend pieces [list $start [lindex $walls 1]]
foreach piece $pieces {
  foreach {y0 y1} [list 0 $block_y0 $block_y1 $die_top] {
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
        [expr {round([lindex $piece 0] * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round([lindex $piece 1] * $dbu)}] [expr {round($y1 * $dbu)}]
    }
  }
}
puts [format "readback: walls north and south of the block from %.3f to %.3f um, in %d pieces" {*}$walls [llength $pieces]]

# Route the node's signals, up to M7 like the block's own
set_routing_layers -signal M2-M7
set routed [expr {![catch {
  global_route -congestion_report_file $out_dir/congestion.rpt
  detailed_route -output_drc $out_dir/route_drc.rpt
} message]}]
if {!$routed} {
  fail "the node's signals do not route past the block: $message"
} else {
  set handle [open $out_dir/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  puts "readback: routed with $violations rule violations"
  if {$violations > 0} {
    fail "$violations rule violations after routing, listed in $out_dir/route_drc.rpt"
  }
  write_def $out_dir/node.def
}

# Check that each crossing signal runs over the block on an open M7 track
if {$routed} {
  set handle [open $out_dir/node.def]
  set def_text [read $handle]
  close $handle
}
for {set index 0} {$routed && $index < 8} {incr index} {
  if {![regexp "\n    - cross\\\[$index\\\] (\[^;\]*);" $def_text -> route]} {
    fail "cross\[$index\] has no route"
    continue
  }
  set crossing ""
  foreach {- x y0 y1} [regexp -all -inline {M7 \( (\d+) (\d+) \) \( \* (\d+) \)} $route] {
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    if {$low <= round($block_y0 * $dbu) && $high >= round($block_y1 * $dbu)
        && $x > round($block_x0 * $dbu) && $x < round($block_x1 * $dbu)} {
      set crossing [expr {$x - $block_x}]
    }
  }
  if {$crossing eq ""} {
    fail "cross\[$index\] does not run across the block on M7"
  } elseif {$crossing ni $open_tracks} {
    fail "cross\[$index\] crosses at [expr {double($crossing) / $dbu}] um, on no open track"
  } else {
    puts [format "readback: cross\[%d\] crosses the block on M7 at %.3f um" $index [expr {double($crossing) / $dbu}]]
  }
}

# Check that each span signal runs past both walls over the block on M6, and
# only on open tracks of the partition
set wall_x0 [expr {round([lindex $walls 0] * $dbu)}]
set wall_x1 [expr {round([lindex $walls 1] * $dbu)}]
for {set index 0} {$routed && $index < $span_count} {incr index} {
  if {![regexp "\n    - span\\\[$index\\\] (\[^;\]*);" $def_text -> route]} {
    fail "span\[$index\] has no route"
    continue
  }

  # Gather the net's M6 pieces over the block
  set spans {}
  set tracks {}
  set stray 0
  foreach {- x0 y x1} [regexp -all -inline {M6 \( (\d+) (\d+)(?: \d+)? \) \( (\d+) \*(?: \d+)? \)} $route] {
    if {$y <= $block_y || $y >= $block_y + $height || max($x0, $x1) <= $block_x || min($x0, $x1) >= $block_x + $width} {
      continue
    }
    set track [expr {$y - $block_y}]
    if {$track ni [dict get $m6_tracks $span_partition]} {
      fail [format "span\[%d\] runs on M6 at %.3f um, on no open track of %s" $index [expr {double($track) / $dbu}] $span_partition]
      incr stray
    }
    lappend spans [list [expr {min($x0, $x1)}] [expr {max($x0, $x1)}]]
    dict set tracks [format %.3f [expr {double($track) / $dbu}]] 1
  }

  # Join the pieces and find the one that passes both walls
  set passed 0
  set low ""
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if {$low eq "" || $x0 > $high} {
      lassign $span low high
    } else {
      set high [expr {max($high, $x1)}]
    }
    if {$low <= $wall_x0 && $high >= $wall_x1} {
      set passed 1
      set length [expr {$high - $low}]
    }
  }
  if {!$passed} {
    fail "span\[$index\] does not run past the walls on M6 over the block"
  } elseif {$stray == 0} {
    puts [format "readback: span\[%d\] crosses %s on M6, %.1f um long, on tracks at %s um" $index $span_partition \
      [expr {double($length) / $dbu}] [join [lsort -real -decreasing [dict keys $tracks]] {, }]]
  }
}

# Time the two links with the node's registers clocked at the block's mean
# arrival, which the header of each timing view gives. The clocks must be
# propagated, because the timer takes the block's own clock tree delay out of
# its arcs on an ideal clock, which would move every figure by that delay.
set arrivals {}
foreach {corner lib_file} [list slow $slow_lib fast $fast_lib] {
  set handle [open $lib_file]
  set lib_head [read $handle 4000]
  close $handle
  foreach clock {clk_core clk_grid} {
    if {![regexp "$clock (\[0-9.\]+) ps" [lindex [regexp -inline {Mean clock arrival[^\n]*} $lib_head] 0] -> arrival]} {
      fail "[file tail $lib_file] gives no mean arrival of $clock in its header"
      set arrival 0.0
    }
    dict set arrivals $corner $clock $arrival
  }
}
foreach clock {clk_core clk_grid} {
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
  set_clock_uncertainty -setup [dict get $setup_uncertainties $clock] [get_clocks $clock]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks $clock]
}
set_propagated_clock [all_clocks]
foreach {pin clock} {u_net_reg/CLK clk_core u_grid_reg/CLK clk_grid} {
  set_clock_latency -max [dict get $arrivals slow $clock] [get_pins $pin]
  set_clock_latency -min [dict get $arrivals fast $clock] [get_pins $pin]
}
source $platform_dir/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# Net link: node register into net_in_valid. The margin is what is left once
# the node's side takes all of its budget, its most for setup at the slow
# corner and its least for hold at the fast one.
lassign [dict get $budgets net_in_valid] clock least most
foreach {check corner delay} {setup slow max hold fast min} {
  set path [lindex [find_timing_paths -from [get_pins u_net_reg/CLK] -to [get_pins u_fft/net_in_valid] \
    -path_delay $delay] 0]
  if {$path eq ""} {
    fail "no $check path from u_net_reg into net_in_valid"
    continue
  }
  set arrival [dict get $arrivals $corner $clock]
  set required [get_property $path required]
  set outside [expr {[get_property $path arrival] - $arrival}]
  set slack [get_property $path slack]
  if {$check eq "setup"} {
    set budget $most
    set margin [expr {$required - $arrival - $most}]
  } else {
    set budget $least
    set margin [expr {$arrival + $least - $required}]
  }
  puts [format "readback: net_in_valid %s at %s, node side %.1f ps, slack %.1f ps, %.1f ps left at the %d ps budget" \
    $check $corner $outside $slack $margin $budget]
  if {$margin < 0 || $slack < 0} {
    fail [format "net_in_valid misses %s at its %d ps budget by %.1f ps" $check $budget [expr {-min($margin, $slack)}]]
  }
}

# Grid link: grid_out_valid into the node register
lassign [dict get $budgets grid_out_valid] clock least most
foreach {check corner delay} {setup slow max hold fast min} {
  set path [lindex [find_timing_paths -from [get_pins u_fft/clk_grid] -to [get_pins u_grid_reg/D] \
    -path_delay $delay] 0]
  if {$path eq ""} {
    fail "no $check path from grid_out_valid into u_grid_reg"
    continue
  }
  set at_pin ""
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq "u_fft/grid_out_valid"} {
      set at_pin [get_property $point arrival]
    }
  }
  set arrival [dict get $arrivals $corner $clock]
  set slack [get_property $path slack]
  if {$check eq "setup"} {
    set budget $most
    set edge [expr {[dict get $periods $clock] + $arrival - [dict get $setup_uncertainties $clock]}]
    set outside [expr {$edge - $at_pin - $slack}]
    set margin [expr {$edge - $most - $at_pin}]
  } else {
    set budget $least
    set edge [expr {$arrival + $hold_uncertainty}]
    set outside [expr {$edge + $slack - $at_pin}]
    set margin [expr {$at_pin + $least - $edge}]
  }
  puts [format "readback: grid_out_valid %s at %s, node side %.1f ps, slack %.1f ps, %.1f ps left at the %d ps budget" \
    $check $corner $outside $slack $margin $budget]
  if {$margin < 0 || $slack < 0} {
    fail [format "grid_out_valid misses %s at its %d ps budget by %.1f ps" $check $budget [expr {-min($margin, $slack)}]]
  }
}

if {[llength $problems] > 0} {
  puts "readback: FAIL, [llength $problems] [expr {[llength $problems] == 1 ? {problem} : {problems}}]"
  exit 1
}
puts "readback: PASS"
