# ECO 1: CTRL.SKIP_DIS and ID 0x43424502 on the released routed database, in spare cells and metal only.
# Each cone below follows the resynthesized netlist of the patched RTL, written with the released netlist's nets.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
read_sdc $::env(ECO_START_SDC)
set block [ord::get_db_block]

# EDIT STEPS
# Every net whose pins change is kept in ::touched, and only those are routed again.
set ::touched [dict create]
set ::used {}

proc eco_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net == "NULL" } {
    utl::error FLW 970 "ECO net $name not found"
  }
  return $net
}

proc touch { net } {
  dict set ::touched [$net getName] $net
}

# A spare is taken only if its inputs are still on its group's ties and its output is open
proc take_spare { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 971 "Spare $name not found"
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      utl::error FLW 972 "Spare $name is in use: [$iterm getName] drives [[$iterm getNet] getName]"
    }
  }
  unset_dont_touch $name
  lappend ::used $inst
  return $inst
}

# Connects one pin, taking it off its tie or its old net first
proc hook { inst term net } {
  set iterm [$inst findITerm $term]
  set old [$iterm getNet]
  if { $old != "NULL" } {
    if { [string match spare_*_low* [$old getName]] } {
      unset_dont_touch [$old getName]
    }
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  touch $net
  return $net
}

proc cell { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 973 "ECO cell $name not found"
  }
  return $inst
}

# Global routes of the released layout, so that only the touched nets are routed again
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# SKIP_DIS REGISTER, group control_1
# A spare flop has no reset and only QN, so it stores the complement and its QN is skip_disable itself:
# D = !(write ? (wdata[1] & !reset) : skip_disable), where write = (CTRL write) | reset as the released netlist
# forms it for IN_EN.
set write       [eco_net u_regs._0847_]
set reset       [eco_net net5518]
set wdata1_n    [eco_net u_regs._0023_]
set skip_flop   [take_spare spare_control_1_flop_0]
set data_gate   [take_spare spare_control_1_nor2_0]
set write_inv   [take_spare spare_control_1_inv_0]
set hold_mux    [take_spare spare_control_1_aoi22_0]
set skip_disable [new_net u_regs.skip_disable]
set skip_data   [new_net u_regs.eco1_skip_data]
set write_n     [new_net u_regs.eco1_write_n]
set skip_next_n [new_net u_regs.eco1_skip_next_n]

hook $data_gate A $wdata1_n
hook $data_gate B $reset
hook $data_gate Y $skip_data
hook $write_inv A $write
hook $write_inv Y $write_n
hook $hold_mux A1 $write
hook $hold_mux A2 $skip_data
hook $hold_mux B1 $write_n
hook $hold_mux B2 $skip_disable
hook $hold_mux Y $skip_next_n
hook $skip_flop D $skip_next_n
hook $skip_flop QN $skip_disable

# READ DATA, group control_1
# The released read value is kept and corrected at each bit's flop. In an access, read_hold[16] loads the ID select,
# so access & next(read_hold[16]) is the ID read. Bit 0 of the ID falls and bit 1 rises (0x4501 to 0x4502), and CTRL
# reads SKIP_DIS in bit 1.
set access      [eco_net net1514]
set access_n    [eco_net _1472_]
set id_next     [eco_net u_regs._0762_]
set select_ctrl [eco_net u_regs._0309_]
set bit0_old    [eco_net u_regs._0350_]
set bit1_old    [eco_net u_regs._0384_]

set bit0_inv    [take_spare spare_control_1_inv_1]
set bit0_gate   [take_spare spare_control_1_aoi21_0]
set bit0_old_n  [new_net u_regs.eco1_read0_old_n]
set bit0_next   [new_net u_regs.eco1_read0_next]
hook $bit0_inv A $bit0_old
hook $bit0_inv Y $bit0_old_n
hook $bit0_gate A1 $access
hook $bit0_gate A2 $id_next
hook $bit0_gate B $bit0_old_n
hook $bit0_gate Y $bit0_next
hook [cell {u_regs.read_hold[0]$_DFFE_PP_}] D $bit0_next

set bit1_inv    [take_spare spare_control_1_inv_2]
set bit1_select [take_spare spare_control_1_aoi21_1]
set bit1_gate   [take_spare spare_control_1_oai21_0]
set bit1_old_n  [new_net u_regs.eco1_read1_old_n]
set bit1_set_n  [new_net u_regs.eco1_read1_set_n]
set bit1_next   [new_net u_regs.eco1_read1_next]
hook $bit1_inv A $bit1_old
hook $bit1_inv Y $bit1_old_n
hook $bit1_select A1 $select_ctrl
hook $bit1_select A2 $skip_disable
hook $bit1_select B $id_next
hook $bit1_select Y $bit1_set_n
hook $bit1_gate A1 $access_n
hook $bit1_gate A2 $bit1_set_n
hook $bit1_gate B $bit1_old_n
hook $bit1_gate Y $bit1_next
hook [cell {u_regs.read_hold[1]$_DFFE_PP_}] D $bit1_next

# COST DISQUALIFICATION, group control_3
# product_meta_q.bad reaches the cost bits through its QN and through one INVx8. Both now carry
# bad | (skip & skip_disable), and the bad flop's own hold path keeps the plain value through a spare inverter.
# The scan path from its QN stays as it is.
set bad_n       [eco_net u_decide._00025_]
set skip        [eco_net u_decide._00781_]
set bad_inv     [take_spare spare_control_3_inv_0]
set disqualify  [take_spare spare_control_3_aoi21_0]
set bad         [new_net u_decide.eco1_bad]
set disqualified_n [new_net u_decide.eco1_disqualified_n]
hook $bad_inv A $bad_n
hook $bad_inv Y $bad
hook [cell u_decide._04967_] B1 $bad
hook $disqualify A1 $skip
hook $disqualify A2 $skip_disable
hook $disqualify B $bad
hook $disqualify Y $disqualified_n
foreach {name term} {u_decide._04966_ A u_decide._06891_ A u_decide._07064_ A1 u_decide._07069_ A
    u_decide._07074_ A2 u_decide._07074_ A3} {
  hook [cell $name] $term $disqualified_n
}

# CHECKS BEFORE ROUTING
# Every used spare drives its new net, and every touched net has one driver and at least one load
foreach inst $::used {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] == "NULL" } {
      utl::error FLW 974 "Spare [$inst getName] has an open output"
    }
  }
}
foreach net [dict values $::touched] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { incr drivers } else { incr loads }
  }
  if { $drivers != 1 || $loads == 0 } {
    if { ![string match spare_*_low* [$net getName]] } {
      utl::error FLW 975 "Net [$net getName] has $drivers drivers and $loads loads"
    }
  }
}
utl::info FLW 976 "ECO: [llength $::used] spare cells used, [dict size $::touched] nets touched"

# ROUTING
# The touched nets lose their wires and are routed again from new guides, every other wire stays
foreach net [dict values $::touched] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco1.rpt

# The detailed router repairs a conflict by moving either net. Every other routed net is therefore held as special
# wiring while the touched ones are routed, with its own wire set aside and put back afterwards.
proc hold_net { net } {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

# A held wire's line ends get no keep-out from the router, so a neighbour that the check pass below had to move is
# guarded: its wire on the layers with line-end keep-outs, widened by the largest keep-out extension, is blocked for
# the touched nets while they are routed.
set guarded {net2268}
set guard_width [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
set guards {}
foreach name $guarded {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [[eco_net $name] getWire]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { ![$shape isVia] && [[$shape getTechLayer] getName] in {M2 M3 M5} } {
        lappend guards [odb::dbObstruction_create $block [$shape getTechLayer] \
          [expr {[$shape xMin] - $guard_width}] [expr {[$shape yMin] - $guard_width}] \
          [expr {[$shape xMax] + $guard_width}] [expr {[$shape yMax] + $guard_width}]]
      }
    }
  }
}

set held {}
foreach net [$block getNets] {
  if { ![dict exists $::touched [$net getName]] && ![$net isSpecial] && [$net getWire] != "NULL" } {
    lappend held $net [hold_net $net]
  }
}
utl::info FLW 977 "ECO: [expr {[llength $held] / 2}] routed nets held"

detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -verbose 1

foreach {net wire} $held {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
foreach guard $guards {
  odb::dbObstruction_destroy $guard
}

proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return ""
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set signatures [dict create]
foreach net [$block getNets] {
  if { ![dict exists $::touched [$net getName]] && ![$net isSpecial] } {
    dict set signatures [$net getName] [wire_signature $net]
  }
}

# The router does not apply every line-end rule to held wiring, so a second pass checks the whole layout as it now
# stands and repairs what it finds
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco1_route_check_drc.rpt -verbose 1

# The check pass must leave every other net as released
set moved {}
dict for {name signature} $signatures {
  if { [wire_signature [$block findNet $name]] != $signature } {
    lappend moved $name
  }
}
if { [llength $moved] } {
  utl::error FLW 978 "ECO: the check pass moved nets that the ECO does not touch: $moved"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

# The used spares and their nets are kept from later repair, as before
foreach inst $::used {
  set_dont_touch [$inst getName]
}

# MAPPING REPORT
set report [open $::env(REPORTS_DIR)/eco1_mapping.txt w]
foreach inst $::used {
  set box [$inst getBBox]
  puts $report [format "cell %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
foreach name [lsort [dict keys $::touched]] {
  set net [dict get $::touched $name]
  set wire [$net getWire]
  set length [expr {$wire == "NULL" ? 0 : [$wire getLength] / 1000.0}]
  puts $report [format "net %s pins %d length %.2f" $name [llength [$net getITerms]] $length]
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
