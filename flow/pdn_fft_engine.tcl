# Engine grid

# Rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Reach the banks' M4 supply pins from the M5 straps above them
define_pdn_grid -name banks -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# Lay the M6 straps by hand on the free tracks between reserved ones, VDD in
# one gap and VSS in the next. A strap wider than one track needs 0.072 um
# from the node's wire on a reserved track, so each net gets single-track
# straps. The grid generator builds no via onto a 0.032 um strap, so the
# M5 to M6 vias are placed here too.
set core [$block getCoreArea]
set first_reserved [lindex $reserved 0]
while {$first_reserved < [$core yMin]} {
  set first_reserved [expr {$first_reserved + $reserved_pitch}]
}
set half_width [expr {[$reserved_tech_layer getWidth] / 2}]
set set_pitch [expr {round($m6_strap_pitch * $dbu)}]
if {$set_pitch % $reserved_pitch != 0} {
  error "pdn: the M6 strap pitch is no multiple of the reserved-track pitch"
}
set strap_via [$tech findVia $m5_m6_via]
set via_shift [expr {round($m5_m6_via_shift * $dbu)}]
set strap_count 0
set via_count 0
foreach net_name {VDD VSS} gap {0 1} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set m5_straps {}
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
      lappend m5_straps $wire
    }
  }
  for {set base [expr {$first_reserved + $gap * $reserved_pitch}]} \
      {$base + $reserved_pitch < [$core yMax]} {incr base $set_pitch} {
    for {set track 1} {$track <= $m6_tracks_per_strap} {incr track} {
      set center [expr {$base + $track * $track_pitch}]
      odb::dbSBox_create $swire $reserved_tech_layer [$core xMin] [expr {$center - $half_width}] \
        [$core xMax] [expr {$center + $half_width}] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $reserved_tech_layer [$core xMin] [expr {$center - $half_width}] \
        [$core xMax] [expr {$center + $half_width}]
      $pin setPlacementStatus FIRM
      incr strap_count

      # Stagger the cuts of neighbouring tracks, which are closer than the cut spacing
      set shift [expr {$track % 2 ? -$via_shift : $via_shift}]
      foreach m5 $m5_straps {
        if {[$m5 yMin] <= $center - $half_width && [$m5 yMax] >= $center + $half_width} {
          set x [expr {([$m5 xMin] + [$m5 xMax]) / 2 + $shift}]
          odb::dbSBox_create $swire $strap_via $x $center STRIPE
          incr via_count
        }
      }
    }
  }
}
puts "pdn: $strap_count single-track $reserved_layer straps and pins, $via_count vias to M5"

