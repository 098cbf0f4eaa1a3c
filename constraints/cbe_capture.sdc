set test_level 1
set scan_level 0

# The flow reads a copy of this file from its results folder, so the shared part is also looked for beside the
# file that SDC_FILE names.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints cbe_common.sdc]]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints cbe_grade.sdc]
# Launch and capture pulses of the core clock come one speed grade period apart
set core_period $grade_period
set register_period 5000.0

source [file join $constraints cbe_common.sdc]

# RESETS
# The test protocol holds both reset pins high from the end of a load to the start of the next unload, and the scan
# testbench fails a pattern that pulses either one in capture. With test_mode high the pins reach the flops through
# the synchronizer bypass, which is therefore left out of at-speed timing.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
