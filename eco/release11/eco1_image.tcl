# ECO 1 PICTURE
# The control region of the ECO layout with the touched nets highlighted and every other net dimmed
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set report [open $::env(ECO_MAPPING)]
set nets {}
while { [gets $report line] >= 0 } {
  if { [regexp {^net (\S+) } $line -> name] } {
    lappend nets [get_nets $name]
  }
}
close $report

gui::clear_highlights -1
foreach net $nets {
  gui::highlight_net [get_full_name $net] 0
}
save_image -area {0 0 80 72} -width 1400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} -display_option {Misc/Instances/Names false} \
  $::env(REPORTS_DIR)/eco1_nets.png
