# LOAD
set design $::env(SCAN_DESIGN)
set view $::env(SCAN_VIEW)
set out $::env(SCAN_OUT)
set lefs $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lefs/fakeram_256x64.lef
if { [string match *.def $design] } {
  read_def $design
} else {
  read_verilog $design
  link_design cbe
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] scan_trace.tcl]
set ::CBE_GRADE 1200
source [file join [file dirname [info script]] .. constraints cbe_grade.sdc]

# TRACE
lassign [trace_chains $block] chains flop_count chained_count faults
if { [llength $faults] > 0 } {
  foreach fault $faults {
    puts "fault $fault"
  }
  error "the chains of $design do not trace"
}

# The views name each cell as the Verilog netlist does, without DEF's escapes
proc plain_name { name } {
  return [string map {\\ {}} $name]
}

set clocks {}
foreach entry $chains {
  lassign $entry scan_in scan_out parity cells
  set roots {}
  foreach cell $cells {
    set root [clock_root [lindex $cell 0]]
    if { [lsearch -exact $roots $root] < 0 } {
      lappend roots $root
    }
  }
  if { [llength $roots] != 1 || [lindex $roots 0] ni {clk reg_clk} } {
    error "$scan_in: the chain's flops are clocked from '[join $roots {, }]'"
  }
  lappend clocks [lindex $roots 0]
}

# CHAIN DESCRIPTION
set source "[file tail [info script]] from $design"
set file [open $out/$view.scan_chains w]
puts $file "# Scan chains of $view, one cell line a flop from scan_in to scan_out"
puts $file "# in_parity: inversions from scan_in to the flop's state; out_parity: from the state to scan_out"
puts $file "# written by scripts/$source"
puts $file "design cbe"
puts $file "chains [llength $chains]"
set index 0
foreach entry $chains clock $clocks {
  lassign $entry scan_in scan_out parity cells
  puts $file "chain $index scan_in $scan_in scan_out $scan_out clock $clock length [llength $cells]"
  set position 0
  foreach cell $cells {
    lassign $cell inst in_parity
    puts $file "cell $position [plain_name [$inst getName]] $in_parity [expr {$parity ^ $in_parity}]"
    incr position
  }
  puts $file "end"
  incr index
}
close $file

# PORTS
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getIoType] == "INPUT" } {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
proc port_order { a b } {
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $a - base_a bit_a
  regexp {^([^\[]*)(?:\[(\d+)\])?$} $b - base_b bit_b
  set order [string compare $base_a $base_b]
  if { $order != 0 } {
    return $order
  }
  return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
}
set inputs [lsort -command port_order $inputs]
set outputs [lsort -command port_order $outputs]

set fixed {clk reg_clk rst_n reg_rst_n test_mode test_scan_en}
set scan_inputs {}
set scan_outputs {}
set data_inputs {}
set data_outputs {}
foreach name $inputs {
  if { [string match test_scan_in* $name] } {
    lappend scan_inputs $name
  } elseif { $name ni $fixed } {
    lappend data_inputs $name
  }
}
foreach name $outputs {
  if { [string match test_scan_out* $name] } {
    lappend scan_outputs $name
  } else {
    lappend data_outputs $name
  }
}
foreach name $fixed {
  if { $name ni $inputs } {
    error "$design has no input $name"
  }
}

proc quoted { names } {
  set list {}
  foreach name $names {
    lappend list "\"$name\""
  }
  return [join $list " + "]
}

# STIL PROTOCOL
# One file a grade, since the at-speed table takes the grade's core period
set longest 0
foreach entry $chains {
  set longest [expr {max($longest, [llength [lindex $entry 3]])}]
}
dict for {grade period} $grade_periods {
  set half [expr {$period / 2.0}]
  set file [open $out/${view}_$grade.stil w]
  puts $file "STIL 1.0;"
  puts $file "// written by scripts/$source"
  puts $file ""
  puts $file "Header {"
  puts $file "  Title \"$view scan protocol, grade $grade, core period ${period}ps\";"
  puts $file "}"

  puts $file ""
  puts $file "Signals {"
  foreach name $inputs {
    if { $name in $scan_inputs } {
      puts $file "  \"$name\" In { ScanIn; }"
    } else {
      puts $file "  \"$name\" In;"
    }
  }
  foreach name $outputs {
    if { $name in $scan_outputs } {
      puts $file "  \"$name\" Out { ScanOut; }"
    } else {
      puts $file "  \"$name\" Out;"
    }
  }
  puts $file "}"

  puts $file ""
  puts $file "SignalGroups {"
  puts $file "  \"_clocks\" = '\"clk\" + \"reg_clk\"';"
  puts $file "  \"_resets\" = '\"rst_n\" + \"reg_rst_n\"';"
  puts $file "  \"_si\" = '[quoted $scan_inputs]';"
  puts $file "  \"_so\" = '[quoted $scan_outputs]';"
  puts $file "  \"_pi\" = '[quoted $data_inputs]';"
  puts $file "  \"_po\" = '[quoted $data_outputs]';"
  puts $file "}"

  # Scan outputs are strobed before the shift edge, and the data outputs at the end of capture's first cycle
  puts $file ""
  puts $file "Timing {"
  puts $file "  WaveformTable \"shift\" {"
  puts $file "    Period '10ns';"
  puts $file "    Waveforms {"
  puts $file "      \"_clocks\" { 0P { '0ns' D; '5ns' D/U; } }"
  puts $file "      \"_resets\" + \"test_mode\" + \"test_scan_en\" + \"_si\" + \"_pi\" { 01 { '0ns' D/U; } }"
  puts $file "      \"_so\" { LHX { '0ns' X; '4ns' L/H/X; } }"
  puts $file "      \"_po\" { LHX { '0ns' X; '9ns' L/H/X; } }"
  puts $file "    }"
  puts $file "  }"
  puts $file "  WaveformTable \"at_speed\" {"
  puts $file "    Period '${period}ps';"
  puts $file "    Waveforms {"
  puts $file "      \"_clocks\" { 0P { '0ps' D/U; '${half}ps' D; } }"
  puts $file "      \"_resets\" + \"test_mode\" + \"test_scan_en\" + \"_si\" + \"_pi\" { 01 { '0ps' D/U; } }"
  puts $file "      \"_so\" + \"_po\" { X { '0ps' X; } }"
  puts $file "    }"
  puts $file "  }"
  puts $file "}"

  # '!' stands before a cell whose state is inverted against the cell before it (or scan_in), and at the end
  # where scan_out is inverted against the last cell
  puts $file ""
  puts $file "ScanStructures {"
  set index 0
  foreach entry $chains clock $clocks {
    lassign $entry scan_in scan_out parity cells
    puts $file "  ScanChain \"chain$index\" {"
    puts $file "    ScanLength [llength $cells];"
    puts $file "    ScanIn \"$scan_in\";"
    puts $file "    ScanOut \"$scan_out\";"
    puts $file "    ScanInversion $parity;"
    puts $file "    ScanMasterClock \"$clock\";"
    puts $file "    ScanCells"
    set last 0
    foreach cell $cells {
      lassign $cell inst in_parity
      set mark [expr {$in_parity != $last ? "! " : ""}]
      puts $file "      $mark\"[plain_name [$inst getName]]\""
      set last $in_parity
    }
    if { $last != $parity } {
      puts $file "      !"
    }
    puts $file "    ;"
    puts $file "  }"
    incr index
  }
  puts $file "}"

  # Shorter chains take their padding bits first, so every chain unloads in the first cycles of a shift
  set width [llength $data_inputs]
  set outs [llength $data_outputs]
  set scans [llength $scan_inputs]
  puts $file ""
  puts $file "Procedures {"
  puts $file "  \"load_unload\" {"
  puts $file "    W \"shift\";"
  puts $file "    C { \"test_mode\" = 1; \"test_scan_en\" = 1; \"_resets\" = 11; \"_clocks\" = 00; \"_pi\" = \\r$width 0; \"_so\" = \\r$scans X; \"_po\" = \\r$outs X; }"
  puts $file "    Shift { V { \"_clocks\" = PP; \"_si\" = \\r$scans #; \"_so\" = \\r$scans #; } }"
  puts $file "  }"
  puts $file "  \"capture\" {"
  puts $file "    W \"shift\";"
  puts $file "    F { \"test_mode\" = 1; \"_resets\" = 11; }"
  puts $file "    V { \"test_scan_en\" = 0; \"_clocks\" = 00; \"_si\" = \\r$scans 0; \"_pi\" = \\r$width #; \"_so\" = \\r$scans X; \"_po\" = \\r$outs #; }"
  puts $file "    W \"at_speed\";"
  puts $file "    V { \"_clocks\" = P0; }"
  puts $file "    V { \"_clocks\" = P0; }"
  puts $file "    W \"shift\";"
  puts $file "    V { \"_clocks\" = 0P; \"_po\" = \\r$outs X; }"
  puts $file "    V { \"_clocks\" = 00; }"
  puts $file "  }"
  puts $file "}"

  puts $file ""
  puts $file "MacroDefs {"
  puts $file "  \"test_setup\" {"
  puts $file "    W \"shift\";"
  puts $file "    V { \"test_mode\" = 1; \"test_scan_en\" = 1; \"_resets\" = 11; \"_clocks\" = 00; \"_si\" = \\r$scans 0; \"_pi\" = \\r$width 0; \"_so\" = \\r$scans X; \"_po\" = \\r$outs X; }"
  puts $file "  }"
  puts $file "}"
  puts $file "// longest chain $longest cells, so $longest shift cycles a load"
  close $file
}
puts "scan views of $view: [llength $chains] chains, $chained_count of $flop_count scan flops"
