# Release views of the top

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
source $flow_dir/$level.vars.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Load one corner only. With several loaded, every timing view gets the
# slow corner's clock to output, which would hide hold misses in the node.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
if {$mode ni {func shift}} {
  error "views: unknown mode $mode"
}
if {![dict exists {ss SS tt TT ff FF} $corner]} {
  error "views: unknown corner $corner"
}
set ::SIGNOFF_MODE $mode
read_db $::env(IN_DB)
read_corner_library [dict get {ss SS tt TT ff FF} $corner]
if {[sta::multi_scene]} {
  error "views: more than one corner is loaded, so the $corner view would take another corner's delays"
}
set block [ord::get_db_block]

# Refuse a layout that is not routed
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "views: [file tail $::env(IN_DB)] is not routed"
}

# Extract the wires first, since the constraints pick the register at the
# mean clock arrival as the ports' reference
set_wire_values
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Read the constraints without port drivers, since the node drives the pins
set ::clock_tree_built 1
set ::no_port_drivers 1
read_sdc $::env(SDC)
set clock_names [lsort [lmap clock [all_clocks] {get_full_name $clock}]]

# Write this mode's constraints for the node, with the register that the
# port budgets count from named, so that they need no helper procedures
if {[info exists ::env(VIEW_SDC)] && $::env(VIEW_SDC) ne ""} {
  set handle [open $::env(SDC)]
  set text [read $handle]
  close $handle
  regsub -all -line {^source .*\n} $text {} text
  foreach clock $clock_names {
    lassign [at_mean_arrival $clock] - - - pin
    if {$pin eq ""} {
      error "views: no register of $clock to count the port budgets from"
    }
    set reference "{-clock $clock -reference_pin {[get_full_name $pin]}}"
    if {[regsub -all "\\\[at_mean_arrival $clock\\\]" $text $reference text] == 0} {
      error "views: $::env(SDC) takes no budgets from $clock"
    }
  }
  if {[string match {*at_mean_arrival*} $text]} {
    error "views: $::env(SDC) calls at_mean_arrival in a form that was not expected"
  }
  set handle [open $::env(VIEW_SDC) w]
  puts $handle "# $level constraints, $mode mode, for a routed netlist with its parasitics"
  puts $handle "# Written by make top-views with flow/views/top.tcl from [file tail $::env(SDC)]."
  puts $handle "set ::SIGNOFF_MODE $mode\nset ::CLK_CORE_PERIOD $::env(CLK_CORE_PERIOD)\nset ::clock_tree_built 1\n"
  puts -nonewline $handle $text
  close $handle
  puts "views: wrote $::env(VIEW_SDC)"
}

# Write the abstract from one session only
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  file mkdir [file dirname $::env(VIEW_LEF)]
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}

# Write the timing view
set name ${level}_${mode}_$corner
set lib_file [file join $::env(VIEW_DIR) $name.lib]
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $name $lib_file

# Join the bits of a bus into one name, as in net_in_flit[0:127]
proc bus_names {names} {
  set bits {}
  set plain {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bits $base $bit
    } else {
      lappend plain $name
    }
  }
  set joined $plain
  dict for {base list} $bits {
    set list [lsort -integer $list]
    set first [lindex $list 0]
    set last $first
    foreach bit [lrange $list 1 end] {
      if {$bit != $last + 1} {
        lappend joined [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]
        set first $bit
      }
      set last $bit
    }
    lappend joined [expr {$first == $last ? "$base\[$first\]" : "$base\[$first:$last\]"}]
  }
  return [lsort -dictionary $joined]
}

# Sort the ports by what their paths start or end at inside: an SRAM,
# whose only timing view is typical, a partition, or flip-flops alone
set partition_masters [lsort -unique [lmap {instance orientation} $partitions {
  get_property [get_cells $instance] ref_name
}]]
proc inner_kind {pins} {
  global macro_names partition_masters
  set kind flop
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set master [get_property [get_property $pin instance] ref_name]
    if {$master in $macro_names} {
      return sram
    }
    if {$master in $partition_masters} {
      set kind partition
    }
  }
  return $kind
}
set kinds {sram {} partition {}}
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports || [get_property $port direction] ni {input output}} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    set kind [inner_kind [get_fanout -from $port -endpoints_only]]
  } else {
    set kind [inner_kind [get_fanin -to $port -startpoints_only]]
  }
  if {$kind ne "flop"} {
    dict lappend kinds $kind $port_name
  }
}

# Find the worst path inside each clock, which sets its minimum period
set register_clock_pins [all_registers -clock_pins]
foreach clock $clock_names {
  set found 0
  foreach path [find_timing_paths -from $register_clock_pins -path_delay max -path_group $clock \
      -group_path_count 1000 -sort_by_slack] {
    set ends [list [get_property $path startpoint] [get_property $path endpoint]]
    if {![get_property [lindex $ends 1] is_port]} {
      set found 1
      set kind [inner_kind $ends]
      if {$kind ne "flop"} {
        dict lappend kinds $kind "the minimum period of $clock"
      }
      break
    }
  }
  if {!$found} {
    error "views: found no path inside $clock"
  }
}

# Measure the mean clock arrival at the registers, which the port budgets
# count from
set arrivals [lmap clock $clock_names {
  format "%s %.1f ps" $clock [mean_clock_arrival $clock]
}]

# Word the header
set sram_text [expr {[llength [dict get $kinds sram]] == 0
  ? "No port arc or minimum period rests on a staging bank."
  : "These figures rest on it and are estimates: [join [bus_names [dict get $kinds sram]] {, }]."}]
set partition_text [expr {[llength [dict get $kinds partition]] == 0 ? ""
  : "\n   These start or end inside an engine and take its own view: [join [bus_names [dict get $kinds partition]] {, }]."}]

# Drop the writer's own comments for the header, and check that the library
# follows
set handle [open $lib_file]
set text [read $handle]
close $handle
if {[regsub -all {[ \t]*/\*([^*]|\*+[^*/])*\*+/\n?} $text {} text] == 0 || ![string match "library (*" $text]} {
  error "views: $lib_file does not have the form that was expected"
}
set header "/* $level timing view, $mode mode, [string toupper $corner] corner
   Written by make top-views with flow/views/top.tcl from the routed layout,
   with the clocks propagated and no driver on the ports.
   Mean clock arrival at the registers: [join $arrivals {, }].
   The early delays of an arc stand in its timing group with sdf_cond \"1'b1\".
   The SRAM has a typical timing view only, derated by 10% at every corner.
   $sram_text$partition_text
   Every other port's paths start or end at flip-flops of the top. */
"
set handle [open $lib_file w]
puts -nonewline $handle $header$text
close $handle
puts "views: wrote $lib_file"
puts "views: mean clock arrival [join $arrivals {, }]"
puts "views: [llength [dict get $kinds sram]] figures rest on an SRAM, [llength [dict get $kinds partition]] on a partition's view"
