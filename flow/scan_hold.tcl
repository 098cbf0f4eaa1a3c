# SCAN-IN HOLD
# A scan-in pin is fed from its neighbour's output over a short wire, which routing changes by a picosecond or two.
# The flow's hold margin (HOLD_SLACK_MARGIN) allows for the long wires into the port registers and SRAM pins. On the
# release 1.3 layout it gave 1,373 scan-in pins a hold buffer, and their hops held 18 ps or more at FF without one.
# Each repair therefore leaves the scan-in pins out, and a pass of their own repairs those under 10 ps.
# SCAN_HOLD_ARGS keeps that pass from padding the pins that already meet the margin.
set ::scan_hold_margin 10

proc scan_input_pins { } {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend pins [[$inst findITerm SI] getName]
    }
  }
  return [get_pins $pins]
}

proc exclude_scan_hold { } {
  set_false_path -hold -to [scan_input_pins]
}

proc repair_scan_hold { } {
  set pins [scan_input_pins]
  unset_path_exceptions -hold -to $pins
  repair_timing -hold -hold_margin $::scan_hold_margin {*}$::env(SCAN_HOLD_ARGS) -verbose
}
