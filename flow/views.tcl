# DESIGN
# One step a session: the abstract, the parasitics of one corner, the timing view of one corner at one speed grade,
# or the constraints of one mode at one grade. With several corners loaded, every timing view would take the slow
# corner's clock-to-output. The grade comes from CBE_GRADE, which the constraints read, and names the folder of its
# views.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
# A derivative layout's views carry its own file and library names, so that a top cannot take one for the other
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design}]
if { $::env(VIEW_STEP) != "constraints" } {
  read_db $::env(VIEW_ODB)
}

switch $::env(VIEW_STEP) {
  abstract {
    write_abstract_lef -bloat_occupied_layers $views/$view_name.lef

    # The abstract gives each supply its M9 straps only. The M8 straps join them as further pin shapes, so that a
    # level above can reach the mesh on either layer.
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set file [open $views/$view_name.lef]
    set lef [read $file]
    close $file
    foreach supply {VDD VSS} {
      set rects {}
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if { ![$box isVia] && [[$box getTechLayer] getName] == "M8" } {
            lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" [expr {[$box xMin] / double($micron)}] \
              [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] \
              [expr {[$box yMax] / double($micron)}]]
          }
        }
      }
      if { ![llength $rects] } {
        error "$supply has no M8 straps"
      }
      set pattern "(\n  PIN $supply\n(?:\[^\n\]*\n)*?    PORT\n)"
      if { ![regsub $pattern $lef "\\1      LAYER M8 ;\n[join $rects \n]\n" lef] } {
        error "the abstract has no pin $supply"
      }
    }
    set file [open $views/$view_name.lef w]
    puts -nonewline $file $lef
    close $file
  }

  parasitics {
    # The kit has one set of extraction rules, so the corners' SPEF files hold the same values
    set corner $::env(CORNERS)
    source $::env(LAYER_PARASITICS_FILE)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $views/${view_name}_$corner.spef
  }

  timing {
    # Parasitics first, so that the port budgets count from the extracted clock arrivals. The driving cells stay
    # out, because the model writer would add their delay to every arc.
    set corner $::env(CORNERS)
    set grade $::env(CBE_GRADE)
    read_spef $views/${view_name}_$corner.spef
    set ::clock_tree_built 1
    set ::timing_view 1
    read_sdc $::env(VIEW_SDC)
    # Read again, because a load that the constraints set is timed wrongly until the parasitics are read anew
    read_spef $views/${view_name}_$corner.spef
    file mkdir $views/$grade
    write_timing_model -library_name ${view_name}_${grade}_$corner -cell_name $design $views/$grade/${view_name}_$corner.lib

    # Grade and clock-to-output at dec_valid for the log
    puts [format "speed grade %s: clk period %.1f ps" $grade [get_property [get_clocks clk] period]]
    report_checks -path_delay max -to [get_ports dec_valid] -format full_clock_expanded
  }

  constraints {
    # The mode's constraints as this layout resolves them, with the port budgets fixed to its mean clock arrival.
    # They are resolved on the netlist view by OpenROAD, as a level above reads them. While they are read, OpenSTA
    # passes only the falling edge through a clock gate that constants hold open, so the budgets count from the
    # registers outside such gates. The gates' enables are released after that.
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_verilog $views/$view_name.v
    link_design $design
    read_spef $::env(VIEW_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(VIEW_SDC)

    # Open clock gates
    source [file join [file dirname [info script]] .. scripts gate_constants.tcl]
    set released [release_open_gates]
    puts "[llength $released] enable pins of open clock gates set to unknown"

    set grade $::env(CBE_GRADE)
    file mkdir $views/$grade
    set sdc $views/$grade/[regsub "^${design}_" [file tail $::env(VIEW_SDC)] "${view_name}_"]
    write_sdc $sdc
    if {[llength $released]} {
      set file [open $sdc]
      set text [read $file]
      close $file
      set note "# Constants hold these clock gates open. Their enables are left unknown, because OpenSTA would pass only the\n"
      append note "# falling edge through the gates and leave the registers behind them untimed. OpenSTA warns of each (STA-1521).\n"
      set at [string first "\nset_logic_dc " $text]
      if {$at < 0} {
        error "$sdc holds no set_logic_dc for the [llength $released] released pins"
      }
      set file [open $sdc w]
      puts -nonewline $file [string range $text 0 $at]$note[string range $text [expr {$at + 1}] end]
      close $file
    }
    puts [format "speed grade %s: clk period %.1f ps" $grade [get_property [get_clocks clk] period]]
  }

  default {
    error "unknown view step $::env(VIEW_STEP)"
  }
}
