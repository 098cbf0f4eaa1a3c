# SLVT CELLS BY UNIT
# Each repair step writes its own table, so that the SLVT share can be traced step by step. A cell keeps its unit's
# name through sizing and threshold swaps. Buffers that repair or the tree add carry no unit in their names and are
# counted in groups of their own.
proc report_vt_share { order step } {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if { [regexp {^(gen_lane\[[0-9]+\][./]u_lane|u_[a-z_]+)[./]} $name -> unit] } {
      set unit [string map {/ .} $unit]
    } elseif { [regexp {^(hold|rebuffer|remap|split|load_slew|wire|max_length|max_cap|input|output|buffer|clone)[0-9]+$} \
        $name] } {
      set unit repair
    } elseif { [regexp {^(clkbuf|clkload|clk_|delaybuf|cts)} $name] } {
      set unit clock
    } elseif { [string match spare_* $name] } {
      set unit spare
    } else {
      set unit top
    }
    dict update counts $unit entry {
      if { ![info exists entry] } {
        set entry {0 0}
      }
      lset entry 0 [expr {[lindex $entry 0] + 1}]
      if { $flavour == "SL" } {
        lset entry 1 [expr {[lindex $entry 1] + 1}]
      }
    }
  }
  set file [open [file join $::env(REPORTS_DIR) vt_share_${order}.tsv] w]
  puts $file "# $step"
  foreach unit [lsort [dict keys $counts]] {
    puts $file "$unit\t[join [dict get $counts $unit] \t]"
  }
  close $file
}
