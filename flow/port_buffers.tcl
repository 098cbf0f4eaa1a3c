# PORT BUFFERS
# Each data input port drives one buffer and nothing else, so that the south and north neighbours see one known load
# and the port's wire ends at the edge. Timing-driven global placement may take a port's buffer out again where the
# port's path is short of slack, as it did for in_valid at 833.3 ps. After global placement each input port that
# meets logic gets its buffer back; after the last repair each port is checked, and the flow stops on a miss.
# A port counts as buffered where each cell on its side of the port is a buffer, an inverter or a hold buffer.
# The clock inputs are left out, since their buffers are the clock tree's, and so are outputs that a tie cell holds.
proc port_buffer_cell { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc port_buffer_misses { } {
  set misses {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk reg_clk} } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" } {
      foreach iterm [$net getITerms] {
        if { ![port_buffer_cell [$iterm getInst]] } {
          lappend misses [list INPUT [$bterm getName] [$net getName]]
          break
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if { $driver != "NULL" && ![port_buffer_cell [$driver getInst]]
           && ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
        lappend misses [list OUTPUT [$bterm getName] [$net getName]]
      }
    }
  }
  return $misses
}

proc restore_port_buffers { } {
  set restored 0
  foreach miss [port_buffer_misses] {
    lassign $miss direction port net
    if { $direction != "INPUT" } {
      continue
    }
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [get_nets $net] -buffer_name input -net_name ${port}_buffered
    puts "port buffer: $port gets its input buffer back"
    incr restored
  }
  puts "port buffer: $restored input ports got their buffer back"
}

# The repairs of global routing may still remove a port's buffer, and none puts it back, so from there to the check
# each port buffer is held with dont_touch
proc hold_port_buffers { held } {
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$bterm getIoType] != "INPUT" || [$net getSigType] in {POWER GROUND}
         || [$bterm getName] in {clk reg_clk} } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [port_buffer_cell [$iterm getInst]] } {
        [$iterm getInst] setDoNotTouch $held
        incr count
      }
    }
  }
  puts "port buffer: [expr { $held ? {held} : {released} }] $count input buffers"
}

proc check_port_buffers { } {
  set misses [port_buffer_misses]
  foreach miss $misses {
    lassign $miss direction port
    puts "port buffer: $direction port $port meets logic with no buffer"
  }
  if { [llength $misses] } {
    error "[llength $misses] ports meet logic with no buffer between"
  }
  puts "port buffer: every data port has its buffer"
}
