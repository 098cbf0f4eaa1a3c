source [file join [file dirname [info script]] vt_share.tcl]
report_vt_share 0 "global placement"

# RELEASE REGIONS
# The regions steer only global placement, so that repair, the clock tree and legalization place cells freely
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# PORT BUFFERS
source [file join [file dirname [info script]] port_buffers.tcl]
restore_port_buffers
