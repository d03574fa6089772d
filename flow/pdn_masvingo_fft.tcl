# Top grid

# Rails, M5 and M6 straps over the top's own rows, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset

# Lay single-track M7 straps on the free tracks between reserved ones, VDD in
# one gap and VSS in the next, because a wider strap would need 0.072 um from
# the node's wire on a reserved track
set core [$block getCoreArea]
set first_reserved [lindex $reserved 0]
while {$first_reserved < [$core xMin]} {
  set first_reserved [expr {$first_reserved + $reserved_pitch}]
}
set strap_width [expr {double([$reserved_tech_layer getWidth]) / $dbu}]
set strap_spacing [expr {double($reserved_pitch) / $dbu - $strap_width}]
for {set track 1} {$track <= $m7_tracks_per_strap} {incr track} {
  set offset [expr {double($first_reserved + $track * $track_pitch - [$core xMin]) / $dbu}]
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $m7_strap_pitch -offset $offset
}
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Reach the staging banks' M4 supply pins from the M5 straps above them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo $macro_halo
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Run the M7 straps to the core's edge. The grid generator trims each strap
# at the far edge of its last M8 stripe, which leaves the end cut of that
# via array 4 nm from the strap's end, and a single-track strap needs 11 nm
# of M7 beyond a V7 cut along its length.
set extended 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set short {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $reserved_tech_layer
          && ([$wire yMin] > [$core yMin] || [$wire yMax] < [$core yMax])} {
        lappend short $wire
      }
    }
    foreach wire $short {
      set x_low [$wire xMin]
      set x_high [$wire xMax]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $reserved_tech_layer $x_low [$core yMin] $x_high [$core yMax] STRIPE
      incr extended
    }
  }
}
puts "pdn: $extended M7 straps run to the core's edge"

# Join the partitions' M6 supply pins to the M7 straps that cross them. The
# grid generator builds no via where two single-track shapes cross, so the
# vias are placed here, on a checkerboard, because cuts on neighbouring
# tracks would stand closer than the cut spacing. The straps stop short of
# the core's edge, and a via past a strap's end would be a lone M7 pad. The
# partition's abstract may cut a port row into pieces, which are joined here.
set via [$tech findVia $m6_m7_via]
set via_count 0
foreach {name orient} $partitions {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set master [$inst getMaster]
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set straps {}
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $reserved_tech_layer
          && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }

    # Join the pieces of each M6 port row into one span
    set spans {}
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M6"} {
          continue
        }
        set key "[$shape yMin] [$shape yMax]"
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] span_low span_high
          dict set spans $key [list [expr {min($span_low, [$shape xMin])}] [expr {max($span_high, [$shape xMax])}]]
        } else {
          dict set spans $key [list [$shape xMin] [$shape xMax]]
        }
      }
    }

    dict for {key span} $spans {
      lassign $key shape_y_low shape_y_high
      lassign $span shape_x_low shape_x_high
      set y_low [expr {$flip_y ? [$box yMax] - $shape_y_high : [$box yMin] + $shape_y_low}]
      set y_high [expr {$flip_y ? [$box yMax] - $shape_y_low : [$box yMin] + $shape_y_high}]
      set x_low [expr {$flip_x ? [$box xMax] - $shape_x_high : [$box xMin] + $shape_x_low}]
      set x_high [expr {$flip_x ? [$box xMax] - $shape_x_low : [$box xMin] + $shape_x_high}]
      set y [expr {($y_low + $y_high) / 2}]
      set row [expr {$y / $track_pitch}]
      foreach strap $straps {
        lassign $strap x strap_low strap_high
        if {$x <= $x_low || $x >= $x_high || $y < $strap_low || $y > $strap_high} {
          continue
        }
        if {($row + $x / $track_pitch) % 2 == 0} {
          odb::dbSBox_create $swire $via $x $y STRIPE
          incr via_count
        }
      }
    }
  }
}
puts "pdn: $via_count vias from the M7 straps to the partitions' M6 pins"
