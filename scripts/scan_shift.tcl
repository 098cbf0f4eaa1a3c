# LOAD
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lefs/fakeram_256x64.lef
read_verilog $::env(SCAN_NETLIST)
link_design cbe
set out $::env(SCAN_OUT)
set block [ord::get_db_block]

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

# TRACE
# Spare flops stay off the chains and are not counted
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
set chained [dict create]
set table [open $out/chains.txt w]
set lengths {}
set parities {}
set chain 0
while { [set scan_in [$block findBTerm "test_scan_in\[$chain\]"]] != "NULL" } {
  set net [$scan_in getNet]
  set length 0
  set inversions 0
  set end ""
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
    incr length
    incr inversions
    set net [[$stop findITerm QN] getNet]
  }
  if { $end != "" && $end != "test_scan_out\[$chain\]" } {
    lappend faults "chain $chain ends at $end"
  }
  puts $table [format "%d %d %d %s" $chain $length [expr {$inversions % 2}] $end]
  lappend lengths $length
  lappend parities [expr {$inversions % 2}]
  incr chain
}
close $table

# Chain lengths and polarities for the bench
set bench [open $out/chains.svh w]
puts $bench "localparam int CHAINS = $chain;"
puts $bench "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $bench "localparam bit INVERTED \[CHAINS\] = '{[join $parities {, }]};"
close $bench

foreach name $spare_flops {
  if { [dict exists $chained $name] } {
    lappend faults "spare flop $name is on chain [dict get $chained $name]"
    dict unset chained $name
  }
}
if { [dict size $chained] != $flop_count } {
  lappend faults "[expr {$flop_count - [dict size $chained]}] of $flop_count scan flops are on no chain"
}
set report [open $out/trace.txt w]
puts $report "chains $chain scan_flops $flop_count chained [dict size $chained]"
foreach fault $faults {
  puts $report "fault $fault"
}
close $report
