# WORST PATH OF EACH CLASS, CELL BY CELL
# Reads a sign-off run's layout, Liberty and SS parasitics and a mode's constraints, and prints for each endpoint
# pattern the worst setup path: the launch and capture clock arrivals, each cell with its flavour and delay, and the
# slack, from the constraints alone (their derates included). On runs r27 and r29 each class's slack equalled sign-off's
# table to 0.1 ps. The script serves to compare the make-up of paths between layouts.
#   RUN=build/signoff/r29_cbe_1200 SDC=constraints/cbe_func.sdc CBE_GRADE=1200 \
#   ENDPOINTS="gen_lane*.u_lane.level_sum* u_decide.luma_sum_q*" openroad -exit -no_init scripts/path_detail.tcl
foreach name {RUN SDC CBE_GRADE ENDPOINTS} {
  if { ![info exists ::env($name)] } {
    error "path_detail: $name is not set"
  }
}
set run $::env(RUN)
suppress_message STA 1212
suppress_message ORD 2056
foreach lib [glob -directory /opt/orfs/flow/platforms/asap7/lib/NLDM *_SS_nldm_*.lib*] {
  if { [regexp {_(RVT|LVT|SLVT)_SS} $lib] && ![string match *SEQ* $lib] } {
    read_liberty $lib
  }
}
foreach lib [glob -nocomplain $run/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM/*SEQ*_SS_*.lib] {
  read_liberty $lib
}
read_liberty /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x64.lib
read_db $run/layout/final.odb
read_spef $run/parasitics/SS.spef
set ::CBE_GRADE $::env(CBE_GRADE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach pattern $::env(ENDPOINTS) {
  set pins [get_pins -quiet $pattern/D]
  if { ![llength $pins] } {
    set pins [get_pins -quiet $pattern]
  }
  if { ![llength $pins] } {
    error "path_detail: no endpoint matches $pattern"
  }
  puts "CLASS $pattern"
  report_checks -to $pins -path_delay max -group_path_count 1 -format full_clock_expanded -fields {fanout} -digits 1
}
