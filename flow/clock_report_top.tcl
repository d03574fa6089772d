# Clock report through the hierarchy

source [file join [file dirname [file normalize [info script]]] clock_report.tcl]

# Read a partition's own clock report, one line a sink with its early and
# late arrival from the partition's clock port
proc read_block_clock_report {path} {
  if {![file exists $path]} {
    error "clock_report: partition report $path is missing"
  }
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  if {![string match "sink *" [lindex $lines 0]]} {
    error "clock_report: $path has no header line"
  }
  set sinks {}
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq {}} {
      continue
    }
    if {[llength $line] != 4 || ![string is double -strict [lindex $line 3]]} {
      error "clock_report: $path has a line that cannot be read: $line"
    }
    lassign $line name kind early late
    lappend sinks [list $name $kind $early $late]
  }
  if {[llength $sinks] == 0} {
    error "clock_report: $path lists no sink"
  }
  return $sinks
}

# Find the top's registers that send to or take from a partition pin
proc boundary_registers {partition_names} {
  set inputs {}
  set outputs {}
  foreach partition $partition_names {
    foreach pin [get_pins -quiet $partition/*] {
      if {[regexp {/clk_(core|grid)$} [get_full_name $pin]]} {
        continue
      }
      switch [get_property $pin direction] {
        input {lappend inputs $pin}
        output {lappend outputs $pin}
      }
    }
  }
  set names {}
  if {[llength $inputs] > 0} {
    foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
      dict set names [string map {\\ {}} [get_full_name $start]] 1
    }
  }
  if {[llength $outputs] > 0} {
    foreach end [get_fanout -from $outputs -endpoints_only -only_cells] {
      dict set names [string map {\\ {}} [get_full_name $end]] 1
    }
  }
  return $names
}

# Spread of the boundary registers' late clock arrival from the partitions'
# mean, measured as the report below measures it. Returns {low high}, or
# nothing where the level has no partition or no boundary register.
proc boundary_spread {port scene block_reports} {
  set block [ord::get_db_block]
  set tree [walk_clock_net [[$block findBTerm $port] getNet]]
  set block_sinks {}
  foreach {master path} $block_reports {
    dict set block_sinks $master [read_block_clock_report $path]
  }

  # Time the partitions' clock pins first, since they name the boundary
  set block_values {}
  set partitions {}
  set top_sinks {}
  foreach iterm [dict get $tree sinks] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![dict exists $block_sinks $master]} {
      lappend top_sinks $iterm
      continue
    }
    set arrival [rise_arrival $iterm $scene]
    if {$arrival eq {}} {
      continue
    }
    lappend partitions [string map {\\ {}} [[$iterm getInst] getName]]
    foreach sink [dict get $block_sinks $master] {
      lappend block_values [expr {[lindex $arrival 1] + [lindex $sink 3]}]
    }
  }
  if {[llength $block_values] == 0} {
    return {}
  }
  set block_mean [expr {[tcl::mathop::+ {*}$block_values] / [llength $block_values]}]

  # Time the top's registers that talk to a partition pin
  set boundary [boundary_registers [lsort -unique $partitions]]
  set offsets {}
  foreach iterm $top_sinks {
    if {![dict exists $boundary [file dirname [pin_name $iterm]]]} {
      continue
    }
    set arrival [rise_arrival $iterm $scene]
    if {$arrival ne {}} {
      lappend offsets [expr {[lindex $arrival 1] - $block_mean}]
    }
  }
  if {[llength $offsets] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# Measure the insertion delay of a clock port at every sink through the
# hierarchy. A top sink is timed here. A partition's sink is the arrival at
# the partition's clock pin plus that sink's own latency from the
# partition's report. Each partition report is given as {master path}.
# Top sinks are held to a window around the partitions' mean, and the
# registers that talk to partition pins to a narrower one. Macro clock pins
# off the tree are counted only for a clock that should reach the macros.
# Returns the number of missed checks.
proc report_clock_tree_hier {port scene latency_limit skew_limit report_file block_reports window boundary_window
    {check_macros 1}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "clock_report: FAIL no clock port $port"
    return 1
  }
  set tree [walk_clock_net [$bterm getNet]]
  set failures 0

  # Read each partition's own sinks once
  set block_sinks {}
  foreach {master path} $block_reports {
    dict set block_sinks $master [read_block_clock_report $path]
  }

  # Find the macros whose clock pin is not on the tree
  set on_tree {}
  foreach iterm [dict get $tree sinks] {
    dict set on_tree [pin_name $iterm] 1
  }
  set detached {}
  foreach inst [$block getInsts] {
    if {!$check_macros || ![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [register_clock_pin $iterm]
          && ![dict exists $on_tree [pin_name $iterm]]} {
        lappend detached [pin_name $iterm]
      }
    }
  }
  if {[llength [dict get $tree others]] > 0} {
    puts "clock_report: MISS [llength [dict get $tree others]] pins take the clock as data:\
      [lmap iterm [lrange [dict get $tree others] 0 4] {pin_name $iterm}]"
    incr failures
  }

  # Measure every sink, partition sinks through their clock pin
  set output [open $report_file w]
  puts $output [format "%-72s %-9s %10s %10s" sink kind early late]
  set top_values {}
  set block_values {}
  set macro_values {}
  set unclocked {}
  set partitions_seen {}
  foreach iterm [dict get $tree sinks] {
    set name [pin_name $iterm]
    set master [[$iterm getInst] getMaster]
    set arrival [rise_arrival $iterm $scene]
    if {$arrival eq {}} {
      lappend unclocked $name
      continue
    }
    lassign $arrival early late
    if {[dict exists $block_sinks [$master getName]]} {
      set partition [string map {\\ {}} [[$iterm getInst] getName]]
      lappend partitions_seen $partition
      puts $output [format "%-72s %-9s %10.1f %10.1f" $name pin $early $late]
      foreach sink [dict get $block_sinks [$master getName]] {
        lassign $sink sink_name kind sink_early sink_late
        set total_early [expr {$early + $sink_early}]
        set total_late [expr {$late + $sink_late}]
        puts $output [format "%-72s %-9s %10.1f %10.1f" $partition/$sink_name $kind $total_early $total_late]
        lappend block_values [list $total_late $partition/$sink_name]
        if {$kind eq "macro"} {
          lappend macro_values $total_late
        }
      }
      continue
    }
    set kind [expr {[$master isBlock] ? "macro" : "register"}]
    puts $output [format "%-72s %-9s %10.1f %10.1f" $name $kind $early $late]
    lappend top_values [list $late $name]
    if {$kind eq "macro"} {
      lappend macro_values $late
    }
  }
  close $output
  if {[llength $detached] > 0} {
    puts "clock_report: MISS [llength $detached] macro clock pins off the tree: [lrange $detached 0 4]"
    incr failures
  }
  if {[llength $unclocked] > 0} {
    puts "clock_report: MISS [llength $unclocked] sinks without a clock arrival: [lrange $unclocked 0 4]"
    incr failures
  }
  set all_values [concat $top_values $block_values]
  if {[llength $all_values] == 0} {
    puts "clock_report: FAIL no sink of $port has an arrival"
    return [incr failures]
  }

  # Judge the latest arrival and the spread over every sink
  set sorted [lsort -real -index 0 $all_values]
  lassign [lindex $sorted 0] first first_name
  lassign [lindex $sorted end] last last_name
  set mean [expr {[tcl::mathop::+ {*}[lmap value $all_values {lindex $value 0}]] / [llength $all_values]}]
  set skew [expr {$last - $first}]
  puts [format "clock_report: %s at %s, %d top sinks, %d partition sinks in %d partitions, %d macro clock pins" \
    $port $scene [llength $top_values] [llength $block_values] [llength [lsort -unique $partitions_seen]] \
    [llength $macro_values]]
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

  # Hold the top's sinks to the partitions' mean
  if {[llength $block_values] > 0 && [llength $top_values] > 0} {
    set block_mean [expr {[tcl::mathop::+ {*}[lmap value $block_values {lindex $value 0}]] / [llength $block_values]}]
    set offsets [lmap value $top_values {expr {[lindex $value 0] - $block_mean}}]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    lassign $window window_low window_high
    puts [format "clock_report: partitions' mean %.1f ps, top sinks %+.1f to %+.1f ps from it, window %+.0f to %+.0f ps" \
      $block_mean $low $high $window_low $window_high]
    if {$low < $window_low || $high > $window_high} {
      set outside [llength [lmap offset $offsets {expr {$offset < $window_low || $offset > $window_high ? 1 : [continue]}}]]
      puts "clock_report: MISS $outside top sinks outside the window"
      incr failures
    }
    set boundary [boundary_registers [lsort -unique $partitions_seen]]
    set boundary_offsets {}
    foreach value $top_values {
      lassign $value late name
      if {[dict exists $boundary [file dirname $name]]} {
        lappend boundary_offsets [expr {$late - $block_mean}]
      }
    }
    if {[llength $boundary_offsets] > 0} {
      set low [tcl::mathfunc::min {*}$boundary_offsets]
      set high [tcl::mathfunc::max {*}$boundary_offsets]
      lassign $boundary_window window_low window_high
      puts [format "clock_report: %d boundary registers %+.1f to %+.1f ps from it, window %+.0f to %+.0f ps" \
        [llength $boundary_offsets] $low $high $window_low $window_high]
      if {$low < $window_low || $high > $window_high} {
        set outside [llength [lmap offset $boundary_offsets {expr {$offset < $window_low || $offset > $window_high ? 1 : [continue]}}]]
        puts "clock_report: MISS $outside boundary registers outside the window"
        incr failures
      }
    } else {
      puts "clock_report: MISS no boundary register found next to the partitions"
      incr failures
    }
  }

  puts [format "clock_report: skew %.1f ps, limit %.1f ps; insertion limit %.1f ps" $skew $skew_limit $latency_limit]
  puts "clock_report: [expr {$failures ? "FAIL" : "PASS"}] $failures missed"
  return $failures
}
