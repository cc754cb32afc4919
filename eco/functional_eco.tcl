# Functional ECO on the released final database: the changed modules' gates, placement and global route
#
# eco/netlist_diff.py lists the modules whose gates differ between the released synthesis and the
# patched one. Their old gates are removed and the new ones created, and each of the module's nets
# is found in the database through the old gates' pins, since gate and net names do not match.
# Every start cell stays where it is: each new cell goes into the nearest room where only fill
# cells lie and no wire that the ECO keeps comes within a layer's spacing of the cell's pins or
# obstructions (the sample flop has M2 pins across its width; placed without this test in the
# first trial of the held route, its scan-enable pin shorted to a kept M2 wire), and only the
# fill cells under it are removed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_0_start.odb 5_eco_0_start.sdc
set_thread_count $::env(NUM_CORES)
source $::env(FASTROUTE_TCL)
source $::env(ECO_WIRES)
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco_1_edit.txt w]
proc note {report text} {
  puts $text
  puts $report $text
  flush $report
}

proc microns {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc is_output {iterm} {
  return [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
}

# Global route of the start database, so that the incremental route below has a state to
# start from. In a fresh session an incremental route alone gave new nets no guides.
global_route -congestion_iterations 30 -verbose
global_route -start_incremental

source $::env(ECO_DIFF)
set removed {}
set added {}
set chain_added [dict create]
set touched_nets {}
set new_flops {}

# Gates whose inputs are interchangeable
proc symmetric {master} {
  return [regexp {^(NAND|NOR|AND|OR|XOR|XNOR)\d} $master]
}

proc same_cell {old new} {
  lassign $old old_master old_name old_pins
  lassign $new new_master new_name new_pins
  if {$old_master ne $new_master || $old_name ne $new_name} {
    return 0
  }
  if {![symmetric $new_master]} {
    return [expr {[lsort -stride 2 $old_pins] eq [lsort -stride 2 $new_pins]}]
  }
  set old_inputs {}
  set new_inputs {}
  dict for {pin net} $old_pins {
    if {$pin ne "Y"} {
      lappend old_inputs $net
    }
  }
  dict for {pin net} $new_pins {
    if {$pin ne "Y"} {
      lappend new_inputs $net
    }
  }
  return [expr {[lsort $old_inputs] eq [lsort $new_inputs] && [dict get $old_pins Y] eq [dict get $new_pins Y]}]
}

# Signal wires near a point, on the layers that the kit's cells draw on, as boxes per layer.
# The nets whose wires the ECO destroys (touched) are left out. A new cell goes where none of
# these boxes comes within the layer's spacing of its own shapes, since the ECO's route keeps
# every other net's wire as it is.
set cell_layers {M1 V1 M2}
proc wire_boxes_near {block x y window skip_nets} {
  set tech [[$block getDataBase] getTech]
  set boxes [dict create]
  foreach name $::cell_layers {
    dict set boxes $name {}
  }
  set x0 [expr {$x - $window}]
  set x1 [expr {$x + $window}]
  set y0 [expr {$y - $window}]
  set y1 [expr {$y + $window}]
  set dec [odb::new_dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getName] in $skip_nets} {
      continue
    }
    $dec begin $wire
    set open 0
    set layer ""
    while {1} {
      set op $::eco_wire_op([$dec next])
      if {$op eq "end"} {
        break
      }
      set found {}
      switch $op {
        path {
          set layer [[$dec getLayer] getName]
          set open 0
        }
        point - point_ext {
          set point [$dec getPoint]
          if {$open && $layer in $::cell_layers} {
            set b [[$wire getShape [$dec getJunctionId]] getBox]
            lappend found [list $layer [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
          }
          set open 1
        }
        tech_via - via {
          lassign [[$wire getShape [$dec getJunctionId]] getViaXY] vx vy
          set via [expr {$op eq "via" ? [$dec getVia] : [$dec getTechVia]}]
          foreach b [$via getBoxes] {
            set name [[$b getTechLayer] getName]
            if {$name in $::cell_layers} {
              lappend found [list $name [expr {$vx + [$b xMin]}] [expr {$vy + [$b yMin]}] \
                [expr {$vx + [$b xMax]}] [expr {$vy + [$b yMax]}]]
            }
          }
          set layer ""
        }
        rect {
          if {$layer in $::cell_layers} {
            set j [$dec getJunctionId]
            lassign $point px py
            lappend found [list $layer [expr {$px + [$wire getData $j]}] \
              [expr {$py + [$wire getData [expr {$j + 1}]]}] [expr {$px + [$wire getData [expr {$j + 2}]]}] \
              [expr {$py + [$wire getData [expr {$j + 3}]]}]]
          }
        }
      }
      foreach box $found {
        lassign $box name bx0 by0 bx1 by1
        if {$bx1 >= $x0 && $bx0 <= $x1 && $by1 >= $y0 && $by0 <= $y1} {
          dict lappend boxes $name [lrange $box 1 end]
        }
      }
    }
  }
  return $boxes
}

# A master's signal pin and obstruction shapes on the cells' layers, placed at x y in a row of
# orientation R0 or MX
proc cell_boxes {master x y orient} {
  set height [$master getHeight]
  set shapes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach b [$mpin getGeometry] {
        lappend shapes $b
      }
    }
  }
  foreach b [$master getObstructions] {
    lappend shapes $b
  }
  set boxes {}
  foreach b $shapes {
    set layer [$b getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $::cell_layers} {
      continue
    }
    if {$orient eq "R0"} {
      lappend boxes [list [$layer getName] [expr {$x + [$b xMin]}] [expr {$y + [$b yMin]}] \
        [expr {$x + [$b xMax]}] [expr {$y + [$b yMax]}] [$layer getSpacing]]
    } elseif {$orient eq "MX"} {
      lappend boxes [list [$layer getName] [expr {$x + [$b xMin]}] [expr {$y + $height - [$b yMax]}] \
        [expr {$x + [$b xMax]}] [expr {$y + $height - [$b yMin]}] [$layer getSpacing]]
    } else {
      utl::error FLW 944 "row orientation $orient is not handled"
    }
  }
  return $boxes
}

# Whether a wire box comes within the layer's spacing of one of the cell's boxes
proc wires_clear {cell_boxes wire_boxes} {
  foreach box $cell_boxes {
    lassign $box layer x0 y0 x1 y1 spacing
    foreach wire [dict get $wire_boxes $layer] {
      lassign $wire wx0 wy0 wx1 wy1
      if {$wx0 < $x1 + $spacing && $wx1 > $x0 - $spacing && $wy0 < $y1 + $spacing && $wy1 > $y0 - $spacing} {
        return 0
      }
    }
  }
  return 1
}

# Nearest room in the rows for a cell, next to a point
# Only fill cells may lie in the room, and no kept wire may come near the cell's shapes
# (wires_clear). Returns the lower left corner and the row's orientation.
proc find_room {block master x y} {
  set width [$master getWidth]
  set window 20000
  set wires [wire_boxes_near $block $x $y [expr {$window + 2000}] $::touched_nets]
  set blocked {}
  foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < $x - $window || [$box xMin] > $x + $window || [$box yMax] < $y - $window || [$box yMin] > $y + $window} {
      continue
    }
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # every site position in every gap of the rows near the point, nearest first
  set candidates {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $y) > $window} {
      continue
    }
    set site [$row getSpacing]
    set intervals {}
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$y0 < [$row_box yMax] && $y1 > $row_y} {
        lappend intervals [list $x0 $x1]
      }
    }
    lappend intervals [list [expr {[$row_box xMax]}] [expr {[$row_box xMax] + 1}]]
    set left [$row_box xMin]
    foreach interval [lsort -integer -index 0 $intervals] {
      lassign $interval x0 x1
      set first [expr {[$row_box xMin] + int(ceil(double($left - [$row_box xMin]) / $site)) * $site}]
      for {set cx $first} {$cx + $width <= $x0} {incr cx $site} {
        if {abs($cx + $width / 2 - $x) <= $window} {
          lappend candidates [list [expr {abs($cx + $width / 2 - $x) + abs($row_y - $y)}] $cx $row_y [$row getOrient]]
        }
      }
      set left [expr {max($left, $x1)}]
    }
  }
  set tried 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost cx cy orient
    incr tried
    if {[wires_clear [cell_boxes $master $cx $cy $orient] $wires]} {
      puts "room for [$master getName]: [llength $candidates] free positions, the nearest clear of kept wires is number $tried"
      return [list $cx $cy $orient]
    }
  }
  utl::error FLW 935 "no room clear of kept wires for [$master getName] near ([microns $x], [microns $y]) among [llength $candidates] free positions"
}

proc is_fill {inst} {
  set master [[$inst getMaster] getName]
  foreach pattern $::env(FILL_CELLS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc place_new {block report inst x y} {
  lassign [find_room $block [$inst getMaster] $x $y] room_x room_y orient
  $inst setOrient $orient
  $inst setLocation $room_x $room_y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {$other eq $inst || ![is_fill $other]} {
      continue
    }
    set fill [$other getBBox]
    if {[$fill xMin] < [$box xMax] && [$fill xMax] > [$box xMin] && [$fill yMin] < [$box yMax] && [$fill yMax] > [$box yMin]} {
      note $report "removed fill [$other getName] under [$inst getName]"
      lappend ::fill_removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
  note $report "placed [$inst getName] [[$inst getMaster] getName] at ([microns $room_x], [microns $room_y]) $orient"
}
set fill_removed {}

# The database net of a module net, read at the first pin of the old netlist that still exists
proc anchor_net {block path local} {
  if {![info exists ::eco_anchors($path,$local)]} {
    return ""
  }
  foreach anchor $::eco_anchors($path,$local) {
    lassign $anchor cell pin
    set inst [$block findInst $cell]
    if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      return [list [[$inst findITerm $pin] getNet] $inst]
    }
  }
  return ""
}

# The scan chain of a flop, by its scan input traced back to a scan_in port
proc chain_of {flop} {
  set iterm [$flop findITerm SI]
  for {set step 0} {$step < 10000} {incr step} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
        return $chain
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 936 "scan path of [$flop getName] has no driver at [$net getName]"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      set iterm [$driver findITerm SI]
    } elseif {[regexp {^(INV|BUF|HB)} $master]} {
      set iterm [$driver findITerm A]
    } else {
      utl::error FLW 937 "scan path of [$flop getName] passes $master [$driver getName]"
    }
  }
  utl::error FLW 938 "scan path of [$flop getName] does not end"
}

foreach path $eco_modules {
  # Unchanged gates stay as they are
  set kept {}
  set old_cells {}
  foreach cell $eco_old($path) {
    set same 0
    foreach new $eco_new($path) {
      if {[same_cell $cell $new]} {
        set same 1
      }
    }
    if {$same} {
      lappend kept [lindex $cell 1]
    } else {
      lappend old_cells $cell
    }
  }
  set new_cells {}
  foreach cell $eco_new($path) {
    if {[lindex $cell 1] ni $kept} {
      lappend new_cells $cell
    }
  }
  note $report "$path: [llength $kept] gates kept ([join $kept { }]), [llength $old_cells] removed, [llength $new_cells] added"

  # Module nets in the database, read before the old gates go
  set net_of [dict create]
  set reference [dict create]
  foreach cell $new_cells {
    foreach {pin local} [lindex $cell 2] {
      if {[dict exists $net_of $local]} {
        continue
      }
      set found [anchor_net $block $path $local]
      if {$found ne ""} {
        lassign $found net inst
        dict set net_of $local [$net getName]
        dict lappend reference $local $inst
      }
    }
  }
  set places [dict create]
  foreach cell $old_cells {
    set inst [$block findInst "$path/[lindex $cell 1]"]
    if {$inst eq "NULL"} {
      utl::error FLW 930 "$path/[lindex $cell 1] of the released synthesis is not in the database"
    }
    dict set places [lindex $cell 1] [$inst getLocation]
  }

  # Old gates out
  foreach cell $old_cells {
    set inst [$block findInst "$path/[lindex $cell 1]"]
    foreach iterm [signal_pins $inst] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
    set box [$inst getBBox]
    note $report "removed [$inst getName] [[$inst getMaster] getName] at ([microns [$box xMin]], [microns [$box yMin]])"
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }

  # New cells in
  # A flop becomes the scan flop of its drive and threshold, as in the flow's scan swap, and
  # keeps its register name. It takes the clock net, scan enable and scan position of the flop
  # that shares its clock pin in the old netlist, and joins the chain just ahead of that flop.
  foreach cell $new_cells {
    lassign $cell master_name name pins
    set flop [regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]
    if {$flop} {
      set master_name SDFH${drive}_ASAP7_75t_$vt
      set inst_name "$path/$name"
    } else {
      set inst_name "$path/eco_$name"
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 932 "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    foreach {pin local} $pins {
      if {![dict exists $net_of $local]} {
        if {[[$master findMTerm $pin] getIoType] ne "OUTPUT"} {
          set driven 0
          foreach other $new_cells {
            dict for {other_pin other_local} [lindex $other 2] {
              if {$other_local eq $local && [regexp {^(Y|QN|Q)$} $other_pin]} {
                set driven 1
              }
            }
          }
          if {!$driven} {
            utl::error FLW 933 "$path: the input $local of $name has no net in the database"
          }
        }
        set net [odb::dbNet_create $block "$path/eco_$local"]
        dict set net_of $local [$net getName]
      }
      set net [$block findNet [dict get $net_of $local]]
      [$inst findITerm $pin] connect $net
      lappend touched_nets [$net getName]
    }
    lappend added $inst_name

    if {$flop} {
      set clock_local [dict get $pins CLK]
      set neighbour ""
      foreach candidate [dict get $reference $clock_local] {
        if {[string match SDFH* [[$candidate getMaster] getName]]} {
          set neighbour $candidate
        }
      }
      if {$neighbour eq ""} {
        utl::error FLW 939 "$inst_name: no scan flop shares its clock"
      }
      set chain [chain_of $neighbour]
      set scan_enable [[$neighbour findITerm SE] getNet]
      [$inst findITerm SE] connect $scan_enable
      set before [[$neighbour findITerm SI] getNet]
      [$neighbour findITerm SI] disconnect
      [$inst findITerm SI] connect $before
      [$neighbour findITerm SI] connect [[$inst findITerm QN] getNet]
      lappend touched_nets [$before getName] [$scan_enable getName]
      dict incr ::chain_added $chain
      note $report "scan chain $chain: $inst_name ahead of [$neighbour getName]"
      lassign [$neighbour getLocation] x y
      lappend new_flops $inst_name
    } elseif {[dict exists $places $name]} {
      lassign [dict get $places $name] x y
    } else {
      lassign [lindex [dict values $places] 0] x y
    }
    place_new $block $report $inst $x $y
  }
}

# Chain lengths, in the form of the flow's stitcher, for the scan trace of the netlist checks
set stitch [open $::env(ECO_STITCH_LOG)]
set stitch_lines [split [read $stitch] "\n"]
close $stitch
set chain_lines 0
foreach line $stitch_lines {
  if {[regexp {^Scan chain (\d+): (\d+) flops} $line -> chain length]} {
    if {[dict exists $::chain_added $chain]} {
      incr length [dict get $::chain_added $chain]
    }
    note $report "Scan chain $chain: $length flops"
    incr chain_lines
  }
}
if {$chain_lines == 0} {
  utl::error FLW 941 "no chain lengths in $::env(ECO_STITCH_LOG)"
}

# Dead gates
# A gate whose outputs drive nothing now is removed, and its input nets are looked at again.
set queue [lsort -unique $touched_nets]
while {[llength $queue]} {
  set next {}
  foreach name $queue {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[is_output $iterm]} {
        lappend drivers $iterm
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]]} {
      continue
    }
    foreach iterm $drivers {
      set inst [$iterm getInst]
      set used 0
      foreach pin [signal_pins $inst] {
        if {[is_output $pin] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
          set used 1
        }
      }
      if {$used || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
        continue
      }
      foreach pin [signal_pins $inst] {
        if {[$pin getNet] ne "NULL" && ![is_output $pin]} {
          lappend next [[$pin getNet] getName]
        }
      }
      note $report "removed dead [$inst getName] [[$inst getMaster] getName]"
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set queue [lsort -unique $next]
}
global_connect

# Placement check
# Every other cell is locked, and the new cells, already in their rooms, are legalized.
note $report "fill cells removed under new cells: [llength $fill_removed]"
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $added {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  note $report "placed $name at ([microns [$box xMin]], [microns [$box yMin]])"
}
check_placement -verbose

# Wires of the nets whose pins changed go, and the incremental global route gives them guides
set rerouted {}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_1_congestion.rpt
foreach name $rerouted {
  set net [$block findNet $name]
  note $report "net to route: $name, [llength [$net getITerms]] pins, [llength [$net getGuides]] guides"
  if {[llength [$net getGuides]] == 0} {
    utl::error FLW 934 "$name has no guides after the incremental global route"
  }
}
note $report "cells removed: [llength $removed]; cells added: [llength $added]; nets to route: [llength $rerouted]"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_eco_1_edit.odb
