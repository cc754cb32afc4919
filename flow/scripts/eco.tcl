# Threshold-swap ECO on the routed database, one corner a session
#
# The kit's LVT, RVT and SLVT cells share one layout and differ only in their implant layers, so
# a swap between them keeps every pin, wire and fill cell in place and needs no routing. A
# detailed route in this session, for ECOs that add cells, does not work on this block: in
# r25-eco and r29-eco the router stood at some 857,000 violations a third into its first pass,
# with every net's guides kept and with only the changed nets' (runs/third-pass.rst).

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
set setup_margin 3
set hold_margin 2
# Setup slack at FF through a cell that a hold swap may slow. The check round at SS takes back
# what costs setup, so this only keeps clearly critical cells out.
set hold_swap_floor 100
# Slew is judged against the Liberty limit less 5% at SS and at FF, which also covers TT
set ::slew_margin 0.05

# Extracted parasitics
set spef $::env(OBJECTS_DIR)/5_4_eco_${corner}.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

proc timing_lines {report label} {
  note $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; %d slew violations" \
    $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [dict size [slew_violations]]]
}

# Threshold variants of a master
proc threshold_variant {master flavor} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavor" variant]} {
    return ""
  }
  if {$variant eq $master || [[ord::get_db] findMaster $variant] eq "NULL"} {
    return ""
  }
  return $variant
}

proc flavor {master} {
  set flavor ""
  regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor
  return $flavor
}

proc sequential {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]
}

proc worst_setup_slack {inst_name} {
  set worst inf
  foreach pin [get_pins -of_objects [sta::find_instance $inst_name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Pins over the slew limit, with their limits
proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 4
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin limit]} {
      dict set pins $pin $limit
    }
  }
  return $pins
}

proc worst_load_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Swaps of the earlier sessions, as kind, instance, old and new master
proc read_swaps {corner} {
  set swaps {}
  set path $::env(RESULTS_DIR)/5_4_eco_${corner}_swaps.txt
  if {[file exists $path]} {
    set file [open $path]
    foreach line [split [read $file] "\n"] {
      if {[llength $line] == 4} {
        lappend swaps $line
      }
    }
    close $file
  }
  return $swaps
}

# Cells that the slow session made faster, which later moves leave alone
set ::swap_kinds [dict create]
set ::held [dict create]
if {$corner eq "fast"} {
  foreach swap [read_swaps slow] {
    lassign $swap kind name
    if {$kind in {setup slew}} {
      dict set ::held $name $kind
    }
  }
}

# Slew by threshold swaps, net by net
# The driver goes to the fastest threshold that brings every load under the target. Where that
# is not enough, the loads go to RVT as well, which has the least input capacitance, so long as
# their setup slack allows it. A net that still misses keeps none of its swaps.
proc slew_move {report swap_floor} {
  set violations [slew_violations]
  set nets [dict create]
  dict for {pin limit} $violations {
    if {[catch {sta::sta_to_db_pin [sta::find_pin $pin]} iterm] || $iterm eq "" || $iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {![dict exists $nets $net] || $limit < [dict get $nets $net]} {
      dict set nets $net $limit
    }
  }
  set fixed 0
  set missed {}
  dict for {net limit} $nets {
    set target [expr {$limit * (1.0 - $::slew_margin)}]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      lappend missed [list [$net getName] [worst_load_slew $net] "no cell driver"]
      continue
    }
    set driver_name [[$driver getInst] getName]
    set driver_master [[[$driver getInst] getMaster] getName]
    set before [worst_load_slew $net]
    set swapped [dict create]

    # Driver
    if {![dict exists $::held $driver_name]} {
      set rank [lsearch {R L SL} [flavor $driver_master]]
      foreach faster [lrange {R L SL} [expr {$rank + 1}] end] {
        set variant [threshold_variant $driver_master $faster]
        if {$variant eq ""} {
          continue
        }
        replace_cell [sta::find_instance $driver_name] $variant
        dict set swapped $driver_name [list slew $driver_master $variant]
        if {[worst_load_slew $net] <= $target} {
          break
        }
      }
    }

    # Loads
    if {[worst_load_slew $net] > $target} {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set variant [threshold_variant $master R]
        if {$variant eq "" || [dict exists $::held $name] || [dict exists $::swap_kinds $name]
            || [dict exists $swapped $name] || [worst_setup_slack $name] < $swap_floor} {
          continue
        }
        replace_cell [sta::find_instance $name] $variant
        dict set swapped $name [list load $master $variant]
      }
    }

    set after [worst_load_slew $net]
    if {$after <= $target} {
      dict for {name swap} $swapped {
        dict set ::swap_kinds $name [lindex $swap 0]
      }
      incr fixed
      note $report [format "slew %s: %.1f to %.1f ps (target %.1f), %d swaps" [$net getName] \
        $before $after $target [dict size $swapped]]
    } else {
      dict for {name swap} $swapped {
        replace_cell [sta::find_instance $name] [lindex $swap 1]
      }
      lappend missed [list [$net getName] $before [format "%.1f ps at best" $after]]
    }
  }
  note $report "slew: [dict size $violations] pins over the limit on [dict size $nets] nets, $fixed nets fixed"
  foreach miss $missed {
    lassign $miss name before reason
    note $report [format "slew %s: %.1f ps, not fixed by swaps (%s)" $name $before $reason]
  }
}

timing_lines $report "before ($corner)"

# The global router watches cell swaps once a routed database is loaded and crashed in a swap
# (signal 11 in GlobalRouter::addDirtyNet) until its incremental mode is started. Nothing is
# routed again here.
global_route -start_incremental

switch $corner {
  slow {
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap \
      -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
        dict set ::held [$inst getName] setup
      }
    }
    slew_move $report [expr {$setup_margin + 20}]
  }

  fast {
    # Slew first, so that the hold rounds see its faster drivers
    slew_move $report $hold_swap_floor

    # Hold swaps, path by path, up to four rounds
    for {set round 1} {$round <= 4} {incr round} {
      # Endpoint pins first: any later timing query invalidates the path ends found
      set ends {}
      foreach end [find_timing_paths -path_delay min -slack_max $hold_margin \
          -group_path_count 5000 -endpoint_path_count 1] {
        lappend ends [$end pin]
      }

      # Candidates before any swap
      set candidates [dict create]
      set capture_flops [dict create]
      foreach end $ends {
        if {[catch {sta::sta_to_db_pin $end} iterm]} {
          continue
        }
        set end_name [$iterm getName]
        set capture [$iterm getInst]
        set found 0
        set launch ""
        # Back from the endpoint along the inputs with the least hold slack, to the launching
        # register, macro or input port
        while {$iterm ne "NULL" && $iterm ne ""} {
          set net [$iterm getNet]
          if {$net eq "NULL"} {
            break
          }
          set driver [$net getFirstOutput]
          if {$driver eq "NULL"} {
            break
          }
          set inst [$driver getInst]
          set master [[$inst getMaster] getName]
          if {[[$inst getMaster] isBlock]} {
            break
          }
          if {[sequential $master]} {
            set launch $inst
            break
          }
          set slower [threshold_variant $master R]
          set setup_slack [get_property [sta::find_pin [$driver getName]] slack_max]
          if {$slower ne "" && ![dict exists $::swap_kinds [$inst getName]]
              && ![dict exists $::held [$inst getName]]
              && (![string is double -strict $setup_slack] || $setup_slack >= $hold_swap_floor)} {
            dict set candidates [$inst getName] [list $master $slower]
            incr found
          }
          set next "NULL"
          set least inf
          foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
              continue
            }
            set slack [get_property [sta::find_pin [$input getName]] slack_min]
            if {[string is double -strict $slack] && $slack < $least} {
              set least $slack
              set next $input
            }
          }
          set iterm $next
        }

        # Where no gate between the flops can be slowed, the launching flop is. The capturing
        # flop is tried after the other swaps and kept only if its hold slack improves.
        if {$found} {
          continue
        }
        foreach flop [list $launch $capture] {
          if {$flop eq "" || ![regexp {^(DFF|SDF)} [[$flop getMaster] getName]]} {
            continue
          }
          set name [$flop getName]
          set master [[$flop getMaster] getName]
          set slower [threshold_variant $master R]
          if {$slower eq "" || [dict exists $::swap_kinds $name] || [dict exists $::held $name]
              || [worst_setup_slack $name] < $hold_swap_floor} {
            continue
          }
          if {$flop eq $launch} {
            dict set candidates $name [list $master $slower]
          } else {
            dict set capture_flops $name [list $master $slower $end_name]
          }
        }
      }

      set changed 0
      dict for {name masters} $candidates {
        replace_cell [sta::find_instance $name] [lindex $masters 1]
        dict set ::swap_kinds $name hold
        incr changed
      }
      dict for {name masters} $capture_flops {
        lassign $masters master slower end_name
        set pin [sta::find_pin $end_name]
        set slack [get_property $pin slack_min]
        if {$slack >= $hold_margin} {
          continue
        }
        replace_cell [sta::find_instance $name] $slower
        if {[get_property $pin slack_min] > $slack} {
          dict set ::swap_kinds $name hold
          incr changed
        } else {
          replace_cell [sta::find_instance $name] $master
        }
      }
      note $report "hold round $round: [llength $ends] endpoints under $hold_margin ps, $changed cells swapped to RVT"
      if {!$changed} {
        break
      }
    }
  }

  check {
    # Hold and slew load swaps that cost setup go back
    set reverted 0
    set kept 0
    foreach swap [concat [read_swaps slow] [read_swaps fast]] {
      lassign $swap kind name master slower
      if {$kind ni {hold load}} {
        continue
      }
      if {[[[$block findInst $name] getMaster] getName] ne $slower} {
        continue
      }
      if {[worst_setup_slack $name] < $setup_margin} {
        replace_cell [sta::find_instance $name] $master
        dict set ::swap_kinds $name revert
        incr reverted
        note $report "$kind swap of $name ($slower) reverted for setup"
      } else {
        incr kept
      }
    }
    note $report "hold and load swaps: $kept kept, $reverted reverted for setup"
  }
}

timing_lines $report "after ($corner)"

# Output: the swaps on a fresh copy of the input
# In this session the global router takes each swapped cell's nets for rerouting, and 48 nets of
# r35-eco lost their wires (open in sign-off's LVS). A database read apart from the tools has no
# such watcher, so the swaps are made again there and that copy is written.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/$::env(ECO_IN)
set fresh_block [[$fresh getChip] getBlock]
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}
set unrouted_before [unrouted_nets $fresh_block]
set swap_file [open $::env(RESULTS_DIR)/5_4_eco_${corner}_swaps.txt w]
set swapped 0
set super_fast 0
set cells 0
foreach inst [$block getInsts] {
  set copy [$fresh_block findInst [$inst getName]]
  if {$copy eq "NULL"} {
    utl::error FLW 920 "[$inst getName] is not in $::env(ECO_IN)"
  }
  set master [[$inst getMaster] getName]
  set old [[$copy getMaster] getName]
  if {$old ne $master} {
    $copy swapMaster [$fresh findMaster $master]
    set kind setup
    if {[dict exists $::swap_kinds [$inst getName]]} {
      set kind [dict get $::swap_kinds [$inst getName]]
    }
    puts $swap_file [list $kind [$inst getName] $old $master]
    incr swapped
  }
  if {[[$inst getMaster] getType] eq "CORE" && [regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
    incr cells
    if {$flavor eq "SL"} {
      incr super_fast
    }
  }
}
close $swap_file

# Wires kept: every net routed in the input is routed in the output
set lost {}
foreach name [unrouted_nets $fresh_block] {
  if {$name ni $unrouted_before} {
    lappend lost $name
  }
}
note $report [format "swaps written: %d; SLVT %.1f%% of cells; routed nets without wires: %d %s" \
  $swapped [expr {100.0 * $super_fast / $cells}] [llength $lost] [lrange $lost 0 4]]
close $report
if {[llength $lost]} {
  utl::error FLW 921 "[llength $lost] nets lost their wires"
}
odb::write_db $fresh $::env(RESULTS_DIR)/$::env(ECO_OUT)
