# Worst setup and hold at each register that ECO 1 changed, and through each cell that it used, on one layout and
# in one mode, at both corners with the router's extraction. Run on the released layout for the figures before.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PATHS_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(LAYER_PARASITICS_FILE)
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/eco1_paths_[file rootname [file tail $::env(MODE_SDC)]].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# ENDPOINTS AND CELLS
set mode [file rootname [file tail $::env(MODE_SDC)]]
set ends [list {u_regs.read_hold[0]$_DFFE_PP_/D} {u_regs.read_hold[1]$_DFFE_PP_/D} \
  {u_decide.product_meta_q[18]$_DFFE_PP_/D} spare_control_1_flop_0/D]
for { set bit 0 } { $bit < 34 } { incr bit } {
  lappend ends "u_decide.cost_q\[$bit\]\$_DFFE_PP_/D"
}
set cells {spare_control_1_flop_0 spare_control_1_nor2_0 spare_control_1_inv_0 spare_control_1_aoi22_0
  spare_control_1_inv_1 spare_control_1_aoi21_0 spare_control_1_inv_2 spare_control_1_aoi21_1 spare_control_1_oai21_0
  spare_control_3_inv_0 spare_control_3_aoi21_0}

proc worst { corner delay args } {
  set paths [find_timing_paths -corner $corner -path_delay $delay {*}$args]
  if { [llength $paths] == 0 } {
    return "-"
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Endpoints report before and after. A spare's pin counts only where it drives something.
set out [open $::env(PATHS_REPORT) w]
puts $out "mode\tkind\tname\tsetup_slow\tsetup_fast\thold_slow\thold_fast"
foreach end $ends {
  set pins [get_pins -quiet $end]
  if { [llength $pins] == 0 } {
    continue
  }
  set net [get_nets -quiet -of_objects $pins]
  set row [list $mode end $end]
  foreach {corner delay} {slow max fast max slow min fast min} {
    lappend row [worst $corner $delay -to $pins]
  }
  puts $out [join $row \t]
}
foreach cell $cells {
  set outputs {}
  foreach pin [get_pins -quiet $cell/*] {
    if { [get_property $pin direction] == "output" && [llength [get_nets -quiet -of_objects $pin]] } {
      lappend outputs $pin
    }
  }
  if { [llength $outputs] == 0 } {
    continue
  }
  set row [list $mode cell $cell]
  foreach {corner delay} {slow max fast max slow min fast min} {
    lappend row [worst $corner $delay -through $outputs]
  }
  puts $out [join $row \t]
}
close $out
