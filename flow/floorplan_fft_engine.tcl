# Engine outline, banks and pins

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Solve for a core that holds the area at the target utilization inside a
# die of the target aspect ratio
set needed_area [expr {($cell_area + $macro_area) / $core_utilization}]
set b [expr {2.0 * $core_margin * ($die_aspect - 1.0)}]
set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $die_aspect * $needed_area)) / (2.0 * $die_aspect)}]
set core_width [expr {$needed_area / $core_height}]
set row_count [expr {round($core_height / $row_height)}]
set site_count [expr {round($core_width / $site_width)}]
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set kept [kept_outline $die_width $die_height]
if {[llength $kept]} {
  lassign $kept die_width die_height
  set site_count [expr {round(($die_width - 2 * $core_margin) / $site_width)}]
  set row_count [expr {round(($die_height - 2 * $core_margin) / $row_height)}]
  set core_width [expr {$site_count * $site_width}]
  set core_height [expr {$row_count * $row_height}]
}
puts [format "floorplan: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $flow_dir/tracks.tcl

# Find the banks pair by pair, matching names without their escapes
set banks {}
foreach pair $bank_pairs {
  foreach index $pair {
    set pattern [format $bank_pattern $index]
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "floorplan: bank pattern $pattern matches [llength $found] macros"
    }
    lappend banks [lindex $found 0]
  }
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $banks]} {
  error "floorplan: $macro_count macros in the netlist, [llength $banks] placed by the bank pairs"
}

# Stand the pairs along the north edge. Each pair's west bank is mirrored so
# that the pins of both banks face the channel between them.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set bank_y [snap_down [expr {$core_top - $bank_height}] $macro_y_step]
set first_x [snap_up $core_left $macro_x_step]
set pair_count [llength $bank_pairs]
set channel_width [expr {($core_right - $bank_east_gap - $first_x - 2 * $pair_count * $bank_width \
  - ($pair_count - 1) * $bank_back_gap) / $pair_count}]
puts [format "floorplan: bank channels %.2f um wide" $channel_width]

set pair_x $first_x
for {set i 0} {$i < $pair_count} {incr i} {
  set west_bank [lindex $banks [expr {2 * $i}]]
  set east_bank [lindex $banks [expr {2 * $i + 1}]]
  set west_x [snap_down $pair_x $macro_x_step]
  set east_x [snap_down [expr {$pair_x + $bank_width + $channel_width}] $macro_x_step]
  place_macro -macro_name [$west_bank getName] -location [list $west_x $bank_y] -orientation MY -exact
  place_macro -macro_name [$east_bank getName] -location [list $east_x $bank_y] -orientation R0 -exact
  set pair_x [expr {$pair_x + 2 * $bank_width + $channel_width + $bank_back_gap}]
}
foreach inst $banks {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Put every pin on the spine edge below the banks, with the clock in the
# middle of that edge. A kept outline keeps its pins too.
set pin_top [expr {$bank_y - $macro_halo}]
if {[llength $kept]} {
  place_released_pins
} else {
  set_io_pin_constraint -pin_names [get_ports *] -region $pin_edge:[expr {$core_margin}]-$pin_top
  place_pin -pin_name $clock_port -layer $pin_layer \
    -location [list $die_width [expr {$die_height / 2.0}]] -force_to_die_boundary
  place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}
