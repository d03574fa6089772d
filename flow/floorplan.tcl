# Floorplan

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.vars.tcl
source $flow_dir/scan/swap.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the netlist
read_physical_views
read_timing_views
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
set_wire_values

# Measure what will be placed, counting each flop as its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name [$master getName]]
  if {$twin ne {} && ![scan_excluded [$inst getName]]} {
    set master [$db findMaster [lindex $twin 0]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %.1f um2 of cells with scan, %.1f um2 of macros" $cell_area $macro_area]

# A speed grade keeps the released outline while its own netlist derives an
# area within 1% of it
set outline_keep_percent 1.0

# Released outline that a speed grade keeps, from the DEF or LEF that
# OUTLINE_FROM names: the die's width and height, or nothing without one
proc released_outline {} {
  if {![info exists ::env(OUTLINE_FROM)] || $::env(OUTLINE_FROM) eq ""} {
    return {}
  }
  set handle [open $::env(OUTLINE_FROM)]
  set text [read $handle]
  close $handle
  if {[regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]
      && [regexp {DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)} $text -> width height]} {
    return [list [expr {double($width) / $units}] [expr {double($height) / $units}]]
  }
  if {[regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    return [list $width $height]
  }
  error "floorplan: $::env(OUTLINE_FROM) gives no outline"
}

# Take the released outline where the derived one is within the tolerance
# of its area, and report both
proc kept_outline {die_width die_height} {
  set released [released_outline]
  if {![llength $released]} {
    return {}
  }
  lassign $released released_width released_height
  set derived_area [expr {$die_width * $die_height}]
  set released_area [expr {$released_width * $released_height}]
  set change [expr {100.0 * ($derived_area / $released_area - 1.0)}]
  set keep [expr {abs($change) <= $::outline_keep_percent}]
  puts [format "floorplan: derived die %.3f x %.3f um (%.1f um2), released %.3f x %.3f um (%.1f um2), %+.2f%%, %s" \
    $die_width $die_height $derived_area $released_width $released_height $released_area $change \
    [expr {$keep ? "the released outline is kept" : "past the tolerance, so the derived outline stands"}]]
  return [expr {$keep ? $released : {}}]
}

# Signal pins of the released outline, each as its name, layer, centre and
# size in um
proc released_pins {} {
  set handle [open $::env(OUTLINE_FROM)]
  set text [read $handle]
  close $handle
  set pins {}
  if {[regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]} {
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
      error "floorplan: $::env(OUTLINE_FROM) has no pins"
    }
    foreach entry [lrange [split $section ";"] 0 end-1] {
      if {![regexp {USE SIGNAL} $entry]} {
        continue
      }
      if {![regexp {^\s*-\s+(\S+)\s.*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} \
          $entry -> name layer x0 y0 x1 y1 x y]} {
        error "floorplan: pin entry not understood in $::env(OUTLINE_FROM): [string trim $entry]"
      }
      lappend pins [list $name $layer [expr {double($x + ($x0 + $x1) / 2.0) / $units}] \
        [expr {double($y + ($y0 + $y1) / 2.0) / $units}] [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    }
  } else {
    set name {}
    foreach line [split $text \n] {
      if {[regexp {^  PIN (\S+)$} $line -> name]} {
        set signal 0
        set layer {}
        set box {}
      } elseif {$name eq {}} {
        continue
      } elseif {[regexp {^\s+USE SIGNAL ;} $line]} {
        set signal 1
      } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> found] && $layer eq {}} {
        set layer $found
      } elseif {[regexp {^\s+RECT\s+([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;} $line -> x0 y0 x1 y1] && $box eq {}} {
        set box [list $x0 $y0 $x1 $y1]
      } elseif {[regexp {^  END (\S+)$} $line -> ended] && $ended eq $name} {
        if {$signal} {
          if {$layer eq {} || $box eq {}} {
            error "floorplan: pin $name not understood in $::env(OUTLINE_FROM)"
          }
          lassign $box x0 y0 x1 y1
          lappend pins [list $name $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] \
            [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        }
        set name {}
      }
    }
  }
  return $pins
}

# Put every signal pin where the released outline has it, and fail on a
# port that it does not place
proc place_released_pins {} {
  set placed {}
  foreach pin [released_pins] {
    lassign $pin name layer x y width height
    if {[llength [get_ports -quiet $name]] != 1} {
      error "floorplan: the released pin $name is no port of this design"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $name
  }
  set unplaced {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    if {[lsearch -exact $placed [$term getName]] < 0} {
      lappend unplaced [$term getName]
    }
  }
  if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports have no released pin: [lrange $unplaced 0 9]"
  }
  puts "floorplan: [llength $placed] pins placed as released"
}

# Size the outline and place macros and pins
set site {}
foreach lib [$db getLibs] {
  set found [$lib findSite asap7sc7p5t]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
source $flow_dir/floorplan_$level.tcl

# Check that every macro lies in the core and overlaps no other
set core [$block getCoreArea]
set placed_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] lies outside the core"
  }
  foreach other $placed_macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed_macros $inst
}
puts "floorplan: [llength $placed_macros] macros inside the core, none overlapping"

# Cut rows around macros and add taps
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Swap in the scan flops
swap_scan_flops $block

report_design_area
file mkdir $build_dir
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
write_sdc [file rootname $::env(OUT_DB)].sdc
