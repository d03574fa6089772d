# Trunk cells clear of the M6 straps

# A trunk cell under a pair of the top's M6 straps has no free M6 track
# above its pins, so the router climbs to M6 beside the straps and leaves an
# M5 jog longer than the rule report allows for a way into a pin. Each such
# cell is moved to the nearest row outside the straps' band, and the
# legalization that follows takes it from there.
set trunk_tech_layer [[ord::get_db_tech] findLayer $trunk_keepout_layer]
set trunk_margin [expr {round($trunk_keepout_margin * [$block getDbUnitsPerMicron])}]

# Collect the bands that the straps cover, widened by the margin
set bands {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $trunk_tech_layer} {
        lappend bands [list [expr {[$wire yMin] - $trunk_margin}] [expr {[$wire yMax] + $trunk_margin}] \
          [$wire xMin] [$wire xMax]]
      }
    }
  }
}
if {[llength $bands] == 0} {
  error "trunk: no $trunk_keepout_layer supply straps found"
}

# Move each trunk cell under a band to the nearer free row
set core [$block getCoreArea]
set row_step [[lindex [$block getRows] 0] getSite]
set row_step [$row_step getHeight]
set moved 0
foreach port [list $clock_port $grid_clock_port] {
  lassign [clock_trunk $block $port] trunk_nets trunk_cells
  foreach inst $trunk_cells {
    if {[$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set y [$box yMin]
    for {set step 0} {$step < 8} {incr step} {
      set clear 1
      foreach band $bands {
        lassign $band low high left right
        if {[$box xMax] > $left && [$box xMin] < $right && $y + $height > $low && $y < $high} {
          set clear 0
          set below [expr {[$core yMin] + (($low - $height - [$core yMin]) / $row_step) * $row_step}]
          set above [expr {[$core yMin] + (($high - [$core yMin] + $row_step - 1) / $row_step) * $row_step}]
          set y [expr {abs($y - $below) <= abs($above - $y) && $below >= [$core yMin] ? $below : $above}]
          break
        }
      }
      if {$clear} {
        break
      }
    }
    if {$y != [$box yMin]} {
      $inst setLocation [$box xMin] $y
      incr moved
    }
  }
}
puts "trunk: $moved trunk cells moved clear of the $trunk_keepout_layer straps"
