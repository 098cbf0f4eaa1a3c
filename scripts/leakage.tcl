# LEAKAGE AT ONE CORNER
# Leakage of the final netlist at the slow or fast corner, for the record only; sign-off's power check is at TT.
# The SRAM has a typical view alone, so its leakage is the same at every corner.
#   sta -no_splash -exit scripts/leakage.tcl with NETLIST, CORNER (SS or FF) and FLOW_HOME in the environment
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
if { $corner ni {SS FF} } {
  error "CORNER must be SS or FF, not '$corner'"
}

foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                 OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_verilog $::env(NETLIST)
link_design cbe

# Every cell, SRAMs included, with no activity given: only the leakage column is read
with_output_to_variable report { report_power -digits 6 }
set total ""
set macros ""
foreach line [split $report "\n"] {
  if { [regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum] } {
    set total $leakage
  }
  if { [regexp {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum] } {
    set macros $leakage
  }
}
if { $total == "" || $macros == "" || ![string is double $total] || ![string is double $macros] } {
  puts $report
  error "no Total or Macro row in the power report"
}
puts [format "leakage %s: %.4f mW, of which SRAMs %.4f mW" $corner [expr {$total * 1e3}] [expr {$macros * 1e3}]]
