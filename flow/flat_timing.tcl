# Flat timing across the levels

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/corners.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# Take the settings, which make gives
foreach name {FLAT_TOP FLAT_NETLISTS FLAT_SPEF FLAT_BLOCK_SPEFS FLAT_SDC FLAT_CORNER FLAT_MODE FLAT_REPORT_DIR} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq {}} {
    fail "$name is not set"
  }
}
set top $::env(FLAT_TOP)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
if {$corner ni {SS TT FF}} {
  fail "unknown corner $corner"
}
set label "$mode $corner"
set latency_limit [expr {[info exists ::env(FLAT_LATENCY_LIMIT)] ? $::env(FLAT_LATENCY_LIMIT) : {}}]

# Check that every input is there before anything is read
set inputs [concat $::env(FLAT_NETLISTS) [list $::env(FLAT_SPEF) $::env(FLAT_SDC)]]
foreach {instance path} $::env(FLAT_BLOCK_SPEFS) {
  lappend inputs $path
}
foreach path $inputs {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
}

# Read one corner's cells and every level's netlist, and link them into one
# design. A partition whose netlist is missing would link as an empty box.
read_corner_library $corner
foreach path $::env(FLAT_NETLISTS) {
  read_verilog $path
}
if {![link_design $top -no_black_boxes]} {
  fail "$top does not link from [join $::env(FLAT_NETLISTS)]"
}
puts "flat_timing: $label, linked $top from [llength $::env(FLAT_NETLISTS)] netlists, [llength [get_cells -hierarchical *]] cells"

# Read the top's parasitics and each partition instance's own
read_spef $::env(FLAT_SPEF)
foreach {instance path} $::env(FLAT_BLOCK_SPEFS) {
  read_spef -path $instance $path
}
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# Count the drivers without parasitics that have loads, which would be
# timed as ideal wires. Drivers of dangling nets, such as unused carry
# outputs, are left out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set total {}
set loaded {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> total]} {
    continue
  }
  if {$total ne {} && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq {} || $pin eq "NULL"} {
      fail "$label, unannotated driver $pin_name is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne {} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      lappend loaded $pin_name
    }
  }
}
if {$total eq {}} {
  puts $annotation
  fail "$label, the parasitic annotation report cannot be read"
}
if {[llength $loaded] > 0} {
  fail "$label, [llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 4]"
}
puts "flat_timing: $label, every driver with loads has parasitics ($total dangling drivers without)"

# Report the worst paths both ways
file mkdir $::env(FLAT_REPORT_DIR)
set report_root $::env(FLAT_REPORT_DIR)/flat_[string tolower "${mode}_$corner"]
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $report_root.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} > $report_root.hold.rpt
report_check_types -violators -max_delay -min_delay -recovery -removal > $report_root.violators.rpt
report_clock_latency -digits 1 > $report_root.latency.rpt

# Judge setup, hold and the checks at asynchronous pins
set failures 0
set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "flat_timing: %s, worst setup slack %.1f ps, TNS %.1f ps" $label $setup [total_negative_slack -max]]
puts [format "flat_timing: %s, worst hold slack %.1f ps, TNS %.1f ps" $label $hold [total_negative_slack -min]]
if {$setup < 0} {
  puts "flat_timing: MISS $label setup"
  incr failures
}
if {$hold < 0} {
  puts "flat_timing: MISS $label hold"
  incr failures
}
foreach kind {max min} check {setup hold} {
  set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
  if {$path ne {}} {
    puts [format "flat_timing: %s, worst %s path %s to %s" $label $check \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# Measure the latest clock arrival at any register or macro, flat
set handle [open $report_root.latency.rpt]
set latency_text [read $handle]
close $handle
set latest {}
set clock {}
foreach line [split $latency_text "\n"] {
  regexp {^Clock (\S+)} $line -> clock
  if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
    puts [format "flat_timing: %s, %s latency %.1f to %.1f ps" $label $clock $early $late]
    set latest [expr {$latest eq {} ? $late : max($latest, $late)}]
  }
}
if {$latency_limit ne {}} {
  if {$latest eq {}} {
    puts $latency_text
    fail "$label, the clock latency report cannot be read"
  }
  if {$latest > $latency_limit} {
    puts [format "flat_timing: MISS %s latest clock arrival %.1f ps over %.1f ps" $label $latest $latency_limit]
    incr failures
  }
}

puts "flat_timing: [expr {$failures ? "FAIL" : "PASS"}] $label, $failures missed, reports in $report_root.*"
exit [expr {$failures > 0}]
