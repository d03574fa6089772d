# ECO 2: grid reset taken at a clk_core edge, and the lap gate kept across it

set eco_dir [file dirname [file normalize [info script]]]
set flow_dir [file normalize [file join $eco_dir .. .. flow]]
set level $::env(LEVEL)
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
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find a register of the released netlist by its RTL name, which synthesis
# extends with a suffix after a dollar sign. Tie cells of a reset
# synchronizer take the register's name with a number, so only flip-flops
# count.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set cut [string first "\$" $name]
  if {$cut > 0 && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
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

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# Keep a list of what the change touches, for routing and the record
set touched_nets {}
set used_spares {}

proc touch {net} {
  global touched_nets
  if {[lsearch -exact $touched_nets $net] < 0} {
    lappend touched_nets $net
  }
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block eco2_net_$name]
  if {$net eq "NULL"} {
    error "eco: net eco2_net_$name exists"
  }
  touch $net
  return $net
}

# Move a pin to another net, routing both again
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Take a free spare of a group by its kind. A spare flip-flop must also sit
# on a leaf of the given clock, whose tree names its nets after the port.
proc spare {group kind {clock {}}} {
  global block used_spares
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_${group}_${kind}_* $name] || [lsearch -exact $used_spares $inst] >= 0} {
      continue
    }
    if {$clock ne {} && ![string match *_$clock [[pin_net $inst CLK] getName]]} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set busy 1
      }
    }
    if {$busy} {
      continue
    }
    $inst setDoNotTouch 0
    lappend used_spares $inst
    return $inst
  }
  error "eco: no free $kind spare in group $group[expr {$clock ne {} ? " on $clock" : {}}]"
}

# Find the output of an inverter that a register's QN drives, the
# register's true value
proc inverted {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
      return [pin_net $inst Y]
    }
  }
  error "eco: no inverter on [$net getName]"
}

# Route globally before the change, so that only the nets that it touches
# are routed again after it
set_global_routing_layer_adjustment $reserved_layer 0.25
global_route -start_incremental

# Sources of the change, from registers that the RTL names. The scan
# flip-flops and the reset synchronizers give only QN.
set reset_stage [register u_grid_if.u_grid_rst_to_core.stage2]
set grid_reset_async [pin_net $reset_stage QN]
set lap_open [register u_grid_if.lap_open]
set lap_open_n [pin_net $lap_open QN]
set lap_next [pin_net $lap_open D]
set last_pass_n [pin_net [register u_pass_ctl.last_pass_start] QN]
set valid_n [pin_net [register u_grid_if.fragment_valid] QN]
set valid [inverted $valid_n]
set first [inverted [pin_net [register u_grid_if.fragment_first] QN]]
for {set bit 6} {$bit < 9} {incr bit} {
  set fragment_n($bit) [pin_net [register "u_grid_if.fragment\[$bit\]"] QN]
}

# The released logic has one inverter on the synchronizer's output, which
# gives every clk_core load of the grid reset, the run level
set loads {}
foreach iterm [$grid_reset_async getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1 || ![string match INVx* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  error "eco: [$grid_reset_async getName] has [llength $loads] loads, expected one inverter"
}
set reset_inverter [[lindex $loads 0] getInst]

# Bits 0 to 5 of the fragment count are zero: the released zero test that
# fragment_first's next state reads is the inverted OR of those six bits.
# Check its inputs instead of trusting a net name.
set low_zero {}
set fragment_pattern {u_grid_if.fragment\\\[*}
foreach inst [$block getInsts] {
  if {![string match INVx* [[$inst getMaster] getName]]} {
    continue
  }
  set input [pin_net $inst A]
  set driver {}
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![string match OR5x* [[$driver getMaster] getName]]} {
    continue
  }
  # Collect the register bits behind the OR through inverters, buffers and OR2
  set bits {}
  set pending [lmap pin {A B C D E} {pin_net $driver $pin}]
  set polarity_ok 1
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set source {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq {}} {
      set polarity_ok 0
      break
    }
    set master [[$source getMaster] getName]
    if {[string match OR2x* $master]} {
      lappend pending [pin_net $source A] [pin_net $source B]
    } elseif {[string match INVx* $master]} {
      # An inverter on a register's QN gives the bit itself
      set inner [pin_net $source A]
      while 1 {
        set inner_source {}
        foreach iterm [$inner getITerms] {
          if {[$iterm isOutputSignal]} {
            set inner_source [$iterm getInst]
          }
        }
        if {$inner_source ne {} && [string match BUFx* [[$inner_source getMaster] getName]]} {
          set inner [pin_net $inner_source A]
        } else {
          break
        }
      }
      if {$inner_source eq {} || ![string match $fragment_pattern [$inner_source getName]]} {
        set polarity_ok 0
        break
      }
      lappend bits [$inner_source getName]
    } elseif {[string match BUFx* $master]} {
      lappend pending [pin_net $source A]
    } else {
      set polarity_ok 0
      break
    }
  }
  if {$polarity_ok && [llength [lsort -unique $bits]] == 6} {
    lappend low_zero [pin_net $inst Y]
    puts "eco: bits 0 to 5 zero on [[pin_net $inst Y] getName], from [join [lsort $bits] {, }]"
  }
}
if {[llength $low_zero] != 1} {
  error "eco: [llength $low_zero] zero tests of fragment bits 0 to 5 found, expected one"
}
set low_zero [lindex $low_zero 0]

# Take the core reset's run level from the copy of the synchronizer's
# output whose driver is nearest the lap gate
set lap_place [center $lap_open]
set reset_nets [list [pin_net [register u_core_rst_sync.stage2] QN] 0]
set core_run_nets {}
while {[llength $reset_nets] > 0} {
  set reset_nets [lassign $reset_nets net running]
  if {$running} {
    lappend core_run_nets $net
  }
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} $master_name]} {
      continue
    }
    lappend reset_nets [pin_net [$iterm getInst] Y] [expr {[string match INV* $master_name] ? !$running : $running}]
  }
}
set core_run {}
set nearest {}
foreach net $core_run_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gap [distance [center [$iterm getInst]] $lap_place]
      if {$nearest eq {} || $gap < $nearest} {
        set nearest $gap
        set core_run $net
      }
    }
  }
}
if {$core_run eq {}} {
  error "eco: no run level of the core reset found"
}
puts "eco: core reset taken from [$core_run getName], [microns $nearest] um from the lap gate"

# Pick the spares: the zero test beside the fragment count and the gate's
# logic in the group beside the lap gate. Of the clk_core spare flip-flops
# near the reset synchronizer, only group 25's can be taken with every
# clk_core flip-flop still within 30 um of a free one, so the second stage
# is there and the first comes from group 37, which holds two.
set stage1 [spare 37 flop clk_core]
set stage2 [spare 25 flop clk_core]
set stage2_buffer [spare 25 buf4]
set zero_test [spare 30 and4]
set whole_lap [spare 20 ao22]
set hold_term [spare 20 and4]
set open_term [spare 20 nand2]
set next_gate [spare 20 and2]

# Take the grid reset through both stages. Each stage inverts, so the
# second gives the reset level again, now changing only at a clk_core edge.
# The stage drives the released inverter beside it, which leads to the
# whole clk_core side, and a buffer for the lap gate and the scan link,
# because the small flip-flop's slew on all three loads cost 24 ps of setup.
set stage1_out [new_net grid_reset_stage1]
set stage2_out [new_net grid_reset_stage2]
set stage2_far [new_net grid_reset_stage2_far]
connect $stage1 D $grid_reset_async
connect $stage1 QN $stage1_out
connect $stage2 D $stage1_out
connect $stage2 QN $stage2_out
connect $reset_inverter A $stage2_out
connect $stage2_buffer A $stage2_out
connect $stage2_buffer Y $stage2_far

# Zero test of the whole fragment count
set fragment_zero [new_net fragment_zero]
connect $zero_test A $low_zero
connect $zero_test B $fragment_n(6)
connect $zero_test C $fragment_n(7)
connect $zero_test D $fragment_n(8)
connect $zero_test Y $fragment_zero

# No lap is cut: the count is zero with no fragment waiting, or fragment 0
# waits
set lap_whole [new_net lap_whole]
connect $whole_lap A1 $fragment_zero
connect $whole_lap A2 $valid_n
connect $whole_lap B1 $valid
connect $whole_lap B2 $first
connect $whole_lap Y $lap_whole

# Hold the gate shut in a grid reset of the core side alone while the gate
# is shut, no LAST pass starts and no lap is cut
set gate_held [new_net gate_held]
connect $hold_term A $stage2_far
connect $hold_term B $core_run
connect $hold_term C $lap_open_n
connect $hold_term D $last_pass_n
connect $hold_term Y $gate_held
set gate_free [new_net gate_free]
connect $open_term A $gate_held
connect $open_term B $lap_whole
connect $open_term Y $gate_free
set gate_next [new_net lap_open_next]
connect $next_gate A $lap_next
connect $next_gate B $gate_free
connect $next_gate Y $gate_next
connect $lap_open D $gate_next

# Link both stages into the nearest link between two of the top's own
# clk_core registers on a chain
set chain_file $::env(CHAIN_LIST)
set handle [open $chain_file]
set chain_lines [split [string trimright [read $handle] \n] \n]
close $handle
set best {}
set best_cost {}
set chain {}
set previous {}
set index 0
foreach line $chain_lines {
  if {[regexp {^chain (\S+) (\S+) (\d+) (\S+)$} $line -> scan_in scan_out count partition]} {
    set chain $scan_in
    set previous {}
  } elseif {[regexp {^  \S+ \S+ to \S+$} $line]} {
    set previous {}
  } elseif {$chain ne {} && [regexp {^  (\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: the chain list names $name, which the layout lacks"
    }
    if {$previous ne {} && [string match *_clk_core [[pin_net $inst CLK] getName]]
        && [string match *_clk_core [[pin_net $previous CLK] getName]]} {
      set cost [expr {[distance [center $previous] [center $stage1]] + [distance [center $stage2] [center $inst]]
                      - [distance [center $previous] [center $inst]]}]
      if {$best_cost eq {} || $cost < $best_cost} {
        set best_cost $cost
        set best [list $index $previous $inst $chain]
      }
    }
    set previous $inst
  }
  incr index
}
if {$best eq {}} {
  error "eco: no link between two of the top's clk_core registers on a chain"
}
lassign $best link_line link_from link_to link_chain
puts "eco: stages linked into $link_chain between [$link_from getName] and [$link_to getName], [microns $best_cost] um more scan wire"
connect $stage1 SI [pin_net $link_to SI]
connect $stage2 SI $stage1_out
connect $link_to SI $stage2_far

# Take each stage's scan enable from the nearest chain register's, since
# the two stages stand 70 um apart and one leaf of the enable's tree would
# then slew too slowly
foreach stage [list $stage1 $stage2] {
  set nearest {}
  set enable {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || [lsearch -exact $used_spares $inst] >= 0 || [string match spare_* [$inst getName]]} {
      continue
    }
    set gap [distance [center $inst] [center $stage]]
    if {$nearest eq {} || $gap < $nearest} {
      set nearest $gap
      set enable [$pin getNet]
    }
  }
  if {$enable eq {} || $enable eq "NULL"} {
    error "eco: no scan enable found near [$stage getName]"
  }
  connect $stage SE $enable
  puts "eco: [$stage getName] takes its scan enable from [$enable getName], [microns $nearest] um away"
}

# Write the chain list with both stages on their chain
set handle [open $out_dir/scan_chains.txt w]
set index 0
foreach line $chain_lines {
  if {[regexp {^chain (\S+) (\S+) (\d+) (\S+)$} $line -> scan_in scan_out count partition] && $scan_in eq $link_chain} {
    set line "chain $scan_in $scan_out [expr {$count + 2}] $partition"
  }
  if {$index == $link_line} {
    puts $handle "  [$stage1 getName]"
    puts $handle "  [$stage2 getName]"
  }
  puts $handle $line
  incr index
}
close $handle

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

# Record the change and the spares that it used
set handle [open $out_dir/8_eco.changes.txt w]
foreach inst $used_spares {
  lassign [$inst getLocation] x y
  puts $handle [format "spare %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach net $touched_nets {
  puts $handle "net [$net getName]"
}
close $handle
set handle [open $out_dir/spares_used.txt w]
foreach inst $used_spares {
  puts $handle [$inst getName]
}
close $handle
puts "eco: [llength $used_spares] spares used, [llength $touched_nets] nets routed again"

write_db $::env(OUT_DB)
