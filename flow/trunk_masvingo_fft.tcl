# Trunk cells clear of the M6 straps and of each other

# A trunk cell under a pair of the top's M5 or M6 straps has no free track
# above its pins on that layer, so the router climbs beside the straps and
# leaves a jog longer than the rule report allows for a way into a pin. Two
# cells of one trunk net that stand next to each other get joined below M6.
# Each such cell is moved to the nearest place that is clear of both, and
# the legalization that follows takes it from there.
set dbu [$block getDbUnitsPerMicron]
set trunk_margin [expr {round($trunk_keepout_margin * $dbu)}]
set pair_gap [expr {round($trunk_pair_gap * $dbu)}]

# Collect the areas that the straps cover, widened across them by the margin
set bands {}
foreach layer_name $trunk_keepout_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set count 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend bands [list [$wire xMin] [expr {[$wire yMin] - $trunk_margin}] \
            [$wire xMax] [expr {[$wire yMax] + $trunk_margin}]]
        } else {
          lappend bands [list [expr {[$wire xMin] - $trunk_margin}] [$wire yMin] \
            [expr {[$wire xMax] + $trunk_margin}] [$wire yMax]]
        }
        incr count
      }
    }
  }
  if {$count == 0} {
    error "trunk: no $layer_name supply straps found"
  }
}

# Pair each trunk cell with the other tree cells on its trunk nets
set trunk_cells {}
set partners {}
foreach port [list $clock_port $grid_clock_port] {
  lassign [clock_trunk $block $port] port_nets port_cells
  set trunk_cells [concat $trunk_cells $port_cells]
  foreach net $port_nets {
    set ends {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[clock_repeater $master] || [clock_gate $master]} {
        lappend ends [$iterm getInst]
      }
    }
    foreach first $ends {
      foreach second $ends {
        if {$first ne $second} {
          dict lappend partners [$first getName] $second
        }
      }
    }
  }
}

# Tell whether a cell's box, moved by dx and dy, is clear of the bands and of its partners
proc trunk_place_clear {inst dx dy bands partners pair_gap} {
  set box [$inst getBBox]
  set x_low [expr {[$box xMin] + $dx}]
  set x_high [expr {[$box xMax] + $dx}]
  set y_low [expr {[$box yMin] + $dy}]
  set y_high [expr {[$box yMax] + $dy}]
  foreach band $bands {
    lassign $band left low right high
    if {$x_high > $left && $x_low < $right && $y_high > $low && $y_low < $high} {
      return 0
    }
  }
  if {[dict exists $partners [$inst getName]]} {
    foreach other [dict get $partners [$inst getName]] {
      set other_box [$other getBBox]
      set x_gap [expr {max([$other_box xMin] - $x_high, $x_low - [$other_box xMax])}]
      set y_gap [expr {max([$other_box yMin] - $y_high, $y_low - [$other_box yMax])}]
      if {max($x_gap, $y_gap) < $pair_gap} {
        return 0
      }
    }
  }
  return 1
}

# Try moves of whole rows and sites, nearest first
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set moves {}
for {set rows -12} {$rows <= 12} {incr rows} {
  for {set sites -24} {$sites <= 24} {incr sites} {
    lappend moves [list [expr {abs($rows) * $row_height + abs($sites) * $site_width}] \
      [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
  }
}
set moves [lsort -integer -index 0 $moves]

# Move each cell that is not clear to the nearest clear place in the core
set reach [expr {12 * $row_height + 24 * $site_width + 2 * $pair_gap}]
set moved 0
set stuck {}
foreach inst [lsort -unique $trunk_cells] {
  if {[$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set near {}
  foreach band $bands {
    lassign $band left low right high
    if {$right > [$box xMin] - $reach && $left < [$box xMax] + $reach
        && $high > [$box yMin] - $reach && $low < [$box yMax] + $reach} {
      lappend near $band
    }
  }
  set found {}
  foreach move $moves {
    lassign $move distance dx dy
    if {[$box xMin] + $dx < [$core xMin] || [$box xMax] + $dx > [$core xMax]
        || [$box yMin] + $dy < [$core yMin] || [$box yMax] + $dy > [$core yMax]} {
      continue
    }
    if {[trunk_place_clear $inst $dx $dy $near $partners $pair_gap]} {
      set found $move
      break
    }
  }
  if {$found eq {}} {
    lappend stuck [$inst getName]
    continue
  }
  lassign $found distance dx dy
  if {$distance > 0} {
    $inst setLocation [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]
    incr moved
  }
}
puts "trunk: $moved trunk cells moved clear of the [join $trunk_keepout_layers { and }] straps and of their own trunk's cells"
if {[llength $stuck] > 0} {
  puts "trunk: [llength $stuck] trunk cells found no clear place nearby: [lrange $stuck 0 4]"
}
