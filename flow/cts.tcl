source [file join [file dirname [info script]] vt_share.tcl]
report_vt_share 1 "placement: resized and legalized"

# SLICES
# West to east: the control region, then four lane slices. Each slice ends halfway across the gap between two
# SRAM pairs, as the floorplan cut them. The middle band lies halfway between the south edge and the SRAM row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend srams [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
set srams [lsort -integer -index 0 $srams]
set slice_edges [list [expr {[$core xMin] / double($dbu)}]]
for { set pair 1 } { $pair < [llength $srams] / 2 } { incr pair } {
  set west [lindex $srams [expr {2 * $pair - 1}] 1]
  set east [lindex $srams [expr {2 * $pair}] 0]
  lappend slice_edges [expr {($west + $east) / 2.0 / $dbu}]
}
lappend slice_edges [expr {[$core xMax] / double($dbu)}]
set slice_names {control lane0 lane1 lane2 lane3}
if { [llength $slice_edges] != 6 } {
  utl::error FLW 943 "[llength $srams] SRAMs do not give five slices"
}
set sram_y [tcl::mathfunc::min {*}[lmap sram $srams {lindex $sram 2}]]
set middle_y [expr {([$core yMin] + $sram_y) / 2.0 / $dbu}]

# SRAM CLOCK PINS
# Each SRAM is clocked by its wrapper's gate. Its clock pin leaves the net while the tree is built, so that the
# builder makes no macro tree for it, and post_cts.tcl puts it back on the gate output. An SRAM clock pin is 25 fF,
# which an ICGx1 drives with a slew of nearly 400 ps at SS, so these gates become ICGx4.
set ::sram_clock_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      [$iterm getInst] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
      lappend sram_gates [$iterm getInst]
    }
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 940 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"

# SRAM GATES
# A gate at the leaves clocked its SRAM about 130 ps after the registers around it, and every SRAM input then
# needed a chain of hold buffers. The gates leave the net too, and post_cts.tcl hangs each on its slice's tap, one
# leaf tree earlier, so that the SRAM is clocked a little ahead of its registers.
set ::sram_gate_clocks {}
foreach gate $sram_gates {
  [$gate findITerm CLK] disconnect
}

# TRUNK
# clk enters at mid-length on the north edge and drops to a root buffer at the middle band. The root drives one
# trunk east and west along the band, with a tap buffer at the centre of each slice.
proc place_clock_buffer { master name x y } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set row_y [expr {round($y / 0.27) * 0.27}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}

set clock_port [[[$block findBTerm clk] getBPins] getBBox]
set root_x [expr {([$clock_port xMin] + [$clock_port xMax]) / 2.0 / $dbu}]
set root [place_clock_buffer BUFx16f_ASAP7_75t_L clk_root $root_x $middle_y]
[$root findITerm A] connect $clock_net
set trunk_net [odb::dbNet_create $block clk_trunk]
$trunk_net setSigType CLOCK
[$root findITerm Y] connect $trunk_net

set taps {}
set tap_nets {}
foreach name $slice_names lx [lrange $slice_edges 0 end-1] ux [lrange $slice_edges 1 end] {
  set tap [place_clock_buffer BUFx12f_ASAP7_75t_L clk_tap_$name [expr {($lx + $ux) / 2}] $middle_y]
  [$tap findITerm A] connect $trunk_net
  set tap_net [odb::dbNet_create $block clk_$name]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  lappend taps $tap
  lappend tap_nets $tap_net
}

# Every register and clock gate goes to the tap of the slice that it stands in
set moved [lrepeat 5 0]
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set slice 0
  while { $slice < 4 && $x >= [lindex $slice_edges [expr {$slice + 1}]] } {
    incr slice
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $slice]
  lset moved $slice [expr {[lindex $moved $slice] + 1}]
}
foreach name $slice_names count $moved {
  utl::info FLW 941 "Clock tap $name: $count sinks"
}

foreach gate $sram_gates {
  set box [$gate getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set slice 0
  while { $slice < 4 && $x >= [lindex $slice_edges [expr {$slice + 1}]] } {
    incr slice
  }
  lappend ::sram_gate_clocks [list [$gate getName] [[lindex $tap_nets $slice] getName]]
}

# The builder makes the leaf trees under the taps and keeps the root and trunk as they stand
foreach inst [concat $root $taps] {
  set_dont_touch [$inst getName]
}
set_dont_touch {clk clk_trunk}
