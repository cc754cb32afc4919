# Static drop estimate at 1.25 times the estimated power, with the bumps as sources

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set report [open $::env(REPORTS_DIR)/3_place_ir.txt w]
set scene [sta::parse_scene_or_default {}]
set scale 1.25
set logic_power [expr {$scale * 0.030}]
set sram_power {fakeram_256x128 0.006 fakeram_256x64 0.004 fakeregfile_128x64 0.003}

# Power needs the slews of a timing update
report_worst_slack -max

# Logic power
# The grid analysis takes its currents from the timer (set_pdnsim_inst_power has no effect on
# them), so the global activity is set for the estimated logic power.
proc logic_power {scene activity} {
  set_power_activity -global -activity $activity
  set power [sta::design_power $scene]
  return [expr {[lindex $power 3] - [lindex $power 19] - [lindex $power 23]}]
}
set low [logic_power $scene 0.05]
set high [logic_power $scene 0.20]
set activity [expr {0.05 + 0.15 * ($logic_power - $low) / ($high - $low)}]
line $report [format "Logic %.1f mW at activity %.3f" [expr {1000 * [logic_power $scene $activity]}] $activity]

# SRAM power
# Their typical views draw a fixed clock power. Where that is below the estimate, the type's
# share of the drop is scaled up from a run with only that type clocked and the logic idle.
# Drop is linear in current, so the runs add node by node. The idle logic's clock and leakage
# power is counted again in each such run, which errs high.
set clock_pins {}
set sram_scale [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_power $master]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      lappend clock_pins [list $iterm [$iterm getNet] $master]
    }
  }
  if {![dict exists $sram_scale $master]} {
    set typical [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 3]
    dict set sram_scale $master [expr {$scale * [dict get $sram_power $master] / $typical}]
  }
}
line $report "SRAM estimate over typical view: [dict map {master ratio} $sram_scale {format %.2f $ratio}]"

# The timer gives no power for the changed netlist until timing and activities are redone
proc clock_srams {clock_pins masters activity} {
  foreach entry $clock_pins {
    lassign $entry iterm net master
    if {$master in $masters && [$iterm getNet] eq "NULL"} {
      $iterm connect $net
    } elseif {$master ni $masters && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  report_worst_slack -max
  set_power_activity -global -activity $activity
  return [lindex [sta::design_power [sta::parse_scene_or_default {}]] 3]
}

# M8 and M9 have no resistance in the platform; this is the sign-off value
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Bumps on a 50 um checkerboard centred on the die, VDD where column plus row is even. Each
# feeds the M9 straps under its pad.
set pitch $::env(FLOORPLAN_BUMP_PITCH)
set pad $::env(FLOORPLAN_BUMP_PAD)
set first_x [expr {fmod($die_width / 2.0, $pitch)}]
set first_y [expr {fmod($die_height / 2.0, $pitch)}]
# The same feed points, on the net's M9 straps under each pad, for the sign-off [power] table
set points [open $::env(REPORTS_DIR)/3_place_bump_sources.toml w]
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set sources [open $::env(OBJECTS_DIR)/bumps_$net.vsrc w]
  set feeds {}
  for {set column 0} {$first_x + $column * $pitch < $die_width} {incr column} {
    for {set row 0} {$first_y + $row * $pitch < $die_height} {incr row} {
      if {($column + $row) % 2 == ($net eq "VDD" ? 0 : 1)} {
        set x [expr {$first_x + $column * $pitch}]
        set y [expr {$first_y + $row * $pitch}]
        puts $sources [format "%.3f,%.3f,%.1f,%.3f" $x $y $pad [expr {$net eq "VDD" ? $supply : 0.0}]]
        foreach strap [lsort -real -unique $straps] {
          if {abs($strap - $x) < $pad / 2.0} {
            lappend feeds [format {["M9", %.3f, %.3f]} $strap $y]
          }
        }
      }
    }
  }
  close $sources
  puts $points "sources.$net = \[[join $feeds {, }]\]"
}
close $points

# Drop at each instance pin of one run: instance/terminal {drop x y}
proc grid_drops {net supply vsrc file} {
  analyze_power_grid -net $net -vsrc $vsrc -voltage_file $file
  set drops [dict create]
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    dict set drops [join [lrange $fields 0 1] /] \
      [list [expr {abs($supply - [lindex $fields 5])}] {*}[lrange $fields 3 4]]
  }
  close $channel
  return $drops
}

set all_srams [dict keys $sram_power]
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set vsrc $::env(OBJECTS_DIR)/bumps_$net.vsrc
  set_power_activity -global -activity $activity
  set total [grid_drops $net $voltage $vsrc $::env(REPORTS_DIR)/3_place_ir_$net.csv]

  set_power_activity -global -activity 0.0
  dict for {master ratio} $sram_scale {
    if {$ratio <= 1.0} {
      continue
    }
    clock_srams $clock_pins [list $master] 0.0
    set part [grid_drops $net $voltage $vsrc $::env(OBJECTS_DIR)/3_place_ir_${net}_$master.csv]
    dict for {node value} $total {
      lset value 0 [expr {[lindex $value 0] + ($ratio - 1.0) * [lindex [dict get $part $node] 0]}]
      dict set total $node $value
    }
  }
  clock_srams $clock_pins $all_srams $activity

  set worst {0.0 0 0 {}}
  dict for {node value} $total {
    if {[lindex $value 0] > [lindex $worst 0]} {
      set worst [list {*}$value $node]
    }
  }
  lassign $worst drop x y node
  line $report [format "Static drop %s %.1f mV, %.2f%% of %.2f V, worst at %s (%s, %s)" $net \
    [expr {1000 * $drop}] [expr {100 * $drop / $supply}] $supply $node $x $y]
}
set_power_activity -global -activity $activity
close $report
