# BIST MODE SETUP
# The same pass as after the tree, on global-route parasitics, with the moved cells' nets routed again
source [file join [file dirname [info script]] vt_share.tcl]
report_vt_share 5 "global route: repair"
source [file join [file dirname [info script]] bist_repair.tcl]
global_route -start_incremental
repair_bist_setup 6 "global route"
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_bist_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# PORT BUFFERS
# No repair follows, so each port must have its buffer by now
source [file join [file dirname [info script]] port_buffers.tcl]
check_port_buffers
