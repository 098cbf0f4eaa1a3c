# BIST MODE SETUP
# The same pass as after the tree, on global-route parasitics, with the moved cells' nets routed again
source [file join [file dirname [info script]] vt_share.tcl]
report_vt_share 5 "global route: repair"
source [file join [file dirname [info script]] bist_repair.tcl]
global_route -start_incremental

# POWER RECOVERY
# Repair leaves upsized cells and fast thresholds on paths that end with slack to spare. Those paths are slowed down
# to 5 ps of setup slack, which global routing underestimates by 10 to 30 ps on this block.
repair_timing -recover_power 100 -setup_margin 5 -verbose
report_vt_share 6 "global route: power recovery"

repair_bist_setup 7 "global route"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_bist_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PORT BUFFERS
# No repair follows, so each port must have its buffer by now
source [file join [file dirname [info script]] port_buffers.tcl]
check_port_buffers
hold_port_buffers 0
