# SPARE CELLS
# Groups of spare gates and scan flops for metal-only fixes, added once the chains are stitched so that they stay
# off them. Their places come from the placement regions, which are still in the database here: three groups in
# each lane slice, five in the control region and three in the input band under the lanes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# ASAP7 has no two-input multiplexer cell, so AO22x1 with a spare inverter on the select stands in for MUX2
set spare_kinds {
  inv   INVx2_ASAP7_75t_R   3
  buf   BUFx2_ASAP7_75t_R   2
  nand2 NAND2x1_ASAP7_75t_R 3
  nor2  NOR2x1_ASAP7_75t_R  3
  aoi21 AOI21x1_ASAP7_75t_R 2
  oai21 OAI21x1_ASAP7_75t_R 2
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  mux2  AO22x1_ASAP7_75t_R  2
  flop  SDFHx1_ASAP7_75t_R  2
}

# REGIONS
proc region_box { name } {
  set block [ord::get_db_block]
  set region [$block findRegion $name]
  if { $region == "NULL" } {
    utl::error FLW 960 "No placement region $name for the spare cells"
  }
  set dbu [$block getDbUnitsPerMicron]
  set box [lindex [$region getBoundaries] 0]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set sram_y [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set sram_y [expr {min($sram_y, [[$inst getBBox] yMin] / double($dbu))}]
  }
}

# Each group sits in a box, spread evenly along x at alternating heights. The control region is cut at the SRAM row,
# since its north-east corner holds the above-row pair.
set places {}
lassign [region_box control] lx ly ux uy
lappend places [list control 5 $lx $ly $ux [expr {min($uy, $sram_y - 2.0)}]]
for { set lane 0 } { $lane < 4 } { incr lane } {
  lappend places [concat lane$lane 3 [region_box lane$lane]]
}
set band_lx [lindex [region_box lane0] 0]
set band_ux [lindex [region_box lane3] 2]
set band_uy [lindex [region_box lane0] 1]
lappend places [list band 3 $band_lx [expr {[$core yMin] / double($dbu)}] $band_ux $band_uy]

# GROUPS
set site_w 0.054
set row_h 0.270
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set spare_count 0
set group_count 0
foreach place $places {
  lassign $place name groups lx ly ux uy
  for { set group 0 } { $group < $groups } { incr group } {
    set x [expr {$lx + ($group + 0.5) * ($ux - $lx) / $groups}]
    set y [expr {$ly + (($group % 2) ? 0.65 : 0.35) * ($uy - $ly)}]
    set x [expr {$core_lx + round(($x - $core_lx) / $site_w) * $site_w}]
    set y [expr {$core_ly + round(($y - $core_ly) / $row_h) * $row_h}]
    set prefix spare_${name}_$group

    # Two tie cells per group, so that no tie drives more than about 25 inputs
    set tie_nets {}
    foreach side {0 1} {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie$side]
      set tie_net [odb::dbNet_create $block ${prefix}_low$side]
      [$tie findITerm L] connect $tie_net
      $tie setLocation [expr {round(($x - 2 * $site_w) * $dbu)}] [expr {round(($y + $side * $row_h) * $dbu)}]
      $tie setPlacementStatus PLACED
      lappend tie_nets $tie_net
    }

    # Cells fill two rows eastward from the ties. Inputs alternate between the two tie nets, outputs stay open, and
    # each flop's clock pin joins clk with the functional registers.
    set along [list 0.0 0.0]
    set input 0
    foreach {kind master count} $spare_kinds {
      set cell_master [[ord::get_db] findMaster $master]
      for { set index 0 } { $index < $count } { incr index } {
        set inst [odb::dbInst_create $block $cell_master ${prefix}_${kind}_$index]
        set row [expr {$spare_count % 2}]
        $inst setLocation [expr {round(($x + [lindex $along $row]) * $dbu)}] \
          [expr {round(($y + $row * $row_h) * $dbu)}]
        $inst setPlacementStatus PLACED
        lset along $row [expr {[lindex $along $row] + [$cell_master getWidth] / double($dbu)}]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if { [$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] } {
            continue
          }
          if { [$mterm getName] == "CLK" } {
            $iterm connect [[$block findBTerm clk] getNet]
          } else {
            $iterm connect [lindex $tie_nets [expr {$input % 2}]]
            incr input
          }
        }
        incr spare_count
      }
    }
    incr group_count
  }
}

# The gates and ties are kept from repair. The flops stay free, because the tree builder stops on a dont_touch sink.
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]] } {
    set_dont_touch [$inst getName]
  }
}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } {
    set_dont_touch [$net getName]
  }
}
global_connect
utl::info FLW 961 "Spare cells: $group_count groups, $spare_count cells besides [expr {2 * $group_count}] ties"
