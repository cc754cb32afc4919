# Floorplan and scan targets on a placed walnut_llr database
# openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_ODB names the database (default: the flow's 3_place.odb).

set repo [file normalize [file join [file dirname [info script]] ..]]
set odb_file $repo/build/flow/results/asap7/walnut_llr/base/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}

# Limits
set max_density 0.65
set min_row_width 14.0
set top_signal_layer M7
set keepout_size 30.0
set chain_count 16
set max_slvt_share 0.28

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS %-20s %s" $name $detail]
  } else {
    puts [format "FAIL %-20s %s" $name $detail]
    incr failures
  }
}

# Flow settings
set settings [dict create]
set config [open $repo/flow/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
result settings [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_signal_layer
  && [dict get $settings FLOORPLAN_KEEPOUT] == $keepout_size
  && [dict get $settings FLOORPLAN_MIN_ROW_WIDTH] >= $min_row_width}] \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], keep-out [dict get $settings FLOORPLAN_KEEPOUT] um"

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set die [$block getDieArea]
set core [$block getCoreArea]
set ::env(FLOORPLAN_KEEPOUT) $keepout_size
source $repo/flow/scripts/regions.tcl

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}

# Outline 2:1, long side east-west
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - 2.0) < 0.01}] [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

# Macros: R0 or MY, on the grid, inside the core, apart, pins facing their logic
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY} || [$box xMin] % $grid || [$box yMin] % $grid
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || ![$inst isFixed]} {
    lappend bad "[$inst getName] $orient"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [overlaps $box [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]]} {
      lappend bad "[$inst getName] overlaps [$other getName]"
    }
  }
}
set weights [lsort -integer -index 0 [lmap inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  list [[$inst getBBox] xMin] [$inst getOrient] [$inst getName]
}]]
foreach {west east} $weights {
  if {[lindex $west 1] ne "MY" || [lindex $east 1] ne "R0"} {
    lappend bad "pair [lindex $west 2] [lindex $west 1], [lindex $east 2] [lindex $east 1]"
  }
}
foreach inst $macros {
  set expected [dict get {fakeram_256x128 {} fakeram_256x64 MY fakeregfile_128x64 R0} [[$inst getMaster] getName]]
  if {$expected ne "" && [$inst getOrient] ne $expected} {
    lappend bad "[$inst getName] [$inst getOrient]"
  }
}
result macros [expr {[llength $macros] == 12 && [llength $weights] == 8 && ![llength $bad]}] \
  "[llength $macros] macros [join $bad {, }]"

# Rows beside macros
set short {}
foreach row [$block getRows] {
  if {[um [[$row getBBox] dx]] < $min_row_width} {
    lappend short [$row getName]
  }
}
result rows [expr {![llength $short]}] "[llength $short] rows under $min_row_width um [lrange $short 0 4]"

# Keep-out: a hard blockage, obstructions on M1 to M7, and nothing placed or drawn there
set keepout_x0 [expr {[$die xMax] - round($keepout_size * $dbu)}]
set keepout_y0 [expr {[$die yMax] - round($keepout_size * $dbu)}]
set keepout_x1 [$die xMax]
set keepout_y1 [$die yMax]
set found {}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0
      && [$box xMax] >= $keepout_x1 && [$box yMax] >= $keepout_y1} {
    set blocked 1
  }
}
if {!$blocked} {
  lappend found "no placement blockage"
}
set low_layers {M1 M2 M3 M4 M5 M6 M7}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x0 && [$box yMin] <= $keepout_y0 && [$box xMax] >= $keepout_x1
      && [$box yMax] >= $keepout_y1} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer $low_layers {
  if {$layer ni $obstructed} {
    lappend found "no $layer obstruction"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
    lappend found [$inst getName]
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer in $low_layers} {
        lappend found "[$net getName] $layer"
      }
    }
  }
  # Routed wires shape by shape (the wire's bounding box is not readable from Tcl)
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        if {[overlaps [$shape cget -shape] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
          set hit 1
          break
        }
      }
    }
    if {$hit} {
      lappend found "[$net getName] wire"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $low_layers
          && [overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} {
        lappend found "pin [$bterm getName]"
      }
    }
  }
}
result keepout [expr {![llength $found]}] "[llength $found] objects [lrange $found 0 4]"

# Supplies: every supply pin of every instance on VDD or VSS
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {![llength $unconnected]}] "[llength $unconnected] supply pins off VDD and VSS [lrange $unconnected 0 4]"

# Routing layers: signal wires and pins on M7 or below, supplies alone on M8 and M9
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]]} {
    lappend high "[$net getName] special wire"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set layer [$shape cget -layer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName]"
      }
    }
  }
}
result layers [expr {![llength $high]}] "[llength $high] signal shapes above $top_signal_layer [lrange $high 0 4]"

# Pin sides
proc macro_edge {block master side} {
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend edges [[$inst getBBox] $side]
    }
  }
  return $edges
}
set weight_bottom [tcl::mathfunc::min {*}[macro_edge $block fakeram_256x128 yMin]]
set table_top [tcl::mathfunc::max {*}[macro_edge $block fakeregfile_128x64 yMax]]
set misplaced {}
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins] || [[lindex $bpins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  switch -glob $name {
    smp_* {
      set ok [expr {[$box xMin] == [$die xMin] && [$box yMax] <= $weight_bottom}]
    }
    wgt_* {
      set ok [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $keepout_x0}]
    }
    llr_* {
      set ok [expr {[$box xMax] == [$die xMax] && [$box yMin] >= $table_top && [$box yMax] <= $keepout_y0}]
    }
    default {
      set ok [expr {[$box yMin] == [$die yMin]}]
    }
  }
  if {$ok} {
    incr placed
  } else {
    lappend misplaced $name
  }
}
result pins [expr {![llength $misplaced]}] "$placed on their sides, [llength $misplaced] not [lrange $misplaced 0 4]"

# Density, overall and by region
set free 0.0
set used 0.0
dict for {name box} [floorplan_regions] {
  lassign [region_density $box] cells rows density
  result density_$name [expr {$rows > 0 && $density <= $max_density}] \
    [format "%.1f%% of %.0f um2" [expr {100 * $density}] $rows]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign [region_density $core_box] cells rows density
result utilization [expr {$density <= $max_density}] [format "cells %.0f um2, %.1f%% of the free rows" $cells [expr {100 * $density}]]

# Vt mix
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $name] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr cells
    incr slvt [string match *_ASAP7_75t_SL $name]
  }
}
set share [expr {$cells ? double($slvt) / $cells : 0.0}]
result slvt [expr {$share <= $max_slvt_share}] [format "%d of %d cells, %.1f%%" $slvt $cells [expr {100 * $share}]]

# Scan: every flop outside the TAP is a scan flop, on a chain from scan_in to scan_out
# The driver of a net as {port NAME} or {pin ITERM}
proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# Back through buffers and inverters to a flop's output or an input port
proc source_of {net} {
  set driver [driver_of $net]
  while {[lindex $driver 0] eq "pin"} {
    set inst [[lindex $driver 1] getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      break
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set driver [driver_of [$input getNet]]
  }
  return $driver
}

set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFFHQN* $master]} {
    if {[source_of [[$inst findITerm CLK] getNet]] ne {port tck}} {
      lappend plain [$inst getName]
    }
  }
}
result scan_flops [expr {$scan_flops > 0 && ![llength $plain]}] \
  "$scan_flops scan flops, [llength $plain] plain flops outside the TAP [lrange $plain 0 4]"

set chained 0
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set length 0
  set driver [source_of [$bterm getNet]]
  while {[lindex $driver 0] eq "pin" && $length <= $scan_flops} {
    set iterm [lindex $driver 1]
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "QN"} {
      break
    }
    incr length
    set driver [source_of [[$inst findITerm SI] getNet]]
  }
  if {$driver ne [list port "scan_in\[$chain\]"]} {
    lappend broken "scan_out\[$chain\] after $length flops"
  }
  incr chained $length
}
result scan_chains [expr {![llength $broken] && $chained == $scan_flops}] \
  "$chained of $scan_flops scan flops on $chain_count chains [lrange $broken 0 3]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
