source [file join [file dirname [info script]] stage_summary.tcl]
set block [ord::get_db_block]

# Leaf nets of the register tree
# Walked from the clk port through the tree's buffers, without entering a clock gate. The
# builder's dummy loads (clkload inverters) have no output net.
set leaf_drivers {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  set has_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
      set has_registers 1
    }
  }
  if {$has_registers && $driver ne "NULL"} {
    lappend leaf_drivers [$driver getInst]
  }
}

# Spread clock leaves
# Behind a clock gate the tree builder can leave a leaf buffer at its H-tree tap, 45 to 100 um
# from some of its registers (r37-signoff: 89 ps of clock-pin slew at TT, against 60). In
# r36-final's extraction every leaf whose farthest clock pin lay within 30 um of its driver read
# at most 27 ps at TT, and those reaching 45 um or more read 25 to 89 ps, as the route fell. The
# tree's estimate doesn't rank them (30 ps for a leaf that extracted at 61), so we split by
# distance. Pins beyond 30 um are taken in groups within 15 um of the farthest one left, and each
# group gets a buffer of the driver's type at its centre, fed from the driver's input, so that
# its registers keep their depth. A driver with no pin near it moves to its first group instead,
# with the builder's dummy loads. Clock gates stay on their driver for the gate balance below.
# The register tree's leaves get no such buffer (see below).
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

set dbu [$block getDbUnitsPerMicron]
set leaf_reach [expr {30 * $dbu}]
set leaf_buffers 0
set leaf_moves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || $buffer in $leaf_drivers} {
    continue
  }
  lassign [centre $buffer] driver_x driver_y
  set near 0
  set far {}
  set dummies {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set output [$inst getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend dummies $inst
      }
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr near
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $leaf_reach} {
      lappend far [list $iterm $x $y $distance]
    } else {
      incr near
    }
  }
  if {![llength $far]} {
    continue
  }

  set far [lsort -real -decreasing -index 3 $far]
  while {[llength $far]} {
    lassign [lindex $far 0] - seed_x seed_y
    set group {}
    set rest {}
    foreach pin $far {
      lassign $pin iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_reach / 2} {
        lappend group $pin
      } else {
        lappend rest $pin
      }
    }
    set far $rest
    set group_x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 1}]] / double([llength $group]))}]
    set group_y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex $pin 2}]] / double([llength $group]))}]

    if {$near == 0} {
      place_centred $buffer $group_x $group_y
      foreach dummy $dummies {
        place_centred $dummy $group_x $group_y
      }
      set near [llength $group]
      incr leaf_moves
      utl::report [format "Clock leaf %s: driver moved %.1f um to its %d clock pins" [$net getName] \
        [expr {double(abs($group_x - $driver_x) + abs($group_y - $driver_y)) / $dbu}] \
        [llength $group]]
      continue
    }

    set name clock_leaf_[incr leaf_buffers]
    set second [odb::dbInst_create $block [$buffer getMaster] ${name}_buf]
    set second_net [odb::dbNet_create $block ${name}_net]
    $second_net setSigType CLOCK
    [$second findITerm A] connect [[$buffer findITerm A] getNet]
    [$second findITerm Y] connect $second_net
    foreach pin $group {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $second_net
    }
    place_centred $second $group_x $group_y
    utl::report [format "Clock leaf %s: %d of its clock pins, %.1f um from the driver, on %s" [$net getName] \
      [llength $group] [expr {double([lindex $group 0 3]) / $dbu}] [$second getName]]
  }
}
utl::report "Clock leaves: $leaf_moves drivers moved, $leaf_buffers buffers added"

# Register tree outliers
# A register more than 30 um from its register-tree leaf buffer moves to the nearest other leaf
# buffer of that tree within 30 um. A buffer of its own would hang on a parent that drives ten
# leaf buffers and some macro buffers. On r36's placement one such branch delayed all of them at
# global route (14 ps on a leaf of port registers, 27 ps on the register itself), while each of
# the three outliers had another leaf buffer within 4 to 15 um.
set register_moves 0
foreach buffer $leaf_drivers {
  lassign [centre $buffer] driver_x driver_y
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $leaf_reach} {
      continue
    }
    set nearest ""
    set nearest_distance $leaf_reach
    foreach other $leaf_drivers {
      lassign [centre $other] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $nearest_distance} {
        set nearest $other
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr register_moves
    utl::report [format "Register %s: from %s to %s, %.1f um away" [$inst getName] [$buffer getName] \
      [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
  }
}
utl::report "Register tree outliers moved: $register_moves"

# Macro clock pins
# Each pin gets a clock buffer of its own beside it, driven from the net that feeds the nearest
# leaf buffer, so that the macro stands one level down like the registers around it and no
# register leaf carries a long branch to a macro. Joined straight to the nearest leaf net, the
# three weight macros on clknet_leaf_80_clk_regs hung 12.8 to 64.4 um from its BUFx24 and set
# the clock-pin slew of its ten registers (r28-signoff: 90.6 ps at TT against 60), and the
# macros arrived 35 ps after the registers' mean at SS (r26-final).
set macro_clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macro_clock_buffers 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance inf
  foreach buffer $leaf_drivers {
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $buffer
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm A] getNet]
  set name macro_clock_[incr macro_clock_buffers]
  set buffer [odb::dbInst_create $block $macro_clock_master ${name}_buf]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # Beside the pin, outside the macro's halo; detailed placement legalizes it into the rows
  set macro_box [[$block findInst $inst_name] getBBox]
  set offset [expr {round(($::env(FLOORPLAN_HALO) + 0.5) * [$block getDbUnitsPerMicron])}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $offset - [$macro_clock_master getWidth]}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $offset}]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  lassign [$nearest getLocation] leaf_x leaf_y
  utl::report [format "Macro clock %s/%s: own buffer %s on %s (the input of %s, %.1f um from the pin)" \
    $inst_name $pin_name [$buffer getName] [$parent getName] [$nearest getName] \
    [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]]
}
detailed_placement
# Clock gate balance
# The tree builder balances a gated branch only roughly. A gate whose registers arrive more than
# 7 ps (half a BUFx12 stage) ahead of the free registers' mean at the slow corner gets a buffer
# ahead of its clock pin, one a round.
proc delay_clock_gate {gate} {
  set block [ord::get_db_block]
  set name clock_gate_delay_[incr ::clock_gate_delays]
  # The buffer and its net take different names: a netlist that declares a wire and a cell of one
  # name can't be read by Yosys (the sign-off netlist checks stopped on it).
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] ${name}_buf]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set clock_pin [$gate findITerm CLK]
  set source [$clock_pin getNet]
  $clock_pin disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set ::clock_gate_delays 0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
for {set round 0} {$round < 8} {incr round} {
  set free {}
  set gated [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners slow]]
    set gate [clock_gate $pin]
    if {$gate eq "NULL"} {
      lappend free $time
    } else {
      dict lappend gated $gate $time
    }
  }
  set target [mean $free]
  set early 0
  dict for {gate times} $gated {
    set lead [expr {$target - [mean $times]}]
    if {$lead > 7.0} {
      utl::report [format "Clock gate %s: registers %.1f ps early, one more buffer" [$gate getName] $lead]
      delay_clock_gate $gate
      incr early
    }
  }
  if {$early == 0} {
    break
  }
  estimate_parasitics -placement
}
utl::report "Clock gate delay buffers: $::clock_gate_delays"

# Constraints with the built tree
# The SDC sets port delays from the registers' mean clock arrival once the tree is built, and
# brings back ctl_clk.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
stage_summary 4_cts_tree

# Timing repair
# Hold is repaired without the ctl_clk checks, whose multi-corner latency is some 60 ps off at
# both corners. They are judged from one-corner sessions afterwards.
# Setup margin for the loss to global route (see place_repair.tcl)
repair_timing_helper -setup -setup_margin 15
set_false_path -hold -from [get_clocks ctl_clk]
set_false_path -hold -to [get_clocks ctl_clk]
repair_timing_helper -hold
unset_path_exceptions -hold -from [get_clocks ctl_clk]
unset_path_exceptions -hold -to [get_clocks ctl_clk]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_summary 4_cts
