# BIST MODE SETUP
# With the BIST select held at 1, the timer takes the state-dependent arcs of the lanes' wide AND gates, which run
# up to 25 ps a gate slower than the default arcs that the functional constraints give. Setup is therefore also
# repaired under the BIST constraints, which are then taken off again. That pass may only make cells faster,
# because the functional paths into the SRAMs go untimed in BIST mode and would otherwise be slowed.
proc repair_bist_setup { order stage } {
  set ::clock_tree_built 1
  read_sdc $::env(MBIST_SDC)
  repair_timing_helper -setup -sequence vt_swap,sizeup,swap -skip_buffer_removal -skip_size_down
  report_vt_share $order "$stage: BIST setup repair"
  unset_case_analysis [get_pins -of_objects [get_cells u_mbist.busy_q*] -filter "direction == output"]
  read_sdc $::env(FLOW_SDC)
  repair_timing_helper -hold
  report_vt_share [expr {$order + 1}] "$stage: hold repair"
}
