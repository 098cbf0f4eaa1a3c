# SRAM CLOCK PINS
# Back on their gates' outputs
set block [ord::get_db_block]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  set net [$block findNet $net_name]
  if { $net == "NULL" || [llength [$net getITerms]] != 1 } {
    utl::error FLW 942 "the clock gate of $inst_name did not survive the tree"
  }
  [[$block findInst $inst_name] findITerm clk] connect $net
}

# SRAM GATES
# On their slice's tap net, beside the roots of its leaf trees
foreach entry $::sram_gate_clocks {
  lassign $entry gate_name net_name
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 947 "the tap net $net_name of $gate_name did not survive the tree"
  }
  [[$block findInst $gate_name] findITerm CLK] connect $net
  utl::info FLW 948 "$gate_name clocked from $net_name"
}

# TIMING AFTER THE TREE
# Port budgets now count from the mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] scan_hold.tcl]
exclude_scan_hold
repair_timing_helper
repair_scan_hold
source [file join [file dirname [info script]] vt_share.tcl]
report_vt_share 2 "clock tree: setup and hold repair"
source [file join [file dirname [info script]] bist_repair.tcl]
repair_bist_setup 3 "clock tree"
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
