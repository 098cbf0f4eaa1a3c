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
