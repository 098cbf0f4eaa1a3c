# CHAIN CELLS
# Buffers and inverters may sit between two flops of a chain once hold repair has run.
proc cell_kind { inst } {
  set master [[$inst getMaster] getName]
  if { [string match SDFH* $master] } {
    return flop
  }
  if { [regexp {^(INV|CKINV)} $master] } {
    return inverter
  }
  if { [regexp {^(BUF|HB)} $master] } {
    return buffer
  }
  return other
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Every SI pin and scan output reached from a net through buffers and inverters, each with the
# inverters passed on the way
proc next_stops { net inversions } {
  set stops {}
  if { $net == "NULL" } {
    return $stops
  }
  foreach bterm [$net getBTerms] {
    if { [string match test_scan_out* [$bterm getName]] } {
      lappend stops [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    switch [cell_kind $inst] {
      flop {
        if { [[$iterm getMTerm] getName] == "SI" } {
          lappend stops [list flop $inst $inversions]
        }
      }
      inverter {
        set stops [concat $stops [next_stops [output_net $inst] [expr {$inversions + 1}]]]
      }
      buffer {
        set stops [concat $stops [next_stops [output_net $inst] $inversions]]
      }
    }
  }
  return $stops
}

# CLOCK ROOT
# The port that a flop's clock comes from, through the tree's buffers and the clock gates
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 100 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    set clock [$driver findITerm CLK]
    if { $clock != "NULL" } {
      set net [$clock getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  return ""
}

# TRACE
# Each chain from its test_scan_in port: a list of scan_in, scan_out, total inversions and the cells, each cell
# with the inversions from scan_in to its state. Spare flops stay off the chains and are not counted.
proc trace_chains { block } {
  set flop_count 0
  set spare_flops {}
  foreach inst [$block getInsts] {
    if { [cell_kind $inst] == "flop" } {
      if { [string match spare_* [$inst getName]] } {
        lappend spare_flops [$inst getName]
      } else {
        incr flop_count
      }
    }
  }

  set faults {}
  set chains {}
  set chained [dict create]
  set chain 0
  while { [set scan_in [$block findBTerm "test_scan_in\[$chain\]"]] != "NULL" } {
    set net [$scan_in getNet]
    set length 0
    set inversions 0
    set end ""
    set cells {}
    while { 1 } {
      set stops [next_stops $net 0]
      if { [llength $stops] != 1 } {
        set after [expr {$length ? "flop $length" : "test_scan_in\[$chain\]"}]
        lappend faults "chain $chain: [llength $stops] next stops after $after"
        break
      }
      lassign [lindex $stops 0] kind stop passed
      incr inversions $passed
      if { $kind == "port" } {
        set end $stop
        break
      }
      set name [$stop getName]
      if { [dict exists $chained $name] } {
        lappend faults "chain $chain: $name is reached twice"
        break
      }
      dict set chained $name $chain
      lappend cells [list $stop [expr {$inversions % 2}]]
      incr length
      incr inversions
      set net [[$stop findITerm QN] getNet]
    }
    if { $end != "" && $end != "test_scan_out\[$chain\]" } {
      lappend faults "chain $chain ends at $end"
    }
    lappend chains [list "test_scan_in\[$chain\]" $end [expr {$inversions % 2}] $cells]
    incr chain
  }

  foreach name $spare_flops {
    if { [dict exists $chained $name] } {
      lappend faults "spare flop $name is on chain [dict get $chained $name]"
      dict unset chained $name
    }
  }
  if { [dict size $chained] != $flop_count } {
    lappend faults "[expr {$flop_count - [dict size $chained]}] of $flop_count scan flops are on no chain"
  }
  return [list $chains $flop_count [dict size $chained] $faults]
}
