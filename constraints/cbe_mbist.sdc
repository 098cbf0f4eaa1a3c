set test_level 0
set scan_level 0

# The flow reads a copy of this file from its results folder, so the shared part is also looked for beside the
# file that SDC_FILE names.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints cbe_common.sdc]]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints cbe_grade.sdc]
# The core clock runs at the speed grade's period
set core_period $grade_period
set register_period 5000.0

source [file join $constraints cbe_common.sdc]

# BIST SELECT
set select [get_pins -of_objects [get_cells u_mbist.busy_q*] -filter "direction == output"]
if {[llength $select] != 1} {
    error "the BIST select register u_mbist.busy_q is not one flop with one output"
}
# BIST owns the SRAM inputs while it runs. Its select register, which the flop stores uninverted, is held at 1 by case
# analysis on its output, so that the functional paths into the SRAMs are not timed in this mode and the BIST paths are.
set_case_analysis [expr {[string match */QN [get_full_name $select]] ? 0 : 1}] $select
