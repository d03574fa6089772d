# Clock tree report

# Tell cells that pass the clock on unchanged in sense or as its inverse
proc clock_repeater {master} {
  regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

proc clock_gate {master} {
  string match ICG* [$master getName]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Find the timer's pin of a database pin by its name
proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc register_clock_pin {iterm} {
  get_property [sta_pin $iterm] is_register_clock
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Walk a clock net through repeaters and, unless told to stop, clock gates.
# Returns a dict: sinks (clock pins of registers and macros), gates, nets,
# and others (pins that take the clock as data).
proc walk_clock_net {net {through_gates 1}} {
  set result [dict create sinks {} gates {} nets {} others {}]
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    dict lappend result nets $current
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[clock_repeater $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[clock_gate $master]} {
        dict lappend result gates $iterm
        if {$through_gates && [[$iterm getMTerm] getName] eq "CLK"} {
          set out [$inst findITerm GCLK]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[register_clock_pin $iterm]} {
        dict lappend result sinks $iterm
      } else {
        dict lappend result others $iterm
      }
    }
  }
  return $result
}

# Nets of a tree that drive register clock pins, without passing a clock gate
proc register_leaves {block net} {
  set leaves {}
  foreach leaf [dict get [walk_clock_net $net 0] nets] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" && ![[[$iterm getInst] getMaster] isBlock]
          && [register_clock_pin $iterm]} {
        lappend leaves $leaf
        break
      }
    }
  }
  return $leaves
}

# Nets of a tree that drive repeaters or gates, which the manufacturability
# rules hold to the trunk layers, and the cells on either end of them
proc clock_trunk {block port} {
  set nets {}
  set cells {}
  foreach net [dict get [walk_clock_net [[$block findBTerm $port] getNet]] nets] {
    set ends {}
    set feeds_tree 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends $inst
      if {[$iterm getIoType] ne "OUTPUT" && ([clock_repeater [$inst getMaster]] || [clock_gate [$inst getMaster]])} {
        set feeds_tree 1
      }
    }
    if {$feeds_tree} {
      lappend nets $net
      foreach inst $ends {
        set master [$inst getMaster]
        if {[clock_repeater $master] || [clock_gate $master]} {
          lappend cells $inst
        }
      }
    }
  }
  list $nets [lsort -unique $cells]
}

# Keep free sites beside the trunk's cells, so that the router can stack
# vias straight from their pins up to the trunk layers
proc pad_clock_trunk {block port sites} {
  lassign [clock_trunk $block $port] nets cells
  set_placement_padding -instances [lmap inst $cells {sta::find_instance [$inst getName]}] -left $sites -right $sites
  return [llength $cells]
}

# Late and early arrival of the rising edge at a pin, in the session's time unit
proc rise_arrival {iterm scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [sta_pin $iterm]]
  foreach line [split $text "\n"] {
    if {[regexp {\^\)\s+r\s+([-0-9.]+):([-0-9.]+)} $line -> early late]} {
      return [list $early $late]
    }
  }
  return {}
}

proc pin_name {iterm} {
  string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Print the tree's buffer count and depth, before it is judged
proc report_clock_tree_summary {label port} {
  set block [ord::get_db_block]
  set tree [walk_clock_net [[$block findBTerm $port] getNet]]
  set buffers 0
  foreach net [dict get $tree nets] {
    set driver [driver_iterm $net]
    if {$driver ne "NULL" && [clock_repeater [[$driver getInst] getMaster]]} {
      incr buffers
    }
  }
  puts [format "clock_report: %s, %d nets, %d repeaters, %d gates, %d sinks" $label \
    [llength [dict get $tree nets]] $buffers [llength [dict get $tree gates]] [llength [dict get $tree sinks]]]
}

# Measure the insertion delay at every sink of a clock port, SRAM clock pins
# included, with the derates of the constraints, and the spread of the late
# arrivals. Writes one line a sink to report_file, prints a summary and
# returns the number of missed checks.
proc report_clock_tree {port scene latency_limit skew_limit report_file} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "clock_report: FAIL no clock port $port"
    return 1
  }
  set tree [walk_clock_net [$bterm getNet]]
  set failures 0

  # Find the macros whose clock pin is not on the tree
  set on_tree {}
  foreach iterm [dict get $tree sinks] {
    dict set on_tree [pin_name $iterm] 1
  }
  set macros 0
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    incr macros
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [register_clock_pin $iterm]
          && ![dict exists $on_tree [pin_name $iterm]]} {
        lappend detached [pin_name $iterm]
      }
    }
  }
  if {[llength $detached] > 0} {
    puts "clock_report: MISS [llength $detached] macro clock pins off the tree: [lrange $detached 0 4]"
    incr failures
  }
  if {[llength [dict get $tree others]] > 0} {
    puts "clock_report: MISS [llength [dict get $tree others]] pins take the clock as data: \
      [lmap iterm [lrange [dict get $tree others] 0 4] {pin_name $iterm}]"
    incr failures
  }

  # Measure every sink
  set output [open $report_file w]
  puts $output [format "%-60s %-8s %10s %10s" sink kind early late]
  set late_values {}
  set macro_values {}
  set unclocked {}
  foreach iterm [dict get $tree sinks] {
    set name [pin_name $iterm]
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro" : "register"}]
    set arrival [rise_arrival $iterm $scene]
    if {$arrival eq {}} {
      lappend unclocked $name
      puts $output [format "%-60s %-8s %10s %10s" $name $kind - -]
      continue
    }
    lassign $arrival early late
    puts $output [format "%-60s %-8s %10.1f %10.1f" $name $kind $early $late]
    lappend late_values [list $late $name]
    if {$kind eq "macro"} {
      lappend macro_values $late
    }
  }
  close $output
  if {[llength $unclocked] > 0} {
    puts "clock_report: MISS [llength $unclocked] sinks without a clock arrival: [lrange $unclocked 0 4]"
    incr failures
  }
  if {[llength $late_values] == 0} {
    puts "clock_report: FAIL no sink of $port has an arrival"
    return [incr failures]
  }

  # Judge the latest arrival and the spread
  set sorted [lsort -real -index 0 $late_values]
  lassign [lindex $sorted 0] first first_name
  lassign [lindex $sorted end] last last_name
  set mean [expr {[tcl::mathop::+ {*}[lmap value $late_values {lindex $value 0}]] / [llength $late_values]}]
  set skew [expr {$last - $first}]
  puts [format "clock_report: %s at %s, %d sinks (%d macros of %d), %d gates" $port $scene \
    [llength $late_values] [llength $macro_values] $macros [llength [dict get $tree gates]]]
  puts [format "clock_report: insertion delay %.1f to %.1f ps, mean %.1f ps" $first $last $mean]
  puts [format "clock_report: latest %s" $last_name]
  puts [format "clock_report: earliest %s" $first_name]
  if {[llength $macro_values] > 0} {
    puts [format "clock_report: macro clock pins %.1f to %.1f ps" \
      [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values]]
  }
  if {$last > $latency_limit} {
    puts [format "clock_report: MISS insertion delay %.1f ps over %.1f ps" $last $latency_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "clock_report: MISS skew %.1f ps over %.1f ps" $skew $skew_limit]
    incr failures
  }
  puts [format "clock_report: skew %.1f ps, limit %.1f ps; insertion limit %.1f ps" $skew $skew_limit $latency_limit]
  puts "clock_report: [expr {$failures ? "FAIL" : "PASS"}] $failures missed"
  return $failures
}

# Run alone on a routed or placed layout, as the tests and the run records do
if {[info exists ::env(CLOCK_REPORT_DEF)]} {
  set flow_dir [file dirname [file normalize [info script]]]
  source $flow_dir/platform.tcl
  read_physical_views
  read_timing_views
  read_def $::env(CLOCK_REPORT_DEF)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_wire_values
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set scene [lindex [sta::scenes] 0]
  if {[llength [info commands $scene]] > 0} {
    set scene [$scene name]
  }
  set failures [report_clock_tree $::env(CLOCK_PORT) $scene \
    $::env(CLOCK_LATENCY_LIMIT) $::env(CLOCK_SKEW_LIMIT) $::env(CLOCK_REPORT)]
  exit [expr {$failures > 0}]
}
