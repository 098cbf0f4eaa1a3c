# DESIGN
# The flow's own constraints on one stage's database, with the parasitics of that stage
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(MODE_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
set ::clock_tree_built [expr {$stage != "3_place"}]
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
source $::env(LAYER_PARASITICS_FILE)
switch -glob $stage {
  3_* - 4_* { estimate_parasitics -placement }
  5_1_grt {
    global_route
    estimate_parasitics -global_routing
  }
  default {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(OBJECTS_DIR)/reset_timing_$stage.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  }
}

# RESET SYNCHRONIZER FIRST STAGES
# Each first stage must have a setup check from its reset pin under the flow's constraints, so that repair sees it
set core_reset_sync [reached_in rst_n u_rst_sync]
set port_reset_sync [concat [reached_in reg_rst_n u_reg_rst_sync] [reached_in reg_rst_n u_reg_rst_core_sync]]
if {[llength $core_reset_sync] != 1 || [llength $port_reset_sync] != 2} {
  error "the reset pins do not each reach one first stage of their synchronizers"
}
set failed 0
foreach {port ends} [list rst_n $core_reset_sync reg_rst_n $port_reset_sync] {
  foreach end $ends {
    set name [get_full_name $end]
    set paths [find_timing_paths -from [get_ports $port] -to $end -path_delay max]
    if {[llength $paths] == 0} {
      puts "FAIL reset_timing: no setup check from $port to $name"
      set failed 1
      continue
    }
    set path [lindex $paths 0]
    puts [format "reset_timing: %s to %s, required %.1f, arrival %.1f, slack %.1f" $port $name \
      [get_property $path required] [get_property $path arrival] [get_property $path slack]]
    report_checks -from [get_ports $port] -to $end -path_delay max -format full
  }
}
if {$failed} {
  error "a reset synchronizer's first stage has no setup check in the flow's constraints"
}
puts "PASS reset_timing: every first stage is timed from its reset pin"
