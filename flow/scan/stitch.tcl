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

# Disconnect a pin from the tie cell that held it in the RTL, and remove
# the tie cell once it drives nothing. Timing-driven placement can put
# buffers between the tie cell and its loads: a buffer left driving nothing
# goes too, and the tie cell behind it.
proc detach_from_tie {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  $term disconnect
  set loads 0
  set tie {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set tie [$other getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0 && $tie ne {}} {
    set master [[$tie getMaster] getName]
    if {[string match BUF* $master]} {
      set inputs {}
      foreach other [$tie getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs $other
        }
      }
      if {[llength $inputs] != 1} {
        error "scan: buffer [$tie getName] before [$term getName] has [llength $inputs] inputs"
      }
      detach_from_tie [lindex $inputs 0]
    } elseif {![string match TIE* $master]} {
      error "scan: [$term getName] was driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Move a synchronizer's first stage off the end of a chain, since its
# output must not leave through a scan output
proc keep_sync_off_end {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [string map {\\ {}} [[lindex $flops $index] getName]]
    set sync 0
    foreach pattern $::scan_sync_patterns {
      if {[string match $pattern $name]} {
        set sync 1
      }
    }
    if {!$sync} {
      break
    }
  }
  if {$index < 0} {
    error "scan: a chain holds synchronizer first stages alone"
  }
  if {$index != $last} {
    set flop [lindex $flops $index]
    set flops [lreplace $flops $index $index]
    lappend flops $flop
  }
  return $flops
}

# Link one chain from its scan input port to its scan output port, through
# the chains of a partition if one is named. The chain's last cell drives
# the port through the port buffer, or a new one, so that its functional
# net stays whole.
proc link_chain {block flops in_port out_port {partition {}}} {
  set previous [scan_input_net $block $in_port]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [flop_output_net $block $flop]
  }

  if {$partition ne {}} {
    set inst [$block findInst $partition]
    if {$inst eq "NULL"} {
      error "scan: no partition $partition"
    }
    set enable [$inst findITerm $::scan_enable_port]
    set enable_net [scan_input_net $block $::scan_enable_port]
    if {[$enable getNet] ne $enable_net} {
      detach_from_tie $enable
      $enable connect $enable_net
    }
    for {set chain 0} {$chain < $::block_scan_chains} {incr chain} {
      set chain_in [$inst findITerm "scan_in\[$chain\]"]
      set chain_out [$inst findITerm "scan_out\[$chain\]"]
      if {$chain_in eq "NULL" || $chain_out eq "NULL"} {
        error "scan: $partition has no scan_in\[$chain\] or scan_out\[$chain\]"
      }
      detach_from_tie $chain_in
      $chain_in connect $previous
      set previous [$chain_out getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block ${partition}_scan_out_$chain]
        $chain_out connect $previous
      }
    }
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
    detach_from_tie $buffer_input
    $buffer_input connect $previous
  } else {
    # Move the port to a net of its own, so that other loads of the tie keep it
    $out_bterm disconnect
    if {[llength [$out_net getITerms]] == 1} {
      remove_tie_driver $out_net
      odb::dbNet_destroy $out_net
    }
    set out_net [odb::dbNet_create $block ${out_port}_scan_net]
    $out_bterm connect $out_net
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
proc write_chain_list {file_name specs} {
  set channel [open $file_name w]
  puts $channel "# chain scan_in scan_out flops partition; every scan flop inverts, since it has QN alone"
  foreach spec $specs {
    lassign $spec in_port out_port partition flops
    puts $channel "chain $in_port $out_port [llength $flops] [expr {$partition eq {} ? {-} : $partition}]"
    foreach flop $flops {
      puts $channel "  [$flop getName]"
    }
    if {$partition ne {}} {
      for {set chain 0} {$chain < $::block_scan_chains} {incr chain} {
        puts $channel "  $partition scan_in\[$chain\] to scan_out\[$chain\]"
      }
    }
  }
  close $channel
}
