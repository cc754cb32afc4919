# Clock arrival and slack at each corner after a back-end stage
# With both corners loaded, ctl_clk's latency mixes them (its fast-corner arrival takes the slow
# tree up to the gate), so ctl_clk is judged from the one-corner reports.

source /opt/signoff/sdc.tcl

proc stage_summary {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Cells
  set cell_count 0
  set cell_area 0.0
  set buffer_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match BUF* [$master getName]]} {
      incr buffer_count
    }
  }
  summary_line $report [format "%s: cells %d, area %.1f um2, buffers %d" $stage $cell_count $cell_area $buffer_count]

  # Clock arrival by group
  # Registers behind a clock gate are listed apart from those on the free tree, and the macros
  # apart from both. Registers on port paths are also listed as a group of their own: their
  # spread is the skew that the port budgets see, and their mean is the insertion delay that
  # the budgets count from. The spread of a group (max - min) is its skew.
  set groups [dict create]
  set latencies [::clock_arrival::latencies]
  set on_ports [port_registers]
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      set inst [$pin instance]
      set names {}
      if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend names "$clock macros"
      } elseif {$clock eq "clk" && [clock_gate $pin] ne "NULL"} {
        lappend names "clk gated"
      } else {
        lappend names "$clock registers"
      }
      if {[dict exists $on_ports [get_full_name $inst]]} {
        lappend names "$clock port regs"
      }
      foreach group $names {
        dict for {corner time} $corners {
          dict lappend groups $group $corner [sta::time_sta_ui $time]
        }
      }
    }
  }
  foreach group [lsort [dict keys $groups]] {
    set by_corner [dict create]
    foreach {corner time} [dict get $groups $group] {
      dict lappend by_corner $corner $time
    }
    dict for {corner times} $by_corner {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      summary_line $report [format "%-16s %-5s pins %5d  arrival min %6.1f mean %6.1f max %6.1f ps" $group \
        $corner [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
    }
  }

  # Each macro clock pin
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        puts $report [format "  %-50s %s" [get_full_name $pin] \
          [join [lmap {corner time} $corners {format "%s %.1f" $corner [sta::time_sta_ui $time]}] ", "]]
      }
    }
  }

  # Slack
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    if {$scene eq "NULL"} {
      continue
    }
    set line [format "%-5s" $corner]
    foreach {side name} {max setup min hold} {
      append line [format "  %s WNS %7.1f TNS %9.1f ps" $name \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
    summary_line $report $line
  }
  set slew_count [sta::max_slew_violation_count]
  set cap_count [sta::max_capacitance_violation_count]
  summary_line $report "Slew violations $slew_count, capacitance violations $cap_count"
  close $report

  report_clock_skew -setup > $::env(REPORTS_DIR)/${stage}_skew.txt
  report_clock_skew -hold >> $::env(REPORTS_DIR)/${stage}_skew.txt
  report_checks -path_delay max -group_path_count 20 -format end > $::env(REPORTS_DIR)/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -format end > $::env(REPORTS_DIR)/${stage}_hold.txt
  report_checks -path_delay max -format full_clock_expanded > $::env(REPORTS_DIR)/${stage}_worst.txt
}

proc summary_line {channel text} {
  puts $text
  puts $channel $text
}

# Registers and macros on port paths: those that a data input reaches and those that reach an
# output, as a dict of instance names. Clocks, resets and the test controls are left out.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(rst_n|ctl_rst_n|trst_n|scan_en|test_mode)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set found [dict create]
  foreach inst [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                  [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat]] {
    dict set found [get_full_name $inst] 1
  }
  return $found
}

# The clock gate between a register clock pin and the clock's source, or NULL
proc clock_gate {pin} {
  set net [[lindex [sta::sta_to_db_pin $pin] 0] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}
