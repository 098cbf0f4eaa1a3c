# BIST MODE SETUP
# With the BIST select held at 1, the timer takes the state-dependent arcs of the lanes' wide AND gates, which run
# up to 25 ps a gate slower than the default arcs that the functional constraints give. Setup is therefore also
# repaired under the BIST constraints, which are then taken off again. That pass may only make cells faster,
# because the functional paths into the SRAMs go untimed in BIST mode and would otherwise be slowed.
proc repair_bist_setup { order stage } {
  set ::clock_tree_built 1
  read_sdc $::env(MBIST_SDC)

  # BIST CLOCK
  # The select also holds BIST's own clock gate open. OpenSTA then drops the gate's unconditional arc from CLK to
  # GCLK, because a conditional arc holds, and leaves every BIST register without a clock. The flow's timer keeps
  # that arc and times them, and the pass stops if it ever does not, since repair would then miss the BIST paths.
  set bist_clock_pins [get_pins -of_objects [get_cells u_mbist.*] -filter "is_clock"]
  if {[llength $bist_clock_pins] == 0} {
    utl::error FLW 945 "no BIST register found in u_mbist"
  }
  foreach pin $bist_clock_pins {
    if {[llength [get_property $pin clocks]] == 0} {
      utl::error FLW 946 "[get_full_name $pin] has no clock in BIST mode"
    }
  }

  # The pass has a few tens of endpoints to mend, and BIST_REPAIR_ARGS keeps it to the cells of their paths. Sizing
  # every cell together there had swapped about 1,000 cells to SLVT on the release 1.4 layout (r43).
  repair_timing_helper -setup -sequence vt_swap,sizeup,swap -skip_buffer_removal -skip_size_down \
    {*}$::env(BIST_REPAIR_ARGS)
  report_vt_share $order "$stage: BIST setup repair"
  unset_case_analysis [get_pins -of_objects [get_cells u_mbist.busy_q*] -filter "direction == output"]
  read_sdc $::env(FLOW_SDC)
  exclude_scan_hold
  repair_timing_helper -hold
  repair_scan_hold
  report_vt_share [expr {$order + 1}] "$stage: hold repair"
}
