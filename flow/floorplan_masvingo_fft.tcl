# Top outline, partitions, staging banks and pins

# Find the first position at or past a wanted one, searching in the given
# direction, at which a block's tracks fall on the top's. Each rule is
# {pitch top_offset block_offset} in database units along one axis, and a
# flipped block counts its tracks from its far edge.
proc aligned_position {wanted extent flipped rules direction} {
  for {set step 0} {$step < 100000} {incr step} {
    set position [expr {$wanted + $direction * $step}]
    set fits 1
    foreach rule $rules {
      lassign $rule pitch top_offset block_offset
      if {$flipped} {
        set track [expr {$position + $extent - $block_offset}]
      } else {
        set track [expr {$position + $block_offset}]
      }
      if {($track - $top_offset) % $pitch != 0} {
        set fits 0
        break
      }
    }
    if {$fits} {
      return $position
    }
  }
  error "floorplan: no aligned position near $wanted"
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the partitions and the staging banks
set partition_insts {}
foreach {name orient} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no partition $name"
  }
  dict set partition_insts $name $inst
}
set staging {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && ![dict exists $partition_insts [$inst getName]]} {
    if {![string match $staging_pattern [string map {\\ {}} [$inst getName]]]} {
      error "floorplan: macro [$inst getName] is neither a partition nor a staging bank"
    }
    lappend staging $inst
  }
}
set staging [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $staging]
if {[llength $staging] != 4} {
  error "floorplan: [llength $staging] staging banks, 4 expected"
}
set partition_master [[dict get $partition_insts u_engine_nw] getMaster]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set bank_master [[lindex $staging 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]
set partition_area [expr {$partition_width * $partition_height}]
set top_area [expr {$cell_area + $macro_area - 4 * $partition_area}]

# Size the die. The partitions set the height and 3:2 the width, and the
# strip and spine take what is left. The height grows until the top's own
# area fits at its utilization, the spine reaches its least width and the
# strip holds the grid pins on the west edge.
set grid_pins [llength [get_ports -quiet {grid_* clk_grid rst_grid_n scan_in[5] scan_out[5]}]]
set min_strip [expr {$grid_pins * $grid_pin_pitch}]
set height_for_area [expr {sqrt(($top_area / $top_utilization + 4 * $partition_area) / $die_aspect) + 2 * $core_margin}]
set height_for_strip [expr {2 * $core_margin + 2 * $partition_height + $channel_width + $min_strip}]
set height_for_spine [expr {(2 * $core_margin + 2 * $partition_width + $min_spine_width) / $die_aspect}]
set die_height [expr {max($height_for_area, $height_for_strip, $height_for_spine)}]
set row_count [expr {int(ceil(($die_height - 2 * $core_margin) / $row_height))}]
set core_height [expr {$row_count * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set site_count [expr {round(($die_aspect * $die_height - 2 * $core_margin) / $site_width)}]
set core_width [expr {$site_count * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set kept [kept_outline $die_width $die_height]
if {[llength $kept]} {
  lassign $kept die_width die_height
  set site_count [expr {round(($die_width - 2 * $core_margin) / $site_width)}]
  set row_count [expr {round(($die_height - 2 * $core_margin) / $row_height)}]
  set core_width [expr {$site_count * $site_width}]
  set core_height [expr {$row_count * $row_height}]
}
set strip_height [expr {$core_height - 2 * $partition_height - $channel_width}]
set spine_width [expr {$core_width - 2 * $partition_width}]
puts [format "floorplan: die %.3f x %.3f um (%.4f:1), strip %.2f um, spine %.2f um, channel %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $strip_height $spine_width $channel_width]
puts [format "floorplan: top cells and staging banks %.1f um2, %.1f%% of the area outside the partitions" \
  $top_area [expr {100.0 * $top_area / ($core_width * $core_height - 4 * $partition_area)}]]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $flow_dir/tracks.tcl

# Collect the track rules of the layers that meet the partitions: M4 for
# their pins and M6 for their reserved tracks across y, M5 across x
set tech [ord::get_db_tech]
set x_rules {}
set y_rules {}
foreach {layer axis} {M4 y M6 y M5 x} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$axis eq "y"} {
    lassign [$grid getGridPatternY 0] origin count pitch
    lappend y_rules [list $pitch $origin $origin]
  } else {
    lassign [$grid getGridPatternX 0] origin count pitch
    lappend x_rules [list $pitch $origin $origin]
  }
}

# Place the partitions 2x2 as mirrored copies, pins toward the spine
set dbu [$block getDbUnitsPerMicron]
set left [expr {round($core_margin * $dbu)}]
set bottom [expr {round($core_margin * $dbu)}]
set width [$partition_master getWidth]
set height [$partition_master getHeight]
set right [expr {round(($core_margin + $core_width) * $dbu) - $width}]
set north [expr {$bottom + $height + round($channel_width * $dbu)}]
foreach {name orient} $partitions {
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set east [string match *e $name]
  set south [string match *sw $name]
  if {[string match *se $name]} {
    set south 1
  }
  set x [aligned_position [expr {$east ? $right : $left}] $width $flip_x $x_rules [expr {$east ? -1 : 1}]]
  set y [aligned_position [expr {$south ? $bottom : $north}] $height $flip_y $y_rules 1]
  place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orient -exact
  [dict get $partition_insts $name] setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.3f %.3f" $name $orient [microns $x] [microns $y]]
}

# Stack the staging banks in the middle of the spine, pins facing west
set spine_left [expr {$core_margin + $partition_width}]
set column_height [expr {4 * $bank_height + 3 * 2 * $macro_halo}]
set bank_x [expr {floor(($spine_left + ($spine_width - $bank_width) / 2.0) / 0.432) * 0.432}]
set bank_y [expr {floor(($core_margin + ($core_height - $strip_height - $column_height) / 2.0) / 2.16) * 2.16}]
foreach inst $staging {
  place_macro -macro_name [$inst getName] -location [list $bank_x $bank_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s R0 at %.3f %.3f" [$inst getName] $bank_x $bank_y]
  set bank_y [expr {ceil(($bank_y + $bank_height + 2 * $macro_halo) / 2.16) * 2.16}]
}

# Keep the channels between the north and south partitions free of cells.
# The blockages are soft, because the channels' end cells stand under them.
foreach side {west east} {
  set x0 [expr {$side eq "west" ? $core_margin : $core_margin + $partition_width + $spine_width}]
  set y0 [expr {$core_margin + $partition_height}]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round(($x0 + $partition_width) * $dbu)}] [expr {round(($y0 + $channel_width) * $dbu)}]]
  $blockage setSoft
}

# Put the network pins and clk_core in the middle of the north edge, and
# the grid pins and clk_grid on the west edge of the strip. A kept outline
# keeps its pins too.
set strip_bottom [expr {$die_height - $core_margin - $strip_height}]
set north_span [expr {max($spine_width, 0.25 * $die_width)}]
set north_left [expr {($die_width - $north_span) / 2.0}]
if {[llength $kept]} {
  place_released_pins
} else {
  set_io_pin_constraint -pin_names [get_ports $north_ports] \
    -region top:$north_left-[expr {$north_left + $north_span}]
  set_io_pin_constraint -pin_names [get_ports $west_ports] \
    -region left:$strip_bottom-[expr {$die_height - $core_margin}]
  place_pin -pin_name clk_core -layer $pin_layer_north \
    -location [list [expr {$die_width / 2.0}] $die_height] -force_to_die_boundary
  place_pin -pin_name clk_grid -layer $pin_layer_west \
    -location [list 0 [expr {($strip_bottom + $die_height - $core_margin) / 2.0}]] -force_to_die_boundary
  place_pins -hor_layers $pin_layer_west -ver_layers $pin_layer_north -min_distance 2 -min_distance_in_tracks
}
