# ECO 1: drop counters cleared by a configuration write

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize [file join $eco_dir .. .. flow]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set out_dir [file dirname [file normalize $::env(OUT_DB)]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/$level.vars.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(IN_DB)
read_corner_views
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Names of the new cells and nets, and the cells that they are built from
set prefix eco1_
set net_prefix eco1_net_
set cell_and2 AND2x2_ASAP7_75t_R
set cell_and4 AND4x1_ASAP7_75t_R
set cell_nor2 NOR2x1_ASAP7_75t_R
set cell_nor3 NOR3x1_ASAP7_75t_R
set cell_inv INVx1_ASAP7_75t_R
set cell_keep INVx3_ASAP7_75t_R
set cell_ao22 AO22x1_ASAP7_75t_R
set counters {dup range bad status}

# Find a register of the released netlist by its RTL name, which synthesis
# extends with a suffix after a dollar sign
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0} {
    dict lappend registers [string range $name 0 [expr {$cut - 1}]] $inst
  }
}

proc register {name} {
  global registers
  # The database keeps the brackets of a bit select escaped
  set name [string map {[ \\[ ] \\]} $name]
  set found [expr {[dict exists $registers $name] ? [dict get $registers $name] : {}}]
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

# Keep a list of what the change touches, for routing and the record
set new_insts {}
set start_place [dict create]
set touched_nets {}

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc new_net {name} {
  global block net_prefix
  set net [odb::dbNet_create $block $net_prefix$name]
  if {$net eq "NULL"} {
    error "eco: net $net_prefix$name exists"
  }
  touch $net
  return $net
}

# Add a cell with its pins on the given nets, at the given place, from
# which legalization moves it to the nearest free sites
proc new_cell {name master_name connections place} {
  global block db prefix new_insts
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $prefix$name]
  if {$inst eq "NULL"} {
    error "eco: cell $prefix$name exists"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  dict set ::start_place $inst $place
  lappend new_insts $inst
  return $inst
}

proc center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# The counters' registers, whose middle the decode is placed at
foreach counter $counters {
  for {set bit 0} {$bit < 16} {incr bit} {
    set flops($counter,$bit) [register "u_cfg.drop_$counter\[$bit\]"]
  }
}
set middle [center [lmap key [array names flops] {set flops($key)}]]
puts "eco: counters centred at [lmap value $middle {format %.2f [expr {double($value) / $dbu}]}] um"

# Route globally before the change, so that only the nets that it touches
# are routed again after it
set_global_routing_layer_adjustment $reserved_layer 0.25
global_route -start_incremental

# Sources of the change, from registers that the RTL names. The scan
# flip-flops give only QN, so each source is the inverse of its register.
set valid_n [pin_net [register u_rx_steer.cfg_wr_valid] QN]
for {set bit 0} {$bit < 16} {incr bit} {
  set address_n($bit) [pin_net [register "u_rx_steer.cfg_wr_addr\[$bit\]"] QN]
}
foreach counter {dup range bad} {
  set count_n($counter) [pin_net [register u_rx_steer.cnt_$counter] QN]
}
set read_valid_n [pin_net [register u_cfg.read_valid] QN]

# Take the core reset, high while in reset, from the copy of the reset
# synchronizer's output whose driver is nearest the counters. A count in
# the clear's cycle must still give 0 in reset.
set reset_nets [list [pin_net [register u_core_rst_sync.stage2] QN] 1]
set reset_high {}
while {[llength $reset_nets] > 0} {
  set reset_nets [lassign $reset_nets net high]
  if {$high} {
    lappend reset_high $net
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} $master_name]} {
      continue
    }
    set output [pin_net [$iterm getInst] Y]
    lappend reset_nets $output [expr {[string match INV* $master_name] ? !$high : $high}]
  }
}
set reset {}
set nearest {}
foreach net $reset_high {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_place [center [list [$iterm getInst]]]
    }
  }
  set distance [expr {abs([lindex $driver_place 0] - [lindex $middle 0]) + abs([lindex $driver_place 1] - [lindex $middle 1])}]
  if {$nearest eq {} || $distance < $nearest} {
    set nearest $distance
    set reset $net
  }
}
puts [format "eco: reset taken from %s, %.1f um from the counters" [$reset getName] [expr {double($nearest) / $dbu}]]
set held_n(0) [pin_net [register "u_cfg.held\[0\]"] QN]
set held_n(1) [pin_net [register "u_cfg.held\[1\]"] QN]

# Decode a write to 0x0041 to 0x0044: bit 6 set, bits 15 to 7 and 5 to 3 clear
set zero_high [new_net zero_high]
new_cell zero_high $cell_and4 [list A $address_n(15) B $address_n(14) C $address_n(13) D $address_n(12) Y $zero_high] $middle
set zero_middle [new_net zero_middle]
new_cell zero_middle $cell_and4 [list A $address_n(11) B $address_n(10) C $address_n(9) D $address_n(8) Y $zero_middle] $middle
set zero_low [new_net zero_low]
new_cell zero_low $cell_and4 [list A $address_n(7) B $address_n(5) C $address_n(4) D $address_n(3) Y $zero_low] $middle
set valid_bit6 [new_net valid_bit6]
new_cell valid_bit6 $cell_nor2 [list A $valid_n B $address_n(6) Y $valid_bit6] $middle
set hit [new_net hit]
new_cell hit $cell_and4 [list A $zero_high B $zero_middle C $zero_low D $valid_bit6 Y $hit] $middle
for {set bit 0} {$bit < 3} {incr bit} {
  set address($bit) [new_net address_$bit]
  new_cell address_$bit $cell_inv [list A $address_n($bit) Y $address($bit)] $middle
}

# Select each counter by bits 2 to 0: 1 DUP, 2 RANGE, 3 BAD, 4 STATUS
set select [dict create \
  dup [list $address_n(2) $address_n(1) $address(0)] \
  range [list $address_n(2) $address(1) $address_n(0)] \
  bad [list $address_n(2) $address(1) $address(0)] \
  status [list $address(2) $address_n(1) $address_n(0)]]

# Count a status read that finds both response entries taken, and take
# each count only out of reset
set read_valid_held [new_net read_valid_held]
new_cell read_valid_held $cell_nor3 [list A $read_valid_n B $held_n(1) C $reset Y $read_valid_held] $middle
set count(status) [new_net count_status]
new_cell count_status $cell_and2 [list A $read_valid_held B $held_n(0) Y $count(status)] $middle
foreach counter {dup range bad} {
  set count($counter) [new_net count_$counter]
  new_cell count_$counter $cell_nor2 [list A $count_n($counter) B $reset Y $count($counter)] $middle
}

# Clear each counter: bit 0 takes the drop of the clear's cycle, the other
# bits are forced to 0
foreach counter $counters {
  lassign [dict get $select $counter] bit2 bit1 bit0
  set clear [new_net clear_$counter]
  set counter_middle [center [lmap bit {0 4 8 12 15} {set flops($counter,$bit)}]]
  new_cell clear_$counter $cell_and4 [list A $hit B $bit2 C $bit1 D $bit0 Y $clear] $counter_middle
  set keep [new_net keep_$counter]
  new_cell keep_$counter $cell_keep [list A $clear Y $keep] $counter_middle
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop $flops($counter,$bit)
    set place [center [list $flop]]
    set d_pin [$flop findITerm D]
    set next [$d_pin getNet]
    touch $next
    $d_pin disconnect
    set gated [new_net next_${counter}_$bit]
    $d_pin connect $gated
    if {$bit == 0} {
      new_cell next_${counter}_$bit $cell_ao22 [list A1 $next A2 $keep B1 $count($counter) B2 $clear Y $gated] \
        $place
    } else {
      new_cell next_${counter}_$bit $cell_and2 [list A $next B $keep Y $gated] $place
    }
  }
}
puts "eco: [llength $new_insts] cells added on [llength $touched_nets] nets"

# Free the sites around each new cell of fillers, in its row and the rows
# beside it, so that legalization finds room close to where it starts
set filler_masters [concat {*}[lmap tag $threshold_tags {list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag}]]
set x_values [lmap inst $new_insts {lindex [$inst getLocation] 0}]
set y_values [lmap inst $new_insts {lindex [$inst getLocation] 1}]
set margin [expr {round(3.0 * $dbu)}]
set x_low [expr {[tcl::mathfunc::min {*}$x_values] - $margin}]
set x_high [expr {[tcl::mathfunc::max {*}$x_values] + $margin}]
set y_low [expr {[tcl::mathfunc::min {*}$y_values] - $margin}]
set y_high [expr {[tcl::mathfunc::max {*}$y_values] + $margin}]
set nearby {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $filler_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      lappend nearby $inst
    }
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round(1.0 * $dbu)}]
set removed 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set kept {}
  foreach filler $nearby {
    set box [$filler getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $width + $reach
        && [$box yMax] > $y - $row_height && [$box yMin] < $y + 2 * $row_height} {
      odb::dbInst_destroy $filler
      incr removed
    } else {
      lappend kept $filler
    }
  }
  set nearby $kept
}
puts "eco: $removed fillers removed around the new cells"

# Legalize the new cells alone, holding every released cell in place
source $build_dir/mfg/padding.tcl
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Report how far legalization took each new cell from its starting place
set moved_most 0
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  lassign [dict get $start_place $inst] start_x start_y
  set moved_most [expr {max($moved_most, abs($x - $start_x) + abs($y - $start_y))}]
}
puts [format "eco: legalization moved a new cell %.2f um at most" [expr {double($moved_most) / $dbu}]]

# Route the touched nets again from scratch
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "eco: worst setup slack %.1f ps, worst hold slack %.1f ps on the global routes" \
  [worst_slack -max] [worst_slack -min]]
detailed_route -output_drc $out_dir/8_eco_route.drc.rpt -verbose 1

# Record the change
set handle [open $out_dir/8_eco.changes.txt w]
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $handle [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach net $touched_nets {
  puts $handle "net [$net getName]"
}
close $handle
puts "eco: [llength $new_insts] cells added, [llength $touched_nets] nets routed again"

write_db $::env(OUT_DB)
