# Port-register clock skew by threshold swaps of clock buffers, on the routed database
#
# A port register that arrives late is brought in by swapping the clock buffers of its own
# branch to SLVT, from its leaf buffer upward. The flavours share one layout, so no wire moves
# (see eco.tcl). Buffers above max_branch_sinks clock pins are left alone, so that the trunk and
# the mean stay where they are. The tree stage's tap moves (cts_post.tcl) fix the cause; this
# round takes what the route leaves.
#
# The same session then brings early port registers later where their setup misses the ECO's
# aim (see the setup round below), and a session at the fast corner takes back each of those
# swaps that costs hold there.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_IN) 5_route.sdc
set corner $::env(ECO_CORNER)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_eco_clock_$corner.txt w]
proc note {report text} {
  puts $text
  puts $report $text
  flush $report
}

# Limits
# The target at the slow corner lies well below 5% of the period: on r64 the fast corner kept
# 90% of the slow corner's skew, and SLVT gains less there (swaps that took the worst register
# from 59.7 to 40.2 ps at SS took it from 53.8 to 46.5 ps at FF).
set clock_name clk
set skew_limit [expr {0.05 * [get_property [get_clocks $clock_name] period]}]
set skew_target [expr {0.65 * $skew_limit}]
set max_branch_sinks 800
# Setup slack at SS may not fall below its value before the swaps or this floor, whichever is lower
set setup_floor 7.5
# Early port registers: the setup aim and the hold margin are those of the ECO's swap rounds
# (eco.tcl), and a cell that clocks more than max_delay_sinks pins is left alone, so that a swap
# moves one gated branch of the ingress (64 registers) or a few, not the trunk below the root
set delay_aim 10
set hold_margin 2
set max_delay_sinks 200

# Extracted parasitics
set spef $::env(OBJECTS_DIR)/5_4_eco_clock_${corner}.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

# Constraints with the built tree
# The SDC counts port delays from the registers' mean arrival and sources the sign-off helper,
# whose latencies are the mean of early and late arrival at each register, macros and clock
# gates aside. The SDC's arrival query leaves stale net models, so the parasitics are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $spef

# Port registers
# As sign-off finds them: the capture register of a path from an input port other than a
# clock, delay limits aside, and every startpoint of a path to a timed output port
proc port_registers {} {
  set registers [dict create]
  foreach port [all_inputs] {
    if {[sta::is_clock_src [sta::get_port_pin $port]]} {
      continue
    }
    foreach end [find_timing_paths -path_delay max -from $port -group_path_count 100000 -endpoint_path_count 1] {
      if {![$end is_path_delay] && ([$end is_check] || [$end is_latch_check])} {
        dict set registers [get_full_name [[$end target_clk_path] pin]] 1
      }
    }
  }
  foreach port [all_outputs] {
    set timed 0
    foreach end [find_timing_paths -path_delay max -to $port -group_path_count 1] {
      if {[$end is_output_delay]} {
        set timed 1
      }
    }
    if {$timed && ![sta::is_clock [sta::get_port_pin $port]]} {
      foreach pin [get_fanin -to $port -flat -startpoints_only] {
        dict set registers [get_full_name $pin] 1
      }
    }
  }
  return [dict keys $registers]
}

# Arrival of each register of the clock in ps, and their mean
proc arrivals {clock_name} {
  set times [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock_name] {
    dict set times [get_full_name $pin] [sta::time_sta_ui [lindex $corners 1]]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Clock pins below a net, through buffers and gates
proc sinks_below {net} {
  set count 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        incr count
      }
    }
  }
  return $count
}

# Clock buffers of a register's branch, leaf first, up to the first one that feeds the trunk
proc branch_buffers {pin_name max_sinks} {
  set buffers {}
  # odb keeps the netlist's escaped bus brackets, so the pin is found through the timer
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [sinks_below $net] > $max_sinks} {
      break
    }
    lappend buffers $inst
    set iterm [$inst findITerm A]
  }
  return $buffers
}

proc faster_variant {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} variant]} {
    return ""
  }
  if {[[ord::get_db] findMaster $variant] eq "NULL"} {
    return ""
  }
  return $variant
}

# Worst slack in ps, max or min, from the worst path of each path group. The timer's own worst
# slack read stale once a cell had been swapped and swapped back: -730.6 ps of setup at FF on a
# copy of r72's routed database, where the worst path of every group met by 160 ps or more.
proc path_wns {delay} {
  set worst inf
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc skew_lines {report label clock_name registers limit} {
  set times [arrivals $clock_name]
  set mean [mean [dict values $times]]
  set worst 0
  set worst_pin ""
  set over 0
  foreach pin $registers {
    if {![dict exists $times $pin]} {
      continue
    }
    set off [expr {abs([dict get $times $pin] - $mean)}]
    if {$off > $limit} {
      incr over
    }
    if {$off > $worst} {
      set worst $off
      set worst_pin $pin
    }
  }
  note $report [format "%s: port skew %.1f ps at %s, mean arrival %.1f ps, %d port registers over %.2f ps; setup WNS %.1f ps, hold WNS %.1f ps" \
    $label $worst $worst_pin $mean $over $limit \
    [path_wns max] [path_wns min]]
}

# Clock cells of a register's branch that can be made slower, leaf first: buffers and clock
# gates, up to the first that clocks more than max_sinks pins
proc delay_cells {pin_name max_sinks} {
  set cells {}
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input A
    } elseif {[string match ICG* $master]} {
      set input CLK
    } else {
      break
    }
    if {[sinks_below $net] > $max_sinks} {
      break
    }
    lappend cells $inst
    set iterm [$inst findITerm $input]
  }
  return $cells
}

# One threshold slower: SLVT to LVT, LVT to RVT
proc slower_variant {master} {
  foreach {from to} {SL L L R} {
    if {[regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_$to" variant]} {
      if {[[ord::get_db] findMaster $variant] eq "NULL"} {
        return ""
      }
      return $variant
    }
  }
  return ""
}

# Register clock pins below a clock cell's output
proc registers_below {inst} {
  set pins {}
  set nets [list [[$inst getFirstOutput] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set below [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG|HB)} [[$below getMaster] getName]]} {
        set output [$below getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } else {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Worst hold slack at the data pins of the registers below a clock cell, in ps
proc hold_below {inst} {
  set worst inf
  foreach clock_pin [registers_below $inst] {
    foreach iterm [[$clock_pin getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $iterm eq $clock_pin} {
        continue
      }
      set slack [get_property [sta::find_pin [$iterm getName]] slack_min]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc pin_slack {pin_name} {
  return [get_property [sta::find_pin $pin_name] slack_max]
}

set registers [port_registers]
skew_lines $report "before ($corner)" $clock_name $registers $skew_limit

# The global router watches cell swaps once a routed database is loaded (see eco.tcl)
global_route -start_incremental

set swaps [dict create]
if {$corner eq "slow"} {
  set setup_floor [expr {min($setup_floor, [path_wns max])}]
  set barred [dict create]
  set exhausted [dict create]
  while {1} {
    set times [arrivals $clock_name]
    set mean [mean [dict values $times]]
    set late {}
    foreach pin $registers {
      if {[dict exists $times $pin] && ![dict exists $exhausted $pin]
          && [dict get $times $pin] - $mean > $skew_target} {
        lappend late [list $pin [expr {[dict get $times $pin] - $mean}]]
      }
    }
    if {![llength $late]} {
      break
    }
    lassign [lindex [lsort -real -decreasing -index 1 $late] 0] pin off
    set swapped ""
    foreach inst [branch_buffers $pin $max_branch_sinks] {
      set master [[$inst getMaster] getName]
      set variant [faster_variant $master]
      if {$variant eq "" || [dict exists $barred [$inst getName]]} {
        continue
      }
      replace_cell [sta::find_instance [$inst getName]] $variant
      if {[path_wns max] < $setup_floor} {
        replace_cell [sta::find_instance [$inst getName]] $master
        dict set barred [$inst getName] 1
        note $report "clock buffer [$inst getName]: SLVT costs setup below $setup_floor ps, kept"
        continue
      }
      dict set swaps [$inst getName] [list $master $variant]
      set swapped [$inst getName]
      break
    }
    if {$swapped eq ""} {
      note $report [format "%s: %.1f ps after the mean, no clock buffer of its branch left to swap" $pin $off]
      dict set exhausted $pin 1
      continue
    }
    note $report [format "%s: %.1f ps after the mean, %s to SLVT (%d clock pins below)" $pin $off $swapped \
      [sinks_below [[[$block findInst $swapped] findITerm Y] getNet]]]
  }

  # Setup of early port registers
  # The port delays count from the registers' mean arrival, so a port register whose clock comes
  # before the mean loses that much of its input paths' cycle: r71's only setup miss at SS
  # (-1.6 ps) ran from smp_tuser[1] through the ingress's write decode into a beat register,
  # whose gated branch leaves the root apart from the register tree. Where a path under the aim
  # ends at a port register that stood before the mean when this round began, the clock cells of
  # its own branch (clock gate and buffers, leaf first) go one threshold slower. The register may
  # pass the mean: a swap stays only if the path's endpoint gains, the block's worst setup slack
  # does not fall, the register stays within the skew target of the mean, and the worst hold
  # slack at this corner below the cell stays above the hold margin or does not fall. Every such
  # swap is then checked at the fast corner (below). On r73 the round left that beat register
  # 11.6 ps after the mean (limit 44.45 ps).
  set port_set [dict create]
  foreach pin $registers {
    dict set port_set $pin 1
  }
  set times [arrivals $clock_name]
  set mean [mean [dict values $times]]
  set done [dict create]
  set barred [dict create]
  while {1} {
    set wns [path_wns max]
    if {$wns >= $delay_aim} {
      break
    }
    set end_pin ""
    set clock_pin ""
    foreach end [find_timing_paths -path_delay max -slack_max $delay_aim \
        -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
      if {![$end is_check]} {
        continue
      }
      set pin [get_full_name [[$end target_clk_path] pin]]
      if {![dict exists $port_set $pin] || [dict exists $done $pin] || ![dict exists $times $pin]
          || [dict get $times $pin] >= $mean} {
        continue
      }
      set end_pin [get_full_name [$end pin]]
      set clock_pin $pin
      break
    }
    if {$end_pin eq ""} {
      break
    }
    set end_slack [pin_slack $end_pin]
    set kept ""
    foreach inst [delay_cells $clock_pin $max_delay_sinks] {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set variant [slower_variant $master]
      if {$variant eq "" || [dict exists $barred $name]
          || ([dict exists $swaps $name] && [lindex [dict get $swaps $name] 2] ne "delay")} {
        continue
      }
      set hold_before [hold_below $inst]
      replace_cell [sta::find_instance $name] $variant
      set new_slack [pin_slack $end_pin]
      set new_wns [path_wns max]
      set hold_after [hold_below $inst]
      set off [expr {[dict get [arrivals $clock_name] $clock_pin] - $mean}]
      if {$new_slack > $end_slack + 0.05 && $new_wns >= $wns - 0.005
          && ($hold_after >= $hold_margin || $hold_after >= $hold_before - 0.005)
          && abs($off) <= $skew_target} {
        if {[dict exists $swaps $name]} {
          dict set swaps $name [list [lindex [dict get $swaps $name] 0] $variant delay]
        } else {
          dict set swaps $name [list $master $variant delay]
        }
        set kept $name
        note $report [format "%s: setup %.1f ps at %s, %.1f ps after the mean; %s %s to %s: setup %.1f ps there, WNS %.1f ps, hold below %.1f ps" \
          $clock_pin $end_slack $end_pin $off $name $master $variant $new_slack $new_wns $hold_after]
        break
      }
      replace_cell [sta::find_instance $name] $master
      dict set barred $name 1
      note $report [format "%s: %s to %s kept back (setup %.1f to %.1f ps at %s, WNS %.1f ps, hold below %.1f to %.1f ps, %.1f ps after the mean)" \
        $clock_pin $name $variant $end_slack $new_slack $end_pin $new_wns $hold_before $hold_after $off]
    }
    if {$kept eq ""} {
      note $report [format "%s: no clock cell of its branch left to slow (setup %.1f ps at %s)" $clock_pin $end_slack $end_pin]
      dict set done $clock_pin 1
    }
  }
}

# Hold of the slower clock cells at the fast corner
# Each clock cell that the slow session made slower for setup is set back where the worst hold
# slack below it is under the hold margin and the swap cost it: the ECO's hold round at this
# corner would otherwise slow the data cells of the very paths that the swap was made for.
if {$corner eq "fast"} {
  set slow_swaps [open $::env(RESULTS_DIR)/5_4_eco_clock_slow_swaps.txt]
  foreach line [split [read $slow_swaps] "\n"] {
    if {[llength $line] != 4 || [lindex $line 0] ne "delay"} {
      continue
    }
    lassign $line kind name old new
    set inst [$block findInst $name]
    set hold_delayed [hold_below $inst]
    replace_cell [sta::find_instance $name] $old
    set hold_old [hold_below $inst]
    if {$hold_delayed < $hold_margin && $hold_delayed < $hold_old - 0.005} {
      dict set swaps $name [list $new $old revert]
      note $report [format "%s: back to %s, hold below %.1f ps with %s and %.1f ps without" $name $old $hold_delayed $new $hold_old]
    } else {
      replace_cell [sta::find_instance $name] $new
      note $report [format "%s: %s kept, hold below %.1f ps (%.1f ps with %s)" $name $new $hold_delayed $hold_old $old]
    }
  }
  close $slow_swaps
}

skew_lines $report "after ($corner)" $clock_name $registers $skew_limit

# Output: the swaps on a fresh copy of the input, as in eco.tcl
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/$::env(ECO_IN)
set fresh_block [[$fresh getChip] getBlock]
set swap_file [open $::env(RESULTS_DIR)/5_4_eco_clock_${corner}_swaps.txt w]
dict for {name masters} $swaps {
  lassign $masters old new kind
  if {$kind eq ""} {
    set kind clock
  }
  [$fresh_block findInst $name] swapMaster [$fresh findMaster $new]
  puts $swap_file [list $kind $name $old $new]
}
close $swap_file
note $report "clock cell swaps written: [dict size $swaps]"
close $report
odb::write_db $fresh $::env(RESULTS_DIR)/$::env(ECO_OUT)
