# Hold cells after global route, before the detailed route, one corner a session (GRT_HOLD_STEP):
#
#   plan    at FF with the global-route estimate: for each endpoint pin under the margin, the
#           smallest of the kit's delay cells HB1xp67 to HB4xp67 (RVT) in front of the pin that
#           lifts it over the margin, or else HB4xp67 and one of them in series. Writes the plan;
#           the database is not written.
#   insert  at SS with the global-route estimate: splits each signal net of more than
#           fanout_limit loads with a buffer for its farther half; then inserts for each endpoint the planned cells,
#           or where they cost the setup margin the largest smaller choice that keeps it, since
#           any delay there helps hold; places the new cells alone (every other cell stays where it is),
#           gives the changed and new nets guides by an incremental global route and writes the
#           database that the detailed route reads.
#
# A cell in front of the endpoint pin delays that endpoint alone. The global route's own hold
# repair buffers at the driver, where the buffer delays every endpoint of the net: on r80 it stood
# 1,650 iterations on the weight port's valid bit into the loader's beat register of bit 64 and
# gave up (RSZ-0064), since that net also reaches endpoints near their setup limit, and after the
# route the register missed hold by 7.2 ps at FF in the sign-off run, while its own setup slack at
# SS was 125.3 ps (runs/stream-mend.rst). The margins are those of the global route's repair
# (flow/backend.mk), whose hold estimate reads some 13 ps better than extraction.
#
# The cells go in before the detailed route, which then routes every net from guides, since on
# the routed database the router did not converge around such cells (r80-hold1 to r80-hold4).
# With no endpoint under the margin the output is a copy of the input.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GRT_HOLD_IN) 5_1_grt.sdc
set step $::env(GRT_HOLD_STEP)
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_path $::env(RESULTS_DIR)/5_1_grt_hold_plan.txt
set report [open $::env(REPORTS_DIR)/5_1_grt_hold_$step.txt w]
proc note {report text} {
  puts $text
  puts $report $text
  flush $report
}

set hold_margin 15
# Loads above which a signal net is split before the hold cells (see the insert step)
set fanout_limit 100
set setup_margin 15
set cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Choices in order of delay: one cell, then HB4xp67 and a second cell nearer the pin
set choices [lmap cell $cells {list $cell}]
foreach cell $cells {
  lappend choices [list [lindex $cells end] $cell]
}

proc slack_ps {pin kind} {
  set slack [get_property $pin slack_$kind]
  if {![string is double -strict $slack]} {
    return inf
  }
  return $slack
}

# A delay cell in front of an endpoint pin, at the endpoint's pin: the cell and its nets are
# returned, and undone by remove_cell
proc insert_cell {end_iterm master name} {
  set block [ord::get_db_block]
  set net [$end_iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $end_iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $end_iterm connect $new_net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  lassign [$end_iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$end_iterm getInst] getLocation] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $new_net $net]
}

proc remove_cell {end_iterm inserted} {
  lassign $inserted inst new_net net
  $end_iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $new_net
  $end_iterm connect $net
}

# A series of delay cells in front of an endpoint pin, the first farthest from it; undone by
# remove_chain
proc insert_chain {end_iterm masters name} {
  set chain {}
  set index 0
  foreach master $masters {
    lappend chain [insert_cell $end_iterm $master ${name}_[incr index]]
  }
  return $chain
}

proc remove_chain {end_iterm chain} {
  foreach inserted [lreverse $chain] {
    remove_cell $end_iterm $inserted
  }
}

proc end_iterm {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || [catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "" || $iterm eq "NULL"} {
    return NULL
  }
  return $iterm
}

note $report [format "before (%s): setup WNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $step \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

switch $step {
  plan {
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin \
        -group_path_count 10000 -endpoint_path_count 1] {
      lappend ends [get_full_name [$path pin]]
    }
    set plan [open $plan_path w]
    set planned 0
    foreach name $ends {
      set iterm [end_iterm $name]
      set pin [sta::find_pin $name]
      set hold [slack_ps $pin min]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        note $report [format "hold %s: %.1f ps, no cell pin to buffer" $name $hold]
        continue
      }
      set chosen ""
      foreach masters $choices {
        set chain [insert_chain $iterm $masters grt_hold_trial]
        set after [slack_ps $pin min]
        remove_chain $iterm $chain
        if {$after >= $hold_margin} {
          set chosen $masters
          break
        }
      }
      if {$chosen eq ""} {
        note $report [format "hold %s: %.1f ps, not lifted over %d ps by %s (%.1f ps after)" $name \
          $hold $hold_margin [lindex $choices end] $after]
        continue
      }
      puts $plan [list $name $chosen]
      incr planned
      note $report [format "hold %s: %.1f ps; plan %s (%.1f ps after)" $name $hold $chosen $after]
    }
    close $plan
    note $report "plan: [llength $ends] endpoints under $hold_margin ps at FF, $planned cells planned"
  }

  insert {
    if {![file exists $plan_path]} {
      utl::error FLW 940 "No plan from the plan session: $plan_path"
    }
    set plan {}
    set file [open $plan_path]
    foreach line [split [read $file] "\n"] {
      if {[llength $line] == 2} {
        lappend plan $line
      } elseif {[string trim $line] ne ""} {
        utl::error FLW 941 "Unread line in $plan_path: $line"
      }
    }
    close $file

    global_route -start_incremental
    set new_cells {}

    # Nets of more than fanout_limit loads are split first: the loads farther from the driver,
    # half of them, get a buffer of the driver's own cell at their centroid. On r82 one net of
    # 107 loads behind a BUFx10 read 180 ps of slew at the global-route estimate and 333 ps at
    # its farthest load after extraction, over the 320 ps limit at SS, and threshold swaps on
    # the routed database reached 323 ps at best; no other signal net had more than 88 loads.
    set split 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver NULL
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] <= $fanout_limit || $driver eq "NULL" || [llength [$net getBTerms]]} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      # By distance from the driver, ties by pin name, so that the split repeats exactly
      set ranked {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] \
          [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm]
      }
      set ranked [lsort -integer -index 0 [lsort -dictionary -index 1 $ranked]]
      set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
      set master [[$driver getInst] getMaster]
      set name grt_split_[incr split]
      set inst [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      set sx 0
      set sy 0
      foreach entry $far {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $new_net
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
      }
      foreach mterm [$master getMTerms] {
        switch [$mterm getSigType] {
          POWER { [$inst findITerm [$mterm getName]] connect [$block findNet VDD] }
          GROUND { [$inst findITerm [$mterm getName]] connect [$block findNet VSS] }
          default {
            if {[$mterm getIoType] eq "INPUT"} {
              [$inst findITerm [$mterm getName]] connect $net
            } else {
              [$inst findITerm [$mterm getName]] connect $new_net
            }
          }
        }
      }
      $inst setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
      note $report [format "split %s: %d loads, %d of them moved behind %s (%s)" [$net getName] \
        [llength $loads] [llength $far] $name [$master getName]]
    }
    if {$split} {
      estimate_parasitics -global_routing
      note $report [format "after the splits: setup WNS %.1f ps; hold WNS %.1f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }

    set index 0
    foreach entry $plan {
      lassign $entry name masters
      set iterm [end_iterm $name]
      if {$iterm eq "NULL"} {
        utl::error FLW 942 "Planned endpoint $name not found"
      }
      set pin [sta::find_pin $name]
      set last [lsearch -exact $choices $masters]
      if {$last < 0} {
        utl::error FLW 946 "Planned cells $masters of $name are not a choice of this step"
      }
      incr index
      set chain {}
      foreach candidate [lreverse [lrange $choices 0 $last]] {
        set chain [insert_chain $iterm $candidate grt_hold_$index]
        set setup [slack_ps $pin max]
        if {$setup >= $setup_margin} {
          break
        }
        remove_chain $iterm $chain
        note $report [format "hold %s: %s left out, setup %.1f ps at SS under %d ps" $name \
          $candidate $setup $setup_margin]
        set chain {}
      }
      if {![llength $chain]} {
        continue
      }
      foreach inserted $chain {
        lappend new_cells [lindex $inserted 0]
      }
      note $report [format "hold %s: %s inserted as %s, setup %.1f ps at SS" $name $candidate \
        [lmap inserted $chain {[lindex $inserted 0] getName}] $setup]
    }

    if {[llength $new_cells]} {
      # Place the new cells alone
      set held {}
      foreach inst [$block getInsts] {
        if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus FIRM
          lappend held $inst
        }
      }
      detailed_placement
      foreach inst $held {
        $inst setPlacementStatus PLACED
      }
      set check [catch {check_placement} message]
      if {$check} {
        utl::error FLW 943 "Placement check after the hold cells: $message"
      }
      foreach inst $new_cells {
        lassign [$inst getLocation] x y
        note $report [format "%s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_1_grt_hold_congestion.rpt

    # Every net of two or more pins must have guides for the detailed route
    set unguided 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        incr unguided
        if {$unguided <= 20} {
          note $report "no guides: [$net getName]"
        }
      }
    }
    note $report "inserted: [llength $new_cells] of [llength $plan] planned; nets of two or more pins without guides: $unguided"
    if {$unguided} {
      utl::error FLW 944 "$unguided nets without guides after the hold cells"
    }
    estimate_parasitics -global_routing
    note $report [format "after (%s): setup WNS %.1f ps; hold WNS %.1f ps" $step \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    write_db $::env(RESULTS_DIR)/5_1_grt.odb
  }

  default {
    utl::error FLW 945 "Unknown step '$step'"
  }
}
close $report
