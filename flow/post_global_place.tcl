# The chains are stitched first, so that the spare cells stay off them
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spares.tcl]
