# SPEED GRADES
# One layout is signed off at two speed grades, which differ only in the period of the core clock clk. This table is
# the one place that gives that period, in ps; the constraints of every mode read it here. The grade is named by
# CBE_GRADE, a Tcl or environment variable: each sign-off configuration sets it in its modes, and the make files
# export it, the layout flow's as 1200, which it targets. A session that names no grade, or an unknown one, stops.
set grade_periods {1125 888.8 1200 833.3}

if {[info exists ::env(CBE_GRADE)]} {
    set grade $::env(CBE_GRADE)
} elseif {[info exists ::CBE_GRADE]} {
    set grade $::CBE_GRADE
} else {
    error "no speed grade: set CBE_GRADE to one of [dict keys $grade_periods]"
}
if {![dict exists $grade_periods $grade]} {
    error "unknown speed grade '$grade': CBE_GRADE is one of [dict keys $grade_periods]"
}
set grade_period [dict get $grade_periods $grade]
