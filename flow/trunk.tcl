# Trunk cells clear of the straps

# A trunk cell under a pair of supply straps on the layer that its trunk
# climbs to has no free track above its pins, so the router climbs beside the
# straps and leaves a jog longer than the rule report allows for a way into a
# pin. Two cells of one trunk net that stand next to each other get joined
# below the trunk layers. Each such cell is moved to the nearest legal place
# that is clear of both, and every trunk cell is then held in place while the
# rest is legalized around it.

# Areas that the supply straps on the given layers cover, widened across the
# straps by the margin, as {xlow ylow xhigh yhigh} in database units
proc trunk_keepout_bands {block layer_names margin} {
  set bands {}
  foreach layer_name $layer_names {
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
            lappend bands [list [$wire xMin] [expr {[$wire yMin] - $margin}] \
              [$wire xMax] [expr {[$wire yMax] + $margin}]]
          } else {
            lappend bands [list [expr {[$wire xMin] - $margin}] [$wire yMin] \
              [expr {[$wire xMax] + $margin}] [$wire yMax]]
          }
          incr count
        }
      }
    }
    if {$count == 0} {
      error "trunk: no $layer_name supply straps found"
    }
  }
  return $bands
}

# Tell whether a box is clear of the bands, of the fixed cells and of the
# cell's partners, and lies in one row. The fixed cells are already widened
# by the padding that must stay free beside them.
proc trunk_place_clear {box bands fixed partner_boxes pair_gap row_spans} {
  lassign $box x_low y_low x_high y_high
  foreach band $bands {
    lassign $band left low right high
    if {$x_high > $left && $x_low < $right && $y_high > $low && $y_low < $high} {
      return 0
    }
  }
  foreach other $fixed {
    lassign $other left low right high
    if {$x_high > $left && $x_low < $right && $y_high > $low && $y_low < $high} {
      return 0
    }
  }
  foreach other $partner_boxes {
    lassign $other left low right high
    set x_gap [expr {max($left - $x_high, $x_low - $right)}]
    set y_gap [expr {max($low - $y_high, $y_low - $high)}]
    if {max($x_gap, $y_gap) < $pair_gap} {
      return 0
    }
  }
  if {![dict exists $row_spans $y_low]} {
    return 0
  }
  foreach span [lindex [dict get $row_spans $y_low] 1] {
    lassign $span left right
    if {$x_low >= $left && $x_high <= $right} {
      return 1
    }
  }
  return 0
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Move the trunk cells of the given clock ports clear of the straps and of
# each other, and mark every trunk cell FIRM, so that the next legalization
# leaves them where they are. The cells must stand legally in their rows
# already, padded by the given number of sites on each side. Returns the
# held cells, the names of those moved and the names of those that found no
# clear place within 12 rows and 24 sites.
proc hold_trunk_cells {block ports layer_names margin_um pair_gap_um padding_sites} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set pair_gap [expr {round($pair_gap_um * $dbu)}]
  set bands [trunk_keepout_bands $block $layer_names $margin]

  # Pair each trunk cell with the other tree cells on its trunk nets
  set trunk_cells {}
  set partners {}
  foreach port $ports {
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
  set trunk_cells [lsort -unique $trunk_cells]

  # Rows by their lower edge, with orientation and spans
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans [expr {[dict exists $row_spans $y] ? [lindex [dict get $row_spans $y] 1] : {}}]
    lappend spans [list [$box xMin] [$box xMax]]
    dict set row_spans $y [list [$row getOrient] $spans]
  }

  # Cells that legalization never moves, macros and taps among them, widened
  # by the trunk cell's padding
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set padding [expr {$padding_sites * $site_width}]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [lsearch -exact $trunk_cells $inst] < 0} {
      lassign [box_of $inst] left low right high
      lappend fixed [list [expr {$left - $padding}] $low [expr {$right + $padding}] $high]
    }
  }

  # Try moves of whole rows and sites, nearest first: within 12 rows and 24
  # sites, then, for a cell that found no clear place there, within 24 rows
  # and 240 sites, as a cell in a channel between partitions must go along it
  set held {}
  set moved {}
  set stuck {}
  set pending {}
  foreach inst $trunk_cells {
    if {![$inst isFixed]} {
      lappend pending $inst
    }
  }
  foreach {row_range site_range} {12 24 24 240} {
    set moves {}
    for {set rows -$row_range} {$rows <= $row_range} {incr rows} {
      for {set sites -$site_range} {$sites <= $site_range} {incr sites} {
        lappend moves [list [expr {abs($rows) * $row_height + abs($sites) * $site_width}] \
          [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
      }
    }
    set moves [lsort -integer -index 0 $moves]
    set reach [expr {$row_range * $row_height + $site_range * $site_width + 2 * $pair_gap}]

    # Move each cell that is not clear to the nearest clear place, among the
    # cells already held
    set stuck {}
    foreach inst $pending {
      lassign [box_of $inst] x_low y_low x_high y_high
      set near_bands {}
      foreach band $bands {
        lassign $band left low right high
        if {$right > $x_low - $reach && $left < $x_high + $reach && $high > $y_low - $reach && $low < $y_high + $reach} {
          lappend near_bands $band
        }
      }
      set near_fixed {}
      set held_boxes {}
      foreach cell $held {
        lassign [box_of $cell] left low right high
        lappend held_boxes [list [expr {$left - 2 * $padding}] $low [expr {$right + 2 * $padding}] $high]
      }
      foreach other [concat $fixed $held_boxes] {
        lassign $other left low right high
        if {$right > $x_low - $reach && $left < $x_high + $reach && $high > $y_low - $reach && $low < $y_high + $reach} {
          lappend near_fixed $other
        }
      }
      set partner_boxes {}
      if {[dict exists $partners [$inst getName]]} {
        set partner_boxes [lmap other [dict get $partners [$inst getName]] {box_of $other}]
      }
      set found {}
      foreach move $moves {
        lassign $move distance dx dy
        set box [list [expr {$x_low + $dx}] [expr {$y_low + $dy}] [expr {$x_high + $dx}] [expr {$y_high + $dy}]]
        if {[trunk_place_clear $box $near_bands $near_fixed $partner_boxes $pair_gap $row_spans]} {
          set found $move
          break
        }
      }
      if {$found eq {}} {
        lappend stuck $inst
        continue
      }
      lassign $found distance dx dy
      if {$distance > 0} {
        if {$dy != 0} {
          $inst setOrient [lindex [dict get $row_spans [expr {$y_low + $dy}]] 0]
        }
        $inst setLocation [expr {$x_low + $dx}] [expr {$y_low + $dy}]
        lappend moved [$inst getName]
      }
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
    set pending $stuck
    if {[llength $pending] == 0} {
      break
    }
  }
  list $held $moved [lmap inst $stuck {$inst getName}]
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
