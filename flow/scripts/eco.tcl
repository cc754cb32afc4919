# ECO on the routed database, one corner a session, as sign-off times them
#
# ECO_CORNER=slow: slew and fanout (repair_design), clock-pin slew (leaf clock buffers upsized)
# and setup (repair_timing). ECO_CORNER=fast: hold (repair_timing -hold). Each round reads the
# routed database ECO_IN, times it on its own extracted parasitics, makes its edits with the
# unchanged cells locked, destroys the wires of every net whose pins changed or moved, routes
# those again and writes ECO_OUT. A round with nothing to mend writes its input unchanged.
#
# Routing of the changed nets
# The detailed router routes every net that has guides, and the routed database keeps the
# guides of all nets. In r25-eco it therefore routed the whole block again on top of the
# existing wires (track assignment of 571,000 wires) and stood at 857,437 violations a third
# into its first pass. A global route in a new session also finds no routes to start an
# incremental one from, so the changed nets got no new guides. Here the session runs a global
# route of its own (for guides of the changed nets), then clears the guides of every net it did
# not change, so that the detailed router routes the changed nets only, around the wires that
# stay.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc
set corner $::env(ECO_CORNER)
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco_$corner.txt w]
proc note {report text} {
  puts $text
  puts $report $text
  flush $report
}

# Margins
# Small, so that a round on a clean database changes nothing and skips the detailed route, which
# redoes the router's first pass over the whole block (about 50 minutes on four threads).
set setup_margin 3
set hold_margin 2
set slew_margin 5

# Parasitics
# New and changed nets take the placement estimate (with the fitted clock wire RC, as in the tree step)
# until they are routed and extracted again.
source [file join [file dirname [info script]] clock_rc.tcl]
clock_wire_rc
estimate_parasitics -placement
set spef $::env(OBJECTS_DIR)/5_4_eco_${corner}_in.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

proc timing_lines {report label} {
  note $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  # (the fanout count crashes this OpenROAD's timer on the routed database, so it is left out)
  note $report "$label: slew violations [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count]"
}

# Leaf clock nets: nets driven by a clock buffer with register clock pins on them
proc leaf_clock_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks]} {
      lappend leaves [list $net [$driver getInst] $sinks]
    }
  }
  return $leaves
}

proc worst_sink_slew {sinks} {
  set worst 0.0
  foreach iterm $sinks {
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

timing_lines $report "before ($corner)"

# Snapshot: master, location and nets of every instance
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $state
}

remove_fillers
set before [snapshot]

if {$corner eq "slow"} {
  # Slew, capacitance and fanout against Liberty's limits
  repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose

  # Clock-pin slew
  # Sign-off allows 60 ps at the typical corner. With only the slow corner loaded here, the leaf
  # nets whose clock pins pass ECO_CLOCK_SLEW (ps at the slow corner) get a stronger driver, one
  # step a round. On the r18-final layout the worst pin read 87.5 ps here and 67.0 ps at the
  # typical corner in sign-off (1.31 times), so 60 ps there is 78 ps here; the flow gives 70.
  set limit $::env(ECO_CLOCK_SLEW)
  set steps {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set upsized 0
  foreach leaf [leaf_clock_nets] {
    lassign $leaf net driver sinks
    set slew [worst_sink_slew $sinks]
    if {$slew <= $limit} {
      continue
    }
    set master [[$driver getMaster] getName]
    set step [lsearch $steps $master]
    if {$step < 0 || $step == [llength $steps] - 1} {
      note $report [format "clock leaf %s: %.1f ps, driver %s left as is" [$net getName] $slew $master]
      continue
    }
    set bigger [lindex $steps [expr {$step + 1}]]
    replace_cell [sta::find_instance [$driver getName]] $bigger
    incr upsized
    note $report [format "clock leaf %s: %.1f ps at %d pins, %s -> %s" [$net getName] $slew \
      [llength $sinks] $master $bigger]
  }
  note $report "clock leaf drivers upsized: $upsized"

  # Setup
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
} else {
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# Placement: only new and resized cells move
set after [snapshot]
set touched {}
dict for {name state} $after {
  set inst [$block findInst $name]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex $state 0]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend touched $name
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose pins changed or moved: those of new, resized, moved or removed instances
set after [snapshot]
set nets [dict create]
set counts [dict create new 0 resized 0 moved 0 rewired 0]
dict for {name state} $after {
  if {![dict exists $before $name]} {
    dict incr counts new
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    dict incr counts resized
  } elseif {[lindex [dict get $before $name] 1] ne [lindex $state 1]} {
    dict incr counts moved
  } elseif {[dict get $before $name] ne $state} {
    dict incr counts rewired
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    foreach net [lindex $state 2] { dict set nets $net 1 }
    if {[dict exists $before $name]} {
      foreach net [lindex [dict get $before $name] 2] { dict set nets $net 1 }
    }
  }
}
set removed 0
dict for {name state} $before {
  if {![dict exists $after $name]} {
    incr removed
    foreach net [lindex $state 2] { dict set nets $net 1 }
  }
}
set destroyed 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
note $report "instances: [dict get $counts new] new, [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts rewired] with other nets, $removed removed; wires destroyed on $destroyed nets"

global_connect
if {[llength $touched] || $removed} {
  # Guides for the changed nets: a global route of the whole block, as in the global-route stage
  global_route -congestion_iterations 30 -verbose
  set cleared 0
  set guided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[dict exists $nets [$net getName]]} {
      incr guided
    } else {
      $net clearGuides
      incr cleared
    }
  }
  note $report "guides kept on $guided changed nets, cleared on $cleared"
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${corner}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1
  note $report "detailed route: [detailed_route_num_drvs] violations"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The routed result, extracted again
set spef $::env(OBJECTS_DIR)/5_4_eco_${corner}_out.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
timing_lines $report "after ($corner)"
close $report
write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)
