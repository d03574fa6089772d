# Views read-back in an empty node

set lef_file $::env(READBACK_LEF)
set lib_file $::env(READBACK_LIB)
set out_dir $::env(READBACK_OUT)
set netlist $::env(READBACK_NETLIST)
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
file mkdir $out_dir
set problems {}

# Budgets of the specification, in ps
set periods {clk_core 1000 clk_grid 1250}
set uncertainties {clk_core 30 clk_grid 37}
set budgets {net_in_valid {clk_core 400} grid_out_valid {clk_grid 600}}

# Put the block's origin on a multiple of 0.192 um in x and 0.048 um in y,
# so that its pins and reserved tracks lie on the kit's tracks
set die {0 0 460.8 331.2}
set core {1.08 1.08 459.72 330.12}
set block_origin {64.32 51.84}

proc fail {message} {
  global problems
  lappend problems $message
  puts "readback: FAIL $message"
}

# Read the kit and the two views, nothing of the project's layout
foreach file [list $lef_file $lib_file $netlist] {
  if {![file exists $file]} {
    puts "readback: FAIL $file is missing"
    exit 1
  }
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $lef_file
foreach group {AO INVBUF OA SIMPLE} {
  read_liberty [lindex [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz] 0]
}
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_file
read_verilog $netlist
link_design node
puts "readback: read [file tail $lef_file] and [file tail $lib_file]"

# Check that the abstract and the timing view have the same pins
set master [[ord::get_db] findMaster masvingo_fft]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set lef_pins [lsort [lmap mterm [$master getMTerms] {
  expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
}]]
set lib_pins [lsort [lmap port [get_lib_pins masvingo_fft/*] {
  set name [get_name $port]
  expr {$name in {VDD VSS} ? [continue] : $name}
}]]
if {$lef_pins ne $lib_pins} {
  fail "the abstract's [llength $lef_pins] signal pins differ from the timing view's [llength $lib_pins]"
}
puts [format "readback: %.3f x %.3f um, %d signal pins in both views" \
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

# Count the node's M7 tracks, at the kit's offset, that cross the block with
# room for a minimum wire and its spacing on both sides
set m7 [[ord::get_db_tech] findLayer M7]
set m7_pitch [$m7 getPitch]
set m7_keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set blocked {}
foreach obstruction [$master getObstructions] {
  if {[[$obstruction getTechLayer] getName] eq "M7" && [$obstruction yMax] > 0 && [$obstruction yMin] < $height} {
    lappend blocked [list [$obstruction xMin] [$obstruction xMax]]
  }
}
set block_x [expr {round([lindex $block_origin 0] * $dbu)}]
set first_track [expr {round(0.016 * $dbu)}]
set open_tracks {}
for {set x [expr {$first_track + int(ceil(double($block_x - $first_track) / $m7_pitch)) * $m7_pitch - $block_x}]} \
    {$x < $width} {incr x $m7_pitch} {
  set free 1
  foreach span $blocked {
    if {[lindex $span 0] < $x + $m7_keep && [lindex $span 1] > $x - $m7_keep} {
      set free 0
      break
    }
  }
  if {$free} {
    lappend open_tracks $x
  }
}
set wanted [expr {$width / (4 * $m7_pitch)}]
puts "readback: [llength $open_tracks] M7 tracks open over the block, $wanted wanted"
if {[llength $open_tracks] < $wanted} {
  fail "only [llength $open_tracks] M7 tracks are open over the block, where every fourth should be"
}

# Make the node's floorplan and place the block on it unchanged
initialize_floorplan -die_area $die -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_inst -name u_fft -location $block_origin -orientation R0 -status FIRM
lassign $block_origin block_x0 block_y0
set block_x1 [expr {$block_x0 + double($width) / $dbu}]
set block_y1 [expr {$block_y0 + double($height) / $dbu}]

# Put a cell near a point, for the legalizer to move onto a site
proc place_near {name x y} {
  place_inst -name $name -location [list $x $y] -status PLACED
}

# Put each register beside its block pin, and each crossing signal's pair of
# buffers north and south of the block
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
for {set index 0} {$index < 8} {incr index} {
  set x [expr {$block_x0 + ($block_x1 - $block_x0) * ($index + 0.5) / 8}]
  place_near u_north_$index $x [expr {$block_y1 + 4.0}]
  place_near u_south_$index $x [expr {$block_y0 - 4.0}]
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

# Time the two links with the node's registers clocked at the block's mean
# arrival, which the header of the timing view gives. The clocks must be
# propagated, because the timer takes the block's own clock tree delay out of
# its arcs on an ideal clock, which would move every figure by that delay.
set handle [open $lib_file]
set lib_head [read $handle 4000]
close $handle
set arrivals {}
foreach clock {clk_core clk_grid} {
  if {![regexp "$clock (\[0-9.\]+) ps" [lindex [regexp -inline {Mean clock arrival[^\n]*} $lib_head] 0] -> arrival]} {
    fail "the timing view's header gives no mean arrival of $clock"
    set arrival 0.0
  }
  dict set arrivals $clock $arrival
  create_clock -name $clock -period [dict get $periods $clock] [get_ports $clock]
  set_clock_uncertainty -setup [dict get $uncertainties $clock] [get_clocks $clock]
}
set_propagated_clock [all_clocks]
set_clock_latency [dict get $arrivals clk_core] [get_pins u_net_reg/CLK]
set_clock_latency [dict get $arrivals clk_grid] [get_pins u_grid_reg/CLK]
source $platform_dir/setRC.tcl
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# Net link: node register into net_in_valid. The margin at the budget is
# what is left once the node's side takes all of its 400 ps.
lassign [dict get $budgets net_in_valid] clock budget
set path [lindex [find_timing_paths -from [get_pins u_net_reg/CLK] -to [get_pins u_fft/net_in_valid] -path_delay max] 0]
if {$path eq ""} {
  fail "no path from u_net_reg into net_in_valid"
} else {
  set required [get_property $path required]
  set outside [expr {[get_property $path arrival] - [dict get $arrivals $clock]}]
  set margin [expr {$required - [dict get $arrivals $clock] - $budget}]
  puts [format "readback: net_in_valid, node side %.1f ps, slack %.1f ps, %.1f ps left at the %d ps budget" \
    $outside [get_property $path slack] $margin $budget]
  if {$margin < 0} {
    fail "net_in_valid misses its $budget ps budget by [format %.1f [expr {-$margin}]] ps"
  }
}

# Grid link: grid_out_valid into the node register
lassign [dict get $budgets grid_out_valid] clock budget
set path [lindex [find_timing_paths -from [get_pins u_fft/clk_grid] -to [get_pins u_grid_reg/D] -path_delay max] 0]
if {$path eq ""} {
  fail "no path from grid_out_valid into u_grid_reg"
} else {
  set at_pin ""
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq "u_fft/grid_out_valid"} {
      set at_pin [get_property $point arrival]
    }
  }
  set edge [expr {[dict get $periods $clock] + [dict get $arrivals $clock] - [dict get $uncertainties $clock]}]
  set outside [expr {$edge - $at_pin - [get_property $path slack]}]
  set margin [expr {$edge - $budget - $at_pin}]
  puts [format "readback: grid_out_valid, node side %.1f ps, slack %.1f ps, %.1f ps left at the %d ps budget" \
    $outside [get_property $path slack] $margin $budget]
  if {$margin < 0} {
    fail "grid_out_valid misses its $budget ps budget by [format %.1f [expr {-$margin}]] ps"
  }
}

if {[llength $problems] > 0} {
  puts "readback: FAIL, [llength $problems] [expr {[llength $problems] == 1 ? {problem} : {problems}}]"
  exit 1
}
puts "readback: PASS"
