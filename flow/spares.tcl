# Spare cells

set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl
source $flow_dir/$level.vars.tcl
source $flow_dir/spares/$level.tcl
source $flow_dir/scan/stitch.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(IN_DB)
read_timing_views
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build_dir/2_floorplan.sdc"}]
set_wire_values
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Reach of a group and of the capacity for ECO 1, from the specification,
# Spare cells. A group's own cells spread up to the margin from its site.
set spare_reach 30.0
set spare_capacity_reach 60.0
set spare_margin 2.5
set spare_grid 2.7
set spare_sample 1.0
set spare_room {2.0 0.85}

# Kinds of a group, regular-Vt, and the extra kinds of a weighted group
set spare_kinds {
  inv1 INVx1_ASAP7_75t_R
  inv4 INVx4_ASAP7_75t_R
  buf4 BUFx4_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  or2 OR2x2_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R
  oai21 OAI21x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
}
set spare_weighted_kinds {
  and2 AND2x2_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  and2 AND2x2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  inv1 INVx1_ASAP7_75t_R
  and4 AND4x1_ASAP7_75t_R
  and4 AND4x1_ASAP7_75t_R
  nor3 NOR3x1_ASAP7_75t_R
}
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_group_rows 4
set spare_weighted_group_rows 6

# Pad the cells with many pins, as the manufacturability rules ask
set mfg_dir $build_dir/mfg
if {![file exists $mfg_dir/padding.tcl]} {
  error "spares: $mfg_dir/padding.tcl is missing, so the cell padding cannot be applied"
}
source $mfg_dir/padding.tcl

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Strip the suffix that synthesis gives a register, and the escapes of its brackets
proc rtl_name {inst} {
  set name [string map {\\ {}} [$inst getName]]
  set cut [string first "\$" $name]
  return [expr {$cut > 0 ? [string range $name 0 [expr {$cut - 1}]] : $name}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Make sure that no spare is in the database yet
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: [$inst getName] is already in the database"
  }
}

# Write the rows, the boxes that block them, the flops by clock and the
# registers that weight the groups
set spare_dir $build_dir/spares
file mkdir $spare_dir
set regions [open $spare_dir/regions.txt w]
puts $regions "core [box_microns [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $regions "row [box_microns [$row getBBox]]"
}
set halo_dbu [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts $regions [format "blocked %.3f %.3f %.3f %.3f" [microns [expr {[$box xMin] - $halo_dbu}]] \
      [microns [expr {[$box yMin] - $halo_dbu}]] [microns [expr {[$box xMax] + $halo_dbu}]] [microns [expr {[$box yMax] + $halo_dbu}]]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    puts $regions "blocked [box_microns [$blockage getBBox]]"
  }
}
set capacity_points {}
set flop_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master_name]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq {}} {
    error "spares: no clock port found for flop [$inst getName]"
  }
  puts $regions "flop [centre $inst] $clock"
  incr flop_count
  set name [rtl_name $inst]
  if {[matches_any $name $spare_capacity_registers]} {
    lappend capacity_points [centre $inst]
  }
  if {[matches_any $name $spare_receive_registers]} {
    puts $regions "receive [centre $inst]"
  }
}
if {[llength $spare_capacity_registers] > 0} {
  if {[llength $capacity_points] == 0} {
    error "spares: no register matches $spare_capacity_registers"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $capacity_points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [llength $capacity_points]
  puts $regions [format "capacity %.3f %.3f" [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "spares: %d drop counter registers centred at %.2f %.2f um" $count [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
close $regions
puts "spares: $flop_count flops"

# Plan the group sites over the free rows
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
if {[catch {exec $python $flow_dir/spares/sites.py $spare_dir/regions.txt $spare_dir/plan.txt \
    --reach $spare_reach --capacity-reach $spare_capacity_reach --margin $spare_margin --grid $spare_grid \
    --sample $spare_sample --main-clock $clock_port --room {*}$spare_room \
    --capacity-groups $spare_capacity_groups 2>@1} planned]} {
  puts $planned
  error "spares: the site plan failed"
}
puts $planned

# List the row heights from south to north, one row of each, since the
# macros cut a height into several rows
set rows {}
set row_bottoms {}
foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
  set bottom [[$row getBBox] yMin]
  if {[lsearch -exact -integer $row_bottoms $bottom] < 0} {
    lappend rows $row
    lappend row_bottoms $bottom
  }
}
proc row_at {y} {
  global rows
  set index 0
  foreach row $rows {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return $index
    }
    incr index
  }
  error "spares: no row at y [microns $y]"
}

# Fixed cells and free row spans by row height. Spares stand clear of the
# fixed cells, padding included, and inside the spans.
set site_origin [[lindex $rows 0] getBBox]
set site_origin [$site_origin xMin]
set fixed_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc padding_of {inst} {
  global padded_masters site_width
  return [expr {[lsearch -exact $padded_masters [[$inst getMaster] getName]] >= 0 ? $site_width : 0}]
}

# Right edge of a fixed cell that the span from left to right covers, or nothing
proc fixed_overlap {bottom left right} {
  global fixed_spans
  if {![dict exists $fixed_spans $bottom]} {
    return {}
  }
  foreach span [dict get $fixed_spans $bottom] {
    lassign $span fixed_left fixed_right
    if {$left < $fixed_right && $right > $fixed_left} {
      return $fixed_right
    }
  }
  return {}
}

proc inside_rows {bottom left right} {
  global row_spans
  if {![dict exists $row_spans $bottom]} {
    return 0
  }
  foreach span [dict get $row_spans $bottom] {
    lassign $span row_left row_right
    if {$left >= $row_left && $right <= $row_right} {
      return 1
    }
  }
  return 0
}

proc padded_width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] + 2 * [padding_of $inst]}]
}

# Left edge of a fixed cell that the span from left to right covers, or nothing
proc fixed_overlap_left {bottom left right} {
  global fixed_spans
  if {![dict exists $fixed_spans $bottom]} {
    return {}
  }
  foreach span [dict get $fixed_spans $bottom] {
    lassign $span fixed_left fixed_right
    if {$left < $fixed_right && $right > $fixed_left} {
      return $fixed_left
    }
  }
  return {}
}

# Farthest distance in x of a span's centre from the site
proc spread_of {spans x} {
  global dbu
  set spread 0.0
  foreach span $spans {
    lassign $span left right
    set spread [expr {max($spread, abs(($left + $right) / 2.0 - $x * $dbu))}]
  }
  return $spread
}

# Spans of a row's cells, padding included, laid from the left end of a row
# centred on the site, each pushed right past fixed cells
proc row_from_left {group bottom cells x} {
  global dbu site_origin site_width
  set padded_width 0
  foreach inst $cells {
    incr padded_width [padded_width_of $inst]
  }
  set left [expr {round($x * $dbu) - $padded_width / 2}]
  set left [expr {$left - ($left - $site_origin) % $site_width}]
  set spans {}
  foreach inst $cells {
    set right [expr {$left + [padded_width_of $inst]}]
    while {[set blocking [fixed_overlap $bottom $left $right]] ne {}} {
      set right [expr {$blocking + $right - $left}]
      set left $blocking
    }
    if {![inside_rows $bottom $left $right]} {
      error "spares: group $group has no room in the row at y [microns $bottom] from x [microns $left] to [microns $right]"
    }
    lappend spans [list $left $right]
    set left $right
  }
  return $spans
}

# Spans of a row's cells laid outwards from the site, each on the side where
# it stands nearer to the site once pushed past fixed cells, the right side
# on a tie
proc row_from_centre {group bottom cells x} {
  global dbu site_origin site_width
  set centre [expr {round($x * $dbu)}]
  set centre [expr {$centre - ($centre - $site_origin) % $site_width}]
  set left_edge $centre
  set right_edge $centre
  set spans {}
  foreach inst $cells {
    set width [padded_width_of $inst]
    set choices {}

    # Try the right side, then the left
    set left $right_edge
    set right [expr {$left + $width}]
    while {[set blocking [fixed_overlap $bottom $left $right]] ne {}} {
      set left $blocking
      set right [expr {$left + $width}]
    }
    if {[inside_rows $bottom $left $right]} {
      lappend choices [list [expr {abs(($left + $right) / 2.0 - $x * $dbu)}] right $left $right]
    }
    set right $left_edge
    set left [expr {$right - $width}]
    while {[set blocking [fixed_overlap_left $bottom $left $right]] ne {}} {
      set right $blocking
      set left [expr {$right - $width}]
    }
    if {[inside_rows $bottom $left $right]} {
      lappend choices [list [expr {abs(($left + $right) / 2.0 - $x * $dbu)}] left $left $right]
    }
    if {$choices eq {}} {
      error "spares: group $group has no room in the row at y [microns $bottom] on either side of x [microns $centre]"
    }

    lassign [lindex [lsort -real -index 0 $choices] 0] - side left right
    if {$side eq "right"} {
      set right_edge $right
    } else {
      set left_edge $left
    }
    lappend spans [list $left $right]
  }
  return $spans
}

proc new_inst {name master_name} {
  global block db
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "spares: $name could not be created"
  }
  return $inst
}

proc connect {inst pin net} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "spares: [$inst getName] has no pin $pin"
  }
  $term connect $net
}

set site_width [[[lindex $rows 0] getSite] getWidth]

# Build each group: its ties, gates and flops, in a block of rows around the
# site, gate inputs tied high and the flops' D, SI and SE low
set plan [open $spare_dir/plan.txt]
set group_lines [split [string trim [read $plan]] "\n"]
close $plan
set spare_insts {}
set weighted_groups 0
foreach line $group_lines {
  lassign $line group x y weighted clock_a clock_b
  set cells {}
  set high [odb::dbNet_create $block spare_${group}_hi]
  set low [odb::dbNet_create $block spare_${group}_lo]
  set tie [new_inst spare_${group}_tiehi $spare_tie_high]
  connect $tie H $high
  lappend cells $tie
  set tie [new_inst spare_${group}_tielo $spare_tie_low]
  connect $tie L $low
  lappend cells $tie
  set kinds $spare_kinds
  if {$weighted} {
    lappend kinds {*}$spare_weighted_kinds
    incr weighted_groups
  }
  set counts [dict create]
  foreach {function master_name} $kinds {
    set index [expr {[dict exists $counts $function] ? [dict get $counts $function] : 0}]
    dict set counts $function [expr {$index + 1}]
    set inst [new_inst spare_${group}_${function}_$index $master_name]
    foreach term [$inst getITerms] {
      set mterm [$term getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        $term connect $high
      }
    }
    lappend cells $inst
  }
  foreach clock [list $clock_a $clock_b] index {0 1} {
    set inst [new_inst spare_${group}_flop_$index $spare_flop]
    foreach pin {D SI SE} {
      connect $inst $pin $low
    }
    set clock_net [[$block findBTerm $clock] getNet]
    if {$clock_net eq "NULL"} {
      error "spares: clock port $clock has no net"
    }
    connect $inst CLK $clock_net
    lappend cells $inst
  }

  # Spread the cells over the rows around the site, widest first into the
  # row that is shortest so far, each row centred on the site
  set group_rows [expr {$weighted ? $spare_weighted_group_rows : $spare_group_rows}]
  set site_row [row_at [expr {round($y * $dbu)}]]
  set first_row [expr {$site_row - $group_rows / 2 + 1}]
  set row_cells [lrepeat $group_rows {}]
  set row_widths [lrepeat $group_rows 0]
  foreach inst [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells] {
    set shortest 0
    for {set index 1} {$index < $group_rows} {incr index} {
      if {[lindex $row_widths $index] < [lindex $row_widths $shortest]} {
        set shortest $index
      }
    }
    lset row_cells $shortest [concat [lindex $row_cells $shortest] [list $inst]]
    lset row_widths $shortest [expr {[lindex $row_widths $shortest] + [[$inst getMaster] getWidth]}]
  }
  for {set index 0} {$index < $group_rows} {incr index} {
    set row [lindex $rows [expr {$first_row + $index}]]
    set bottom [[$row getBBox] yMin]
    set row_cells_here [lindex $row_cells $index]
    set spans [row_from_left $group $bottom $row_cells_here $x]

    # Lay the row out again from the site outwards where a fixed cell, such
    # as a tap under the site, pushed it past the margin
    set row_offset [expr {abs($bottom + [[$row getBBox] dy] / 2.0 - $y * $dbu)}]
    if {[spread_of $spans $x] + $row_offset > $spare_margin * $dbu} {
      set spans [row_from_centre $group $bottom $row_cells_here $x]
    }
    foreach inst $row_cells_here span $spans {
      lassign $span left right
      $inst setOrient [$row getOrient]
      $inst setLocation [expr {$left + [padding_of $inst]}] $bottom
      $inst setPlacementStatus FIRM
      dict lappend fixed_spans $bottom [list $left $right]
    }
  }

  # Keep the gates and ties through repair and buffer removal. The flops
  # stay free, because the tree builder cannot connect a dont_touch flop.
  foreach inst $cells {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  lappend spare_insts {*}$cells
}
puts "spares: [llength $group_lines] groups, $weighted_groups weighted, [llength $spare_insts] cells"

# Connect the supplies of the spares
global_connect

# Legalize the placed cells around the spares, which stand fixed where
# they were put, so that this and the later stages keep the groups whole
detailed_placement
check_placement

# Report how far legalization moved the spares from their planned places
set worst_spread 0.0
foreach line $group_lines {
  lassign $line group x y
  foreach inst [$block getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} {
      lassign [centre $inst] cx cy
      set spread [expr {abs($cx - $x) + abs($cy - $y)}]
      set worst_spread [expr {max($worst_spread, $spread)}]
    }
  }
}
puts [format "spares: a spare stands at most %.2f um from its group's site (margin %.1f um)" $worst_spread $spare_margin]
if {$worst_spread > $spare_margin} {
  error "spares: a spare lies more than the margin from its site, so the plan's reach does not hold"
}


# Area and utilization with the spares in
set spare_area 0
foreach inst $spare_insts {
  set master [$inst getMaster]
  incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
}
puts [format "spares: %.2f um2 of spare cells" [expr {double($spare_area) / $dbu / $dbu}]]
report_design_area

# Report placed timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
puts [format "spares: worst setup slack %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
