# OpenSTA drops the clock gate's unconditional CLK to GCLK arc once a constant makes one of its conditional arcs
# true, and the kit gives those arcs for the falling edge only. The registers behind a gate that a constant holds
# open (enable or test enable at 1) then see no rising clock edge and go untimed. Those pins alone are set to
# unknown, which keeps the unconditional arc. The rest of their nets stays constant, so no path reaches them, and
# each counts as an unconstrained endpoint. OpenSTA warns once for each (STA-1521) whenever it propagates constants.
proc release_open_gates {} {
  set held {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach port {ENA SE} {
      set pin [get_pins [get_full_name $gate]/$port]
      if {[sta::pin_sim_logic_value $pin] == 1} {
        lappend held $pin
      }
    }
  }

  # One command for every pin, because a query after each would propagate the constants and repeat the warnings
  if {[llength $held]} {
    set_logic_dc $held
  }
  return $held
}

# Registers that no setup check reaches: none of the data pins of the register or macro has a required time,
# though constants do not hold all of them
proc untimed_registers {} {
  set pins_of [dict create]
  foreach pin [all_registers -edge_triggered -data_pins] {
    dict lappend pins_of [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set untimed {}
  dict for {register pins} $pins_of {
    set live 0
    set timed 0
    foreach pin $pins {
      if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
        incr live
      }
      if {[get_property $pin slack_max] ne "INF"} {
        set timed 1
        break
      }
    }
    if {$live && !$timed} {
      lappend untimed $register
    }
  }
  return [lsort $untimed]
}
