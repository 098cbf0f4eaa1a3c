# CLOCKS
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
# Timing views are written with timing_view set, and then without drivers, because the model writer would add the
# driver's delay to every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# TEST CONTROLS
# Scan enable and test mode are static in every mode: low in functional use and BIST, high in scan shift. Capture
# holds test mode high and the scan enable low.
set_case_analysis $test_level [get_ports test_mode]
set_case_analysis $scan_level [get_ports test_scan_en]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# SOUTH COEFFICIENT INPUT
set south_inputs [get_ports -filter "direction == input" in_*]
set_input_delay {*}$core -max 356 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 400 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# NORTH WINNER STREAM AND DECISION
set north_outputs [get_ports -filter "direction == output" {out_* dec_*}]
set_output_delay {*}$core -max 400 $north_outputs
set_output_delay {*}$core -min 0 $north_outputs
set_input_delay {*}$core -max 356 [get_ports {out_ready dec_ready}]
set_input_delay {*}$core -min 0 [get_ports {out_ready dec_ready}]

# WEST REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# WEST SCAN PORTS
# Chains 0 to 6 hold clk flops and chain 7 the reg_clk flops. Each chain's ports take the budgets of their clock's
# functional ports.
set core_scan_in [get_ports {test_scan_in[0] test_scan_in[1] test_scan_in[2] test_scan_in[3] test_scan_in[4] test_scan_in[5] test_scan_in[6]}]
set core_scan_out [get_ports {test_scan_out[0] test_scan_out[1] test_scan_out[2] test_scan_out[3] test_scan_out[4] test_scan_out[5] test_scan_out[6]}]
set_input_delay {*}$core -max 356 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 2500 [get_ports {test_scan_in[7]}]
set_input_delay {*}$register -min 0 [get_ports {test_scan_in[7]}]
set_output_delay {*}$register -max 2500 [get_ports {test_scan_out[7]}]
set_output_delay {*}$register -min 0 [get_ports {test_scan_out[7]}]

# RESETS
# Register data pins inside one top-level instance that a port reaches. Synthesis names a register u_name/reg and
# the flat netlist u_name.reg.
proc reached_in {port instance} {
    set registers {}
    foreach pin [all_registers -data_pins] {
        dict set registers [get_full_name $pin] $pin
    }
    set pins {}
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
        set name [get_full_name $pin]
        if {[string match "$instance\[./\]*" $name] && [dict exists $registers $name]} {
            lappend pins [dict get $registers $name]
        }
    }
    return $pins
}

if {$test_level} {
    # In test mode both reset pins bypass their synchronizers and drive the flops' resets directly, so they are
    # timed like the other inputs of each clock that they reach. reg_rst_n also resets the core side of the
    # register handshake.
    set_input_delay {*}$core -max 356 [get_ports rst_n]
    set_input_delay {*}$core -min 0 [get_ports rst_n]
    set_input_delay {*}$register -max 2500 [get_ports reg_rst_n]
    set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
    set_input_delay {*}$core -max 356 -add_delay [get_ports reg_rst_n]
    set_input_delay {*}$core -min 0 -add_delay [get_ports reg_rst_n]

    # The synchronizers still sample the pins, but test_mode selects the pins over their outputs, so what their first
    # stages capture reaches no flop. Their setup stays timed.
    set core_reset_sync [reached_in rst_n u_rst_sync]
    set port_reset_sync [concat [reached_in reg_rst_n u_reg_rst_sync] [reached_in reg_rst_n u_reg_rst_core_sync]]
    if {[llength $core_reset_sync] != 1 || [llength $port_reset_sync] != 2} {
        error "the reset pins do not each reach one first stage of their synchronizers"
    }
    # Synchronizer first stages in test mode: their outputs are not selected, so no hold relation is needed
    set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
    # Synchronizer first stages in test mode: their outputs are not selected, so no hold relation is needed
    set_false_path -hold -from [get_ports reg_rst_n] -to $port_reset_sync
} else {
    # Both reset pins are asynchronous, and with test_mode low they reach only the first stages of their
    # synchronizers. The zero input delays give them a clock, and the bounds below time them. The delays count from
    # the clock source and not from a register, so that no clock latency enters the bounds.
    set_input_delay -clock clk 0 [get_ports rst_n]
    set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
    set core_reset_sync [reached_in rst_n u_rst_sync]
    set port_reset_sync [concat [reached_in reg_rst_n u_reg_rst_sync] [reached_in reg_rst_n u_reg_rst_core_sync]]
    if {[llength $core_reset_sync] != 1 || [llength $port_reset_sync] != 2} {
        error "the reset pins do not each reach one first stage of their synchronizers"
    }

    # Asynchronous pin into the core reset synchronizer: bounded to one core period of the speed grade
    set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_sync
    # Asynchronous pin: no hold relation to clk
    set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
    # Asynchronous pin into the register port's reset synchronizers in reg_clk and clk: bounded to one core period
    # of the speed grade
    set_max_delay $grade_period -ignore_clock_latency -from [get_ports reg_rst_n] -to $port_reset_sync
    # Asynchronous pin: no hold relation to either clock
    set_false_path -hold -from [get_ports reg_rst_n] -to $port_reset_sync
}

# REGISTER PORT CROSSINGS
# clk and reg_clk are asynchronous. They meet only in the register port's handshake: the request and acknowledge
# synchronizers' first stages, and the address, data and read-data registers that those synchronizers qualify.
# These ends are found as the registers of one clock that registers of the other reach inside u_regs.
proc handshake_ends {launch capture} {
    set sources {}
    foreach pin [all_registers -clock $launch -output_pins] {
        if {[string match {u_regs[./]*} [get_full_name $pin]]} {
            lappend sources $pin
        }
    }
    set captures {}
    foreach pin [all_registers -clock $capture -data_pins] {
        dict set captures [get_full_name $pin] $pin
    }
    set ends {}
    foreach pin [get_fanout -from $sources -endpoints_only] {
        if {[dict exists $captures [get_full_name $pin]]} {
            lappend ends [dict get $captures [get_full_name $pin]]
        }
    }
    return $ends
}
set core_ends [handshake_ends reg_clk clk]
set register_ends [handshake_ends clk reg_clk]
if {![llength $core_ends] || ![llength $register_ends]} {
    error "no register port crossing found in u_regs"
}

# Request, address and data into clk: bounded to one core period of the speed grade, well inside the two clk cycles
# that the synchronized request takes before the address and data are loaded
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks reg_clk] -to $core_ends
# Request, address and data into clk: no hold relation between the clocks, and the host holds the fields until the
# acknowledge
set_false_path -hold -from [get_clocks reg_clk] -to $core_ends
# Acknowledge and read data into reg_clk: bounded to one core period of the speed grade, far inside the two reg_clk
# cycles that the synchronized acknowledge takes before the read data are loaded
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to $register_ends
# Acknowledge and read data into reg_clk: no hold relation, and the read data are held until the request falls
set_false_path -hold -from [get_clocks clk] -to $register_ends
