set test_level 1
set scan_level 1

# The flow reads a copy of this file from its results folder, so the shared part is also looked for beside the
# file that SDC_FILE names.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints cbe_common.sdc]]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints cbe_grade.sdc]
# Scan shift runs both clocks at 10 ns in either grade
set core_period 10000.0
set register_period 10000.0

source [file join $constraints cbe_common.sdc]
