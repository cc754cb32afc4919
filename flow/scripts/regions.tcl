# Floorplan regions from the placed macros, in um: the weight channels, north and south bands and
# the east macro region

proc floorplan_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set core_left [expr {double([$core xMin]) / $dbu}]
  set core_bottom [expr {double([$core yMin]) / $dbu}]
  set core_right [expr {double([$core xMax]) / $dbu}]
  set core_top [expr {double([$core yMax]) / $dbu}]
  set keepout $::env(FLOORPLAN_KEEPOUT)
  set keepout_left [expr {double([$die xMax]) / $dbu - $keepout}]
  set keepout_bottom [expr {double([$die yMax]) / $dbu - $keepout}]

  set weights {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      set box [$inst getBBox]
      lappend weights [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $dbu}
      }]
    }
  }
  set weights [lsort -real -index 0 $weights]
  set weight_bottom [tcl::mathfunc::min {*}[lmap box $weights {lindex $box 1}]]
  set weight_top [tcl::mathfunc::max {*}[lmap box $weights {lindex $box 3}]]
  set lanes_right [lindex $weights end 2]

  set regions [dict create]
  set channel 0
  foreach {west east} $weights {
    dict set regions channel$channel [list [lindex $west 2] $weight_bottom [lindex $east 0] $weight_top]
    incr channel
  }
  dict set regions north [list $core_left $weight_top $keepout_left $core_top]
  dict set regions south [list $core_left $core_bottom $lanes_right $weight_bottom]
  dict set regions east [list $lanes_right $core_bottom $core_right $keepout_bottom]
  return $regions
}

# Cell area, free row area and density of a region
proc region_density {box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1

  set row_area 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set width [expr {min($x1, [$rbox xMax]) - max($x0, [$rbox xMin])}]
    set height [expr {min($y1, [$rbox yMax]) - max($y0, [$rbox yMin])}]
    if {$width <= 0 || $height <= 0} {
      continue
    }
    set row_area [expr {$row_area + double($width) * $height}]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} {
        continue
      }
      set bbox [$blockage getBBox]
      set width [expr {min($x1, [$rbox xMax], [$bbox xMax]) - max($x0, [$rbox xMin], [$bbox xMin])}]
      set height [expr {min($y1, [$rbox yMax], [$bbox yMax]) - max($y0, [$rbox yMin], [$bbox yMin])}]
      if {$width > 0 && $height > 0} {
        set row_area [expr {$row_area - double($width) * $height}]
      }
    }
  }

  set cell_area 0.0
  foreach inst [$block getInsts] {
    # fill and decap cells, which the final database has, are free rows, not cells
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]
        || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      continue
    }
    set ibox [$inst getBBox]
    set width [expr {min($x1, [$ibox xMax]) - max($x0, [$ibox xMin])}]
    set height [expr {min($y1, [$ibox yMax]) - max($y0, [$ibox yMin])}]
    if {$width > 0 && $height > 0} {
      set cell_area [expr {$cell_area + double($width) * $height}]
    }
  }

  set scale [expr {double($dbu) * $dbu}]
  set density [expr {$row_area > 0 ? $cell_area / $row_area : 0.0}]
  return [list [expr {$cell_area / $scale}] [expr {$row_area / $scale}] $density]
}
