# Scan flip-flop swap

# Name the kit's scan twin of a plain flip-flop, or nothing. Flops with an
# asynchronous set or reset have no twin, which keeps the reset
# synchronizers off the chains.
proc scan_twin_name {master_name} {
  if {[regexp {^DFF([HL])Q(N?)x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge inverted size suffix]} {
    return [list SDF${edge}x${size}_$suffix [expr {$inverted eq ""}]]
  }
  return {}
}

proc scan_excluded {inst_name} {
  foreach pattern $::scan_exclude_patterns {
    if {[string match $pattern $inst_name]} {
      return 1
    }
  }
  return 0
}

# List every flip-flop that gets a scan twin
proc scan_candidates {block} {
  set candidates {}
  foreach inst [$block getInsts] {
    set twin [scan_twin_name [[$inst getMaster] getName]]
    if {$twin ne {} && ![scan_excluded [$inst getName]]} {
      lappend candidates [list $inst {*}$twin]
    }
  }
  return $candidates
}

# Replace each candidate by its twin under the same name. The kit's scan
# flops have QN alone, so a flop that drove Q gets an inverter from QN onto
# its old output net.
proc swap_scan_flops {block} {
  set db [ord::get_db]
  set enable_net [[$block findBTerm $::scan_enable_port] getNet]
  set inverter_master [$db findMaster INVx2_ASAP7_75t_R]
  set swapped 0
  set inverted 0
  foreach candidate [scan_candidates $block] {
    lassign $candidate inst twin_name needs_inverter
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan twin $twin_name of [$inst getName] is not in the library"
    }
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set data_net [[$inst findITerm D] getNet]
    set output_pin [expr {$needs_inverter ? "Q" : "QN"}]
    set output_net [[$inst findITerm $output_pin] getNet]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    if {$status ne "NONE"} {
      $flop setLocation {*}$location
      $flop setOrient $orient
      $flop setPlacementStatus $status
    }
    foreach {pin net} [list CLK $clock_net D $data_net] {
      if {$net eq "NULL"} {
        error "scan: $name has no net on $pin"
      }
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    if {$needs_inverter} {
      set inverted_net [odb::dbNet_create $block ${name}_qn]
      [$flop findITerm QN] connect $inverted_net
      set inverter [odb::dbInst_create $block $inverter_master ${name}_q_inv]
      [$inverter findITerm A] connect $inverted_net
      [$inverter findITerm Y] connect $output_net
      incr inverted
    } elseif {$output_net ne "NULL"} {
      [$flop findITerm QN] connect $output_net
    }
    incr swapped
  }
  puts "scan: swapped $swapped flip-flops, $inverted of them with an output inverter"
  return $swapped
}
