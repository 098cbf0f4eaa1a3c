# The hand-off views of one corner at one speed grade, read back by OpenROAD. The layout step times the final
# netlist with its SPEF under the grade's constraints and checks the abstract. The model step, in a session of its
# own, times the grade's Liberty view in a wrapper and holds its arcs to the layout's. Each step prints PASS or FAIL
# for every item and ends in an error if any failed.
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set grade $::env(CBE_GRADE)
set checks $views/check/$grade
file mkdir $checks
set failed 0

proc verdict { ok item detail } {
  global failed
  if { $ok } {
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

proc read_corner_liberty { corner } {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
}

# Clock-to-output at dec_valid, latest and earliest, as the constraints time it
proc dec_valid_arrival { } {
  set arrivals {}
  foreach delay {max min} {
    set path [find_timing_paths -path_delay $delay -to [get_ports dec_valid]]
    if { [llength $path] != 1 } {
      error "no $delay path ends at dec_valid"
    }
    lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
  }
  return $arrivals
}

switch $::env(CHECK_STEP) {
  layout {
    # ABSTRACT
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_lef $views/$view_name.lef
    set master [[ord::get_db] findMaster $design]
    verdict [expr {$master != "NULL"}] lef "$views/$view_name.lef holds the macro $design"
    set width [$master getWidth]
    set height [$master getHeight]
    set signal_layers {M1 M2 M3 M4 M5 M6 M7}
    set pins {}
    set off_edge {}
    set wrong_layer {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set type [$mterm getSigType]
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if { $type == "POWER" || $type == "GROUND" } {
            dict lappend supplies $name $layer
            continue
          }
          if { $layer ni $signal_layers } {
            lappend wrong_layer "$name ($layer)"
          }
          if { [$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height } {
            lappend off_edge $name
          }
        }
      }
      if { $type != "POWER" && $type != "GROUND" } {
        lappend pins $name
      }
    }
    verdict [expr {![llength $wrong_layer]}] lef_layers \
      "signal pins on M1 to M7 [lrange [lsort -unique $wrong_layer] 0 5]"
    verdict [expr {![llength $off_edge]}] lef_edges \
      "signal pins touch the outline [lrange [lsort -unique $off_edge] 0 5]"
    foreach supply {VDD VSS} {
      set layers [expr {[dict exists $supplies $supply] ? [lsort -unique [dict get $supplies $supply]] : {}}]
      verdict [expr {$layers eq {M8 M9}}] lef_supply "$supply pins on $layers"
    }
    set obstructions [lsort -unique [lmap box [$master getObstructions] { [$box getTechLayer] getName }]]
    verdict [expr {[llength $obstructions] > 0}] lef_obstructions "obstructions on $obstructions"

    # NETLIST AND PARASITICS
    read_corner_liberty $corner
    read_verilog $views/$view_name.v
    link_design $design
    set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
    set missing [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
    verdict [expr {![llength $missing]}] lef_ports \
      "[llength $pins] signal pins for [llength $ports] ports, missing [lrange $missing 0 5]"
    read_spef $views/${view_name}_$corner.spef
    set ::clock_tree_built 1
    set ::timing_view 1
    read_sdc $::env(VIEW_SDC)
    read_spef $views/${view_name}_$corner.spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    puts $annotation
    # A driver whose net has no load has no wire either
    set unannotated {}
    foreach line [split $annotation "\n"] {
      set name [string trim $line]
      if { [regexp {^Found } $name] || $name eq "" } {
        continue
      }
      set pin [get_pins -quiet [string map {"\\" ""} $name]]
      if { $pin eq "" } {
        set pin [get_pins -quiet $name]
      }
      if { $pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] } {
        lappend unannotated $name
      }
    }
    verdict [expr {![llength $unannotated]}] spef \
      "[llength $unannotated] loaded nets without parasitics [lrange $unannotated 0 5]"
    lassign [dec_valid_arrival] late early
    puts [format "layout %s %s clk->dec_valid: late %.1f ps, early %.1f ps" $grade $corner $late $early]
    set period [get_property [get_clocks clk] period]

    # The wrapper for the model step, with the block's own port declarations
    set file [open $checks/${design}_view.v w]
    puts $file "module ${design}_view ([join [lsort -unique [lmap port $ports { regsub {\[.*} $port {} }]] {, }]);"
    set source [open $views/$view_name.v]
    set header [read $source 200000]
    close $source
    foreach {line} [regexp -all -inline -line {^\s*(?:input|output)\s.*;} $header] {
      puts $file $line
    }
    set connections [lmap name [lsort -unique [lmap port $ports { regsub {\[.*} $port {} }]] { string cat ".$name" "($name)" }]
    puts $file "$design u_block ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    # Ports that the constraints time in the layout, which the model must give an arc
    set timed {}
    foreach port $ports {
      set object [get_ports $port]
      if { [get_property $object direction] == "output" } {
        set paths [find_timing_paths -to $object]
      } elseif { $port in {clk reg_clk} } {
        set paths clock
      } else {
        set paths [find_timing_paths -from $object]
      }
      if { [llength $paths] } {
        lappend timed $port
      }
    }
    set file [open $checks/layout_$corner.txt w]
    puts $file [list $late $early $ports $timed $period]
    close $file
  }

  constraints {
    # One mode's constraints with the netlist and the slow corner's SPEF: with VIEW_SDC the source constraints at the
    # grade, else the grade's view, which must match them. Either must read with no object that matches nothing and
    # define both clocks, and leave no register untimed. The source session releases the open clock gates as the view
    # step does, runs first and keeps its counts for the view session to compare.
    set mode $::env(VIEW_MODE)
    set sdc [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "$views/$grade/${view_name}_$mode.sdc"}]
    set source [expr {[info exists ::env(VIEW_SDC)] ? "source" : "view"}]
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
      read_lef $lef
    }
    read_corner_liberty slow
    read_verilog $views/$view_name.v
    link_design $design
    read_spef $views/${view_name}_slow.spef
    set ::clock_tree_built 1
    set sdc_log $checks/constraints_${mode}_$source.log
    sta::redirect_file_begin $sdc_log
    set read_error [catch { read_sdc $sdc } message]
    sta::redirect_file_end
    set stream [open $sdc_log]
    set unmatched [regexp -all -line {not found|matches nothing|no such} [read $stream]]
    close $stream
    source [file join [file dirname [info script]] .. scripts gate_constants.tcl]
    if { $source == "source" && !$read_error } {
      puts "[llength [release_open_gates]] enable pins of open clock gates set to unknown"
    }
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set setup_text [sta::redirect_string_end]
    set unconstrained 0
    regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_text match unconstrained
    verdict [expr {!$read_error && !$unmatched && "clk" in $clocks && "reg_clk" in $clocks}] sdc_${mode}_$source \
      [format "%s at grade %s: clocks %s, %d objects that match nothing%s" [file tail $sdc] $grade $clocks \
        $unmatched [expr {$read_error ? ", read failed: $message" : ""}]]
    if { $read_error || "clk" ni $clocks || "reg_clk" ni $clocks } {
      error "$sdc defines no clocks to compare"
    }

    # Registers and macros without a setup check
    set untimed [untimed_registers]
    verdict [expr {![llength $untimed]}] registers_${mode}_$source \
      [format "%d registers without a setup check at grade %s %s" [llength $untimed] $grade [lrange $untimed 0 5]]

    # The grade shows in the core period and, in every mode, in the bound on the register port crossings
    set crossing {}
    foreach {launch capture} {reg_clk clk clk reg_clk} {
      foreach path [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture]] {
        lappend crossing [get_property $path slack]
      }
    }
    if { ![llength $crossing] } {
      error "no path crosses between clk and reg_clk"
    }
    set counts [dict create unconstrained $unconstrained untimed [llength $untimed] \
      setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
      hold [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
      period [format %.1f [get_property [get_clocks clk] period]] \
      crossing [format %.2f [tcl::mathfunc::min {*}$crossing]]]
    puts "COUNTS $grade $mode $source $counts"
    set counts_file $checks/constraints_${mode}_source.counts
    if { $source == "source" } {
      set file [open $counts_file w]
      puts $file $counts
      close $file
    } else {
      # Setup within 0.5 ps and hold within 3 ps: the view fixes the reference register that its own session found
      # at the mean clock arrival, and a new session may pick another with the same late arrival and an early
      # arrival up to a few ps apart.
      set file [open $counts_file]
      set reference [read $file]
      close $file
      set differences {}
      foreach {item tolerance} {unconstrained 0 untimed 0 setup 0.5 hold 3 period 0 crossing 0.5} {
        if { abs([dict get $counts $item] - [dict get $reference $item]) > $tolerance } {
          lappend differences "$item [dict get $counts $item] against [dict get $reference $item]"
        }
      }
      verdict [expr {![llength $differences]}] sdc_${mode}_matches [format "grade %s, view gives %s%s" $grade \
        $counts [expr {[llength $differences] ? ", and the source differs in [join $differences {, }]" : \
          ", as does the source"}]]
    }
  }

  model {
    # MODEL IN A WRAPPER
    set file [open $checks/layout_$corner.txt]
    lassign [read $file] late early ports timed period
    close $file
    read_lef $::env(TECH_LEF)
    read_lef $views/$view_name.lef
    set liberty $views/$grade/${view_name}_$corner.lib
    read_liberty $liberty
    read_verilog $checks/${design}_view.v
    link_design ${design}_view
    create_clock -name clk -period $period [get_ports clk]
    create_clock -name reg_clk -period 5000 [get_ports reg_clk]
    set_propagated_clock [all_clocks]
    set_load 5 [all_outputs]
    set_output_delay 0 -clock clk [get_ports dec_valid]
    # The model leaves the derates to the level that reads it
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    lassign [dec_valid_arrival] model_late model_early
    puts [format "model %s %s clk->dec_valid: late %.1f ps, early %.1f ps" $grade $corner $model_late $model_early]
    foreach {what model layout} [list late $model_late $late early $model_early $early] {
      verdict [expr {abs($model - $layout) <= max(5.0, 0.02 * $layout)}] arc_dec_valid \
        [format "%s clock-to-output %.1f ps against %.1f ps in the layout" $what $model $layout]
    }

    # ARCS BY PORT
    # Every port that the layout times needs its arc: clock-to-output on an output, setup and hold on an input.
    # The others are held constant in the functional mode or feed only the scan path that it turns off.
    set arcs {}
    set library {}
    set file [open $liberty]
    while { [gets $file line] >= 0 } {
      if { [regexp {^library \((\S+)\)} $line -> name] } {
        set library $name
      } elseif { [regexp {^\s*pin\("([^"]+)"\)} $line -> pin] } {
        dict set arcs $pin {}
      } elseif { [regexp {timing_type : (\w+)} $line -> type] } {
        dict lappend arcs $pin $type
      }
    }
    close $file
    set bare {}
    foreach port $timed {
      set types [expr {[dict exists $arcs $port] ? [dict get $arcs $port] : "absent"}]
      if { $port in {clk reg_clk} } {
        set needed {min_pulse_width}
      } elseif { [get_property [get_ports $port] direction] == "output" } {
        set needed {rising_edge}
      } else {
        set needed {setup_rising hold_rising}
      }
      foreach type $needed {
        if { $type ni $types } {
          lappend bare "$port ($type)"
        }
      }
    }
    set untimed [lmap port $ports { expr {$port in $timed ? [continue] : $port} }]
    # The arcs hardly depend on the period, so a view is known for its grade by its library name
    verdict [expr {$library eq "${view_name}_${grade}_$corner"}] lib_grade \
      [format "library %s in %s/%s, timed with clk at %.1f ps" $library $grade [file tail $liberty] $period]
    verdict [expr {![llength $bare]}] arcs \
      "[llength $timed] timed ports of [llength $ports], without their arc: [lrange $bare 0 9]"
    puts "untimed in the layout and the model: $untimed"
  }
}

if { $failed } {
  set subject [expr {$::env(CHECK_STEP) == "constraints" ? "$::env(VIEW_MODE) constraint view" : "$corner views"}]
  error "$failed checks of the $grade $subject failed"
}
