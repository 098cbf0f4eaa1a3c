# The layout flow times the functional constraints with test_scan_en and test_mode left free, so that repair also
# sees the scan shift paths into the SI pins and the test-mode reset paths and pads their hold. Sign-off holds both
# controls by case analysis in each mode and never reads this file.
set constraints [file dirname [info script]]
if {![file exists [file join $constraints cbe_func.sdc]]} {
    set constraints [file dirname $::env(SDC_FILE)]
}
source [file join $constraints cbe_func.sdc]

# TEST CONTROLS
unset_case_analysis [get_ports {test_mode test_scan_en}]
set_input_delay {*}$core 0 [get_ports {test_mode test_scan_en}]
# Both controls are static while the clocks run, and what they select is timed from the registers and the reset
# pins. Their own paths would join the asynchronous clocks at their closest edges.
set_false_path -from [get_ports {test_mode test_scan_en}]

# RESETS
# With test_mode free, each reset pin also reaches the flops of both clocks through the synchronizer bypass. Its
# delay then counts from the mean clock arrival, as in scan shift, so that hold repair pads the bypass only where
# scan needs it.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
set_input_delay {*}$core 0 -add_delay [get_ports reg_rst_n]
# The bypass carries a reset only in scan, where both clocks run at 10 ns, and sign-off checks its setup there. At
# the core period it would join the asynchronous clocks at their closest edges. The synchronizers' first stages
# are left out, so that they keep the bound of one core period from the functional constraints.
set first_stages {}
foreach pin [concat $core_reset_sync $port_reset_sync] {
    lappend first_stages [get_full_name $pin]
}
set bypass_ends {}
foreach pin [get_fanout -from [get_ports {rst_n reg_rst_n}] -endpoints_only] {
    if {[get_full_name $pin] ni $first_stages} {
        lappend bypass_ends $pin
    }
}
if {[llength $bypass_ends] == 0} {
    error "the reset pins reach no flop through the synchronizer bypass"
}
# Reset pins through the bypass only: set up in scan shift, as above
set_false_path -setup -from [get_ports {rst_n reg_rst_n}] -to $bypass_ends
