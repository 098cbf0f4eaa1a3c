# LAYOUT PICTURES
# The placement without the supply nets, and the supply grid over the SRAMs and cells
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set stem $::env(REPORTS_DIR)/[file rootname [file tail $::env(IMAGE_DEF)]]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 3000}]
save_image -width $width \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} ${stem}.png
save_image -width $width \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Misc/Instances/Names false} ${stem}_grid.png
