# Scan chain stitching

# Trace a flop's clock pin back through buffers, inverters and clock gates
# to the port that drives it
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Order flops into chains by location. The die is cut into one vertical strip
# per chain with equal flop counts, and each strip is walked in bands from
# south to north, alternating direction.
proc order_chains {flops chain_count band_height} {
  set by_x {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend by_x [list $flop $x $y]
  }
  set by_x [lsort -integer -index 1 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set keyed {}
    foreach entry [lrange $by_x $first $last] {
      lassign $entry flop x y
      set band [expr {$y / $band_height}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $flop $band $along]
    }
    # Sort along the band, then by band, since lsort keeps the order of equal keys
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set chain_flops {}
    foreach entry $keyed {
      lappend chain_flops [lindex $entry 0]
    }
    lappend chains $chain_flops
  }
  return $chains
}

# Output net of a flop, made if the flop drove nothing
proc flop_output_net {block flop} {
  set term [$flop findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$flop getName]_scan_qn]
    $term connect $net
  }
  return $net
}

# Net that feeds the chain from a scan input port, behind its port buffer
proc scan_input_net {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Remove the tie cell that held a scan output low in the RTL
proc remove_tie_driver {net} {
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      error "scan: [$net getName] is driven by [$inst getName], not by a tie cell"
    }
    $term disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# Link one chain from its scan input port to its scan output port. The last
# flop drives the port through the port buffer, or a new one, so that its
# functional net stays whole.
proc link_chain {block flops in_port out_port} {
  set previous [scan_input_net $block $in_port]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [flop_output_net $block $flop]
  }

  set out_bterm [$block findBTerm $out_port]
  if {$out_bterm eq "NULL"} {
    error "scan: no port $out_port"
  }
  set out_net [$out_bterm getNet]
  set buffer {}
  foreach term [$out_net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer ne {}} {
    set buffer_input [$buffer findITerm A]
    remove_tie_driver [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    remove_tie_driver $out_net
    set buffer_master [[ord::get_db] findMaster $::scan_out_buffer]
    set buffer [odb::dbInst_create $block $buffer_master [string map {[ _ ] _} $out_port]_scan_buffer]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $flops end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}

# Write the chains in shift order, so that a shift test can follow them
proc write_chain_list {file_name chains ports} {
  set channel [open $file_name w]
  puts $channel "# chain scan_in scan_out length; every scan flop inverts, since it has QN alone"
  foreach chain $chains port_pair $ports {
    lassign $port_pair in_port out_port
    puts $channel "chain $in_port $out_port [llength $chain]"
    foreach flop $chain {
      puts $channel "  [$flop getName]"
    }
  }
  close $channel
}
