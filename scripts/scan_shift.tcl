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

source [file join [file dirname [info script]] scan_trace.tcl]

# TRACE
lassign [trace_chains $block] chains flop_count chained_count faults
set table [open $out/chains.txt w]
set lengths {}
set parities {}
set chain 0
foreach entry $chains {
  lassign $entry scan_in end parity cells
  puts $table [format "%d %d %d %s" $chain [llength $cells] $parity $end]
  lappend lengths [llength $cells]
  lappend parities $parity
  incr chain
}
close $table

# Chain lengths and polarities for the bench
set bench [open $out/chains.svh w]
puts $bench "localparam int CHAINS = $chain;"
puts $bench "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $bench "localparam bit INVERTED \[CHAINS\] = '{[join $parities {, }]};"
close $bench

set report [open $out/trace.txt w]
puts $report "chains $chain scan_flops $flop_count chained $chained_count"
foreach fault $faults {
  puts $report "fault $fault"
}
close $report
