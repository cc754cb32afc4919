# Macro placement, keep-out and blockages

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set halo $::env(FLOORPLAN_HALO)
# channel widths by position from the west, or one width for all
set channels $::env(FLOORPLAN_LANE_CHANNEL)
if {[llength $channels] == 1} {
  set channels [lrepeat 4 $channels]
}
set min_row $::env(FLOORPLAN_MIN_ROW_WIDTH)

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Macro pins are on M4, so the bottom edges go on the M4 track pitch to put them on tracks
proc track_above {y} {
  set pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {ceil($y / $pitch - 1e-6) * $pitch}]
}

proc track_below {y} {
  set pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  return [expr {floor($y / $pitch + 1e-6) * $pitch}]
}

# Gap between stacked macros
# The macros' signal pins are M4 stubs on one side edge, and each LEF obstructs M4 over its whole
# outline. An obstruction that wide takes the wide-metal spacing of M4's spacing table (0.072 um
# in the technology LEF), while the lowest pin of every macro here (rd_out[0], rdata_out[0])
# starts 0.048 um above the bottom edge: abutted, the upper macro's pin and any wire or via on it
# stand 0.048 um from the lower macro's obstruction (r24-route, marker at the LLR FIFO pair). The
# gap between two stacked macros is the wide spacing less the pin's distance from the shared
# edge (the upper macro's lowest pin or the lower macro's highest pin, whichever is nearer),
# rounded up to whole M4 tracks, so that the upper macro stays on the track grid.
proc m4_wide_spacing {} {
  # The largest spacing in M4's SPACINGTABLE of the technology LEF
  set file [open $::env(TECH_LEF)]
  set text [read $file]
  close $file
  if {![regexp {LAYER M4\s.*?SPACINGTABLE(.*?);} $text -> table]} {
    utl::error FLW 903 "No M4 spacing table in $::env(TECH_LEF)"
  }
  set spacing 0.0
  foreach {- width value} [regexp -all -inline {WIDTH\s+([0-9.]+)\s+([0-9.]+)} $table] {
    set spacing [expr {max($spacing, $value)}]
  }
  return $spacing
}

# Distance (um) of a master's signal pins from its bottom and its top edge
proc pin_edge_distances {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [$master getHeight]
  set bottom inf
  set top inf
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set bottom [expr {min($bottom, [$box yMin])}]
        set top [expr {min($top, $height - [$box yMax])}]
      }
    }
  }
  return [list [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}

proc stack_gap {lower_master upper_master} {
  set pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set spacing [m4_wide_spacing]
  set nearest [expr {min([lindex [pin_edge_distances $upper_master] 0], [lindex [pin_edge_distances $lower_master] 1])}]
  set tracks [expr {max(0, int(ceil(($spacing - $nearest) / $pitch - 1e-6)))}]
  set gap [expr {$tracks * $pitch}]
  utl::report [format "Stack gap %s under %s: M4 wide spacing %.3f um, nearest pin %.3f um from the shared edge, %d M4 tracks (%.3f um)" \
    $lower_master $upper_master $spacing $nearest $tracks $gap]
  return $gap
}

proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  utl::report [format "Macro %-40s %-3s at %8.3f %8.3f" $name $orientation $x $y]
}

# A hard placement blockage, with the rows under it removed so that no tap or rail lands there
proc blockage {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set west_sites [expr {($x0 - $row_x) / $site_width}]
    set east_x [expr {$row_x + int(ceil(double($x1 - $row_x) / $site_width)) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $site_width
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $site_width
    }
  }
}

# Keep-out
# The northeast corner belongs to the chip's monitor and its analog routes: no cells, and no
# wires from M1 to M7. M8 and M9 cross it.
set keepout $::env(FLOORPLAN_KEEPOUT)
set keepout_left [expr {$die_right - $keepout}]
set keepout_bottom [expr {$die_top - $keepout}]
blockage $keepout_left $keepout_bottom $die_right $die_top
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [expr {round($keepout_left * $dbu)}] [expr {round($keepout_bottom * $dbu)}] \
    [expr {round($die_right * $dbu)}] [expr {round($die_top * $dbu)}]
}

# Weight macros
# Each layer's slot 0 macro (west, mirrored so that its pins face east) and slot 1 macro (east)
# face each other across a channel that holds the layer's read path and lane logic. The layer
# pairs abut back to back from the west core edge. Sorted by name, the macros are layer-major.
lassign [master_size fakeram_256x128] weight_width weight_height
set weights [macros_of fakeram_256x128]
set weight_bottom [track_below [expr {$core_top - $::env(FLOORPLAN_NORTH_BAND) - $halo - $weight_height}]]
set x $core_left
set channel_centres {}
foreach layer $::env(FLOORPLAN_LAYER_ORDER) channel $channels {
  place_sram [lindex $weights [expr {2 * $layer}]] $x $weight_bottom MY
  place_sram [lindex $weights [expr {2 * $layer + 1}]] [expr {$x + $weight_width + $channel}] $weight_bottom R0
  lappend channel_centres [expr {$x + $weight_width + $channel / 2.0}]
  set x [expr {$x + 2 * $weight_width + $channel}]
}
set lanes_right $x
set weight_top [expr {$weight_bottom + $weight_height}]

# Soft blockages down the channels' middles, the macros' height: global placement keeps logic
# out, and the tree's and repair's buffers may still stand there
foreach centre $channel_centres strip $::env(FLOORPLAN_CHANNEL_STRIP) {
  if {$strip > 0} {
    set soft [odb::dbBlockage_create $block [expr {round(($centre - $strip / 2.0) * $dbu)}] \
      [expr {round($weight_bottom * $dbu)}] [expr {round(($centre + $strip / 2.0) * $dbu)}] \
      [expr {round($weight_top * $dbu)}]]
    $soft setSoft
  }
}

# LLR FIFO
# Both halves stand back to back with lane 3, pins east, the upper one under the keep-out. Its
# halo ends below the lowest row that the keep-out cuts, so that no short rows remain between.
lassign [master_size fakeram_256x64] fifo_width fifo_height
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set keepout_row [expr {$core_bottom + floor(($keepout_bottom - $core_bottom) / $row_height + 1e-6) * $row_height}]
set fifo_top [expr {[track_below [expr {$keepout_row - $halo - $fifo_height}]] + $fifo_height}]
set fifo_gap [stack_gap fakeram_256x64 fakeram_256x64]
foreach name [macros_of fakeram_256x64] index {1 2} {
  place_sram $name $lanes_right [expr {$fifo_top - $index * $fifo_height - ($index - 1) * $fifo_gap}] MY
}
set fifo_right [expr {$lanes_right + $fifo_width}]

# SINR tables
# Stacked on the south core edge, pins west toward the LLR generator, with the narrowest rows
# allowed (plus half a micron for the site grid) between them and the LLR FIFO. Each table draws
# about 9 mW in 280 um2 at sign-off (its view's power plus the 3 mW estimate); in the southeast
# corner they stood 31 um east of the last bump column and set the drop (r19-signoff: VSS 3.33%
# against 2.4%). Here they stand 7 to 15 um east of that column, where the drop analysis of the
# r18-final layout with the tables moved gave VSS 2.58%. The llr_ pins use the east edge above them.
lassign [master_size fakeregfile_128x64] table_width table_height
set table_left [expr {round(($fifo_right + 2 * $halo + $min_row + 0.5) * $dbu) / double($dbu)}]
set table_gap [stack_gap fakeregfile_128x64 fakeregfile_128x64]
foreach name [macros_of fakeregfile_128x64] index {0 1} {
  place_sram $name $table_left [expr {[track_above $core_bottom] + $index * ($table_height + $table_gap)}] R0
}
set east_rows [expr {$core_right - $table_left - $table_width - $halo}]
if {$east_rows < $min_row} {
  utl::warn FLW 902 [format "Rows between the SINR tables and the east core edge are %.2f um wide" $east_rows]
}

# Notch beside lane 3
# Rows between lane 3 and the keep-out, above the FIFO, would be too short for taps and
# useful logic, so they are blocked.
set notch [expr {$keepout_left - $lanes_right - $halo}]
if {$notch > 0 && $notch < $min_row} {
  blockage $lanes_right $fifo_top $keepout_left [expr {$weight_top + $halo}]
}
