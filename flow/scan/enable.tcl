# Scan enable repair

# Measure the worst slew behind a port with its case analysis lifted
proc enable_worst_slew {port_name} {
  set port [get_ports $port_name]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  unset_case_analysis $port
  set worst 0.0
  foreach pin [get_fanout -from $port -flat] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$value in {0 1}} {
    set_case_analysis $value $port
  }
  return $worst
}

# Repair slew, load and fanout with the scan enable's case analysis lifted.
# The constraints hold the enable constant, and the timer then gives its
# tree no slew, so repair passed by an inverter that sign-off measured
# over the 0.32 ns limit in both modes.
proc repair_design_enable_free {port_name} {
  set port [get_ports $port_name]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  unset_case_analysis $port
  repair_design
  if {$value in {0 1}} {
    set_case_analysis $value $port
  }
  return [enable_worst_slew $port_name]
}
