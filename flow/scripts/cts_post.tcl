source [file join [file dirname [info script]] stage_summary.tcl]
set block [ord::get_db_block]

# Leaf nets of the register tree
# Walked from the clk port through the tree's buffers, without entering a clock gate. The
# builder's dummy loads are buffers with no output net.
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
