# Power grid

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.vars.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(IN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Block the reserved tracks before any strap is drawn
set mfg_dir $build_dir/mfg
if {![file exists $mfg_dir/reserved_tracks.tcl]} {
  error "pdn: $mfg_dir/reserved_tracks.tcl is missing, so the reserved tracks cannot be kept free"
}
source $mfg_dir/reserved_tracks.tcl

# Find the reserved tracks, as centres across the layer's direction
set reserved_tech_layer [$tech findLayer $reserved_layer]
set reserved_horizontal [expr {[$reserved_tech_layer getDirection] eq "HORIZONTAL"}]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved_tech_layer} {
    if {$reserved_horizontal} {
      lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set reserved [lsort -integer -unique $reserved]
if {[llength $reserved] < 2} {
  error "pdn: no reserved $reserved_layer tracks found"
}
set reserved_pitch [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set track_pitch [expr {$reserved_pitch / 4}]
puts [format "pdn: %d reserved %s tracks, %.3f um apart" [llength $reserved] $reserved_layer \
  [expr {double($reserved_pitch) / $dbu}]]

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/pdn_$level.tcl

# Check that no supply shape covers a reserved track
set covered 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $reserved_tech_layer} {
        continue
      }
      if {$reserved_horizontal} {
        set low [$wire yMin]
        set high [$wire yMax]
      } else {
        set low [$wire xMin]
        set high [$wire xMax]
      }
      foreach center $reserved {
        if {$low <= $center && $high >= $center} {
          incr covered
        }
      }
    }
  }
}
if {$covered > 0} {
  error "pdn: $covered $reserved_layer supply shapes cover reserved tracks"
}
puts "pdn: no $reserved_layer supply shape covers a reserved track"

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
