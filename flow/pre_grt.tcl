# LAYER ADJUSTMENTS
# Over the SRAM row only M5 to M7 are free, and M6 alone carries the horizontal wires there. Its one overflowed
# edge sat at a channel top with the layer 35% used, and detailed routing has room to spare on these layers, so M5
# to M7 keep a smaller reserve than the kit's 0.25. M2 to M4 keep theirs for pin access.
set_global_routing_layer_adjustment M5-M7 0.15

# SCAN-IN HOLD
# The repair after global routing leaves the scan-in pins to the BIST pass of post_grt.tcl
source [file join [file dirname [info script]] scan_hold.tcl]
exclude_scan_hold

# PORT BUFFERS
source [file join [file dirname [info script]] port_buffers.tcl]
hold_port_buffers 1
