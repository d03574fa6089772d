# Port buffers

# List the switching signal ports that meet logic with no buffer or
# inverter between, each input by its loads and each output by its driver.
# Ports that the constraints hold constant are left out, and so are outputs
# driven by tie cells. A block's own pin counts as its buffer.
proc unbuffered_ports {block {skipped {}}} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $skipped} {
      continue
    }
    if {[sta::pin_case_logic_value [sta::get_port_pin [get_ports [$bterm getName]]]] in {0 1}} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || $output != [$iterm isOutputSignal]} {
        continue
      }
      set pattern [expr {$output ? {^(BUF|INV|TIE)} : {^(BUF|INV)}}]
      if {![regexp $pattern [$master getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# Buffer each of those ports beside its pin
proc buffer_bare_ports {block buffer_cell {skipped {}}} {
  set dbu [$block getDbUnitsPerMicron]
  set buffered [unbuffered_ports $block $skipped]
  foreach name $buffered {
    set box [[$block findBTerm $name] getBBox]
    set location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] -location $location \
      -buffer_name port_buffer -net_name port_net
  }
  return $buffered
}
