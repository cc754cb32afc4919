# ECO on the routed database by threshold swaps, one corner a session, as sign-off times them
#
# The kit's LVT, RVT and SLVT cells share one layout and differ only in their implant layers, so
# a swap between them keeps every pin, wire and fill cell in place and needs no routing.
# ECO_CORNER=slow: setup, by swaps to a faster threshold. ECO_CORNER=fast: hold, by swaps to RVT on
# the failing paths, where setup slack at FF leaves room. ECO_CORNER=check (slow corner): every
# hold swap that leaves setup under the margin goes back. Each round times the routed database
# ECO_IN on its own extracted parasitics and writes ECO_OUT.
#
# A detailed route in this session, for ECOs that add cells, does not work on this block: in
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

# Extracted parasitics
set spef $::env(OBJECTS_DIR)/5_4_eco_${corner}.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

proc timing_lines {report label} {
  note $report [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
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

proc sequential {master} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]
}

timing_lines $report "before ($corner)"
set swap_file $::env(RESULTS_DIR)/5_4_eco_hold_swaps.txt

# The global router watches cell swaps once a routed database is loaded and crashed in a swap
# (signal 11 in GlobalRouter::addDirtyNet) until its incremental mode is started. Nothing is
# routed again here.
global_route -start_incremental

switch $corner {
  slow {
    repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap \
      -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
  }

  fast {
    # Hold swaps, path by path, up to four rounds
    set swaps {}
    for {set round 1} {$round <= 4} {incr round} {
      # Endpoint pins first: any later timing query invalidates the path ends found
      set ends {}
      foreach end [find_timing_paths -path_delay min -slack_max $hold_margin \
          -group_path_count 5000 -endpoint_path_count 1] {
        lappend ends [$end pin]
      }
      # Candidates before any swap
      set candidates [dict create]
      foreach end $ends {
        # Back from the endpoint along the inputs with the least hold slack, to the launching
        # register, macro or input port
        if {[catch {sta::sta_to_db_pin $end} iterm]} {
          continue
        }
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
          if {[[$inst getMaster] isBlock] || [sequential $master]} {
            break
          }
          set slower [threshold_variant $master R]
          set setup_slack [get_property [sta::find_pin [$driver getName]] slack_max]
          if {$slower ne "" && ![dict exists $swaps [$inst getName]]
              && (![string is double -strict $setup_slack] || $setup_slack >= $hold_swap_floor)} {
            dict set candidates [$inst getName] [list $master $slower]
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
      }
      set changed 0
      dict for {name masters} $candidates {
        replace_cell [sta::find_instance $name] [lindex $masters 1]
        dict set swaps $name $masters
        incr changed
      }
      note $report "hold round $round: [llength $ends] endpoints under $hold_margin ps, $changed cells swapped to RVT"
      if {!$changed} {
        break
      }
    }
    set file [open $swap_file w]
    dict for {name masters} $swaps {
      puts $file "$name $masters"
    }
    close $file
  }

  check {
    # Hold swaps that cost setup go back
    set reverted 0
    set kept 0
    set file [open $swap_file]
    foreach line [split [read $file] "\n"] {
      if {[llength $line] != 3} {
        continue
      }
      lassign $line name master slower
      set pins [get_pins -of_objects [sta::find_instance $name]]
      set worst inf
      foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst < $setup_margin} {
        replace_cell [sta::find_instance $name] $master
        incr reverted
      } else {
        incr kept
      }
    }
    close $file
    note $report "hold swaps: $kept kept, $reverted reverted for setup"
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
set swapped 0
foreach inst [$block getInsts] {
  set copy [$fresh_block findInst [$inst getName]]
  if {$copy eq "NULL"} {
    utl::error FLW 920 "[$inst getName] is not in $::env(ECO_IN)"
  }
  set master [[$inst getMaster] getName]
  if {[[$copy getMaster] getName] ne $master} {
    $copy swapMaster [$fresh findMaster $master]
    incr swapped
  }
}

# Wires kept: every net routed in the input is routed in the output
set lost {}
foreach name [unrouted_nets $fresh_block] {
  if {$name ni $unrouted_before} {
    lappend lost $name
  }
}
note $report "swaps written: $swapped; routed nets without wires: [llength $lost] [lrange $lost 0 4]"
close $report
if {[llength $lost]} {
  utl::error FLW 921 "[llength $lost] nets lost their wires"
}
odb::write_db $fresh $::env(RESULTS_DIR)/$::env(ECO_OUT)
