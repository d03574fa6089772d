# Spare cell dump

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  format %.4f [expr {double($value) / $::dbu}]
}

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box_list {box} {
  return "\[[microns [$box xMin]],[microns [$box yMin]],[microns [$box xMax]],[microns [$box yMax]]\]"
}

# Follow a clock pin back through repeaters and clock gates to its port.
# Returns the port, empty if the walk ends on other logic, and whether a
# clock gate was passed.
proc trace_clock {iterm} {
  set net [$iterm getNet]
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list {} $gated]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gated]
      }
    }
    set driver {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq {}} {
      return [list {} $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list {} $gated]
    }
  }
  return [list {} $gated]
}

# Describe a net as its driver and its load count
proc net_fields {net} {
  if {$net eq "NULL"} {
    return "null,null,null,0"
  }
  set driver null
  set driver_master null
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [quote "port:[$bterm getName]"]
      set driver_master [quote port]
    } else {
      incr loads
    }
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [quote [[$term getInst] getName]]
      set driver_master [quote [[[$term getInst] getMaster] getName]]
    } elseif {[$term isInputSignal]} {
      incr loads
    }
  }
  return "[quote [$net getName]],$driver,$driver_master,$loads"
}

# Walk the level's own cells
set cells {}
set flops {}
set spares {}
set physical [dict create]
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    incr skipped
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]

  # Count physical-only cells by master, since the routed top holds
  # hundreds of thousands of fillers and no rule looks at them
  set flags {}
  set type [$master getType]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    dict incr physical $master_name
    if {![string match spare_* $name]} {
      continue
    }
    append flags p
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {[$inst isDoNotTouch]} {
    append flags t
  }
  if {![$inst isPlaced]} {
    append flags u
  }
  set clock_term {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      set clock_term [$inst getITerm $mterm]
    }
  }
  if {$clock_term ne {}} {
    append flags s
    lassign [trace_clock $clock_term] port gated
    lappend flops "\[[quote $name],[quote $port],$gated\]"
  }
  lappend cells "\[[quote $name],[quote $master_name],$x,$y,[quote $flags]\]"

  # Record each signal pin of a spare
  if {[string match spare_* $name]} {
    set pins {}
    foreach term [$inst getITerms] {
      set sig [[$term getMTerm] getSigType]
      if {$sig eq "POWER" || $sig eq "GROUND"} {
        continue
      }
      set direction [expr {[$term isOutputSignal] ? "out" : "in"}]
      lappend pins "\[[quote [[$term getMTerm] getName]],[quote $direction],[net_fields [$term getNet]]\]"
    }
    lappend spares "[quote $name]:\[[join $pins ,]\]"
  }
}

# Write the JSON, one cell a line
set die [box_list [$block getDieArea]]
set core [box_list [$block getCoreArea]]
set counts [lmap {master count} $physical {string cat [quote $master] : $count}]
set channel [open $::env(DUMP) w]
puts $channel "\{\"format\":\"spare_dump 1\",\"block\":[quote [$block getName]],\"dbu\":$dbu,"
puts $channel "\"die\":$die,\"core\":$core,\"skipped_blocks\":$skipped,"
puts $channel "\"physical\":\{[join $counts ,]\},"
puts $channel "\"cells\":\[\n[join $cells ",\n"]\],"
puts $channel "\"flops\":\[\n[join $flops ",\n"]\],"
puts $channel "\"spares\":\{\n[join $spares ",\n"]\}\}"
close $channel

set physical_count [tcl::mathop::+ 0 {*}[dict values $physical]]
puts "spare_dump: [llength $cells] cells, $physical_count physical-only, [llength $flops] clocked,\
  [llength $spares] spares, $skipped blocks and macros skipped, in $::env(DUMP)"
