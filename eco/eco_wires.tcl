# Procedures that read and write a net's routed wire as a list of steps, and that turn a wire
# into special wiring. Sourced by eco_route_prep.tcl, eco_route_scratch.tcl and eco_route.tcl.
#
# A step is one of
#   {path LAYER TYPE}  {path LAYER TYPE NDR}   a new path (NDR: the non-default rule's name)
#   {point X Y}  {point_ext X Y EXT}           a point of the path
#   {tech_via NAME}  {via NAME}                a via at the last point
#   {rect DX1 DY1 DX2 DY2}                     a patch, relative to the last point
# The router writes only these. Any other opcode (junction, short, virtual wire, terminal)
# stops the run, since it would not be copied.

# Opcodes of dbWireDecoder, as the decoder returns them
array set ::eco_wire_op {
  0 path 1 junction 2 short 3 vwire 4 point 5 point_ext 6 via 7 tech_via 8 rect 9 iterm
  10 bterm 11 rule 12 end
}

proc eco_wire_steps {wire} {
  set dec [odb::new_dbWireDecoder]
  $dec begin $wire
  set steps {}
  while {1} {
    set code [$dec next]
    if {![info exists ::eco_wire_op($code)]} {
      utl::error FLW 950 "[[$wire getNet] getName]: wire opcode $code is not known"
    }
    set op $::eco_wire_op($code)
    switch $op {
      end { break }
      path {
        set step [list path [[$dec getLayer] getName] [$dec getWireType]]
        if {[$dec peek] == 11} {
          $dec next
          set rule [$dec getRule]
          lappend step [[$rule getNonDefaultRule] getName]
        }
        lappend steps $step
      }
      point { lappend steps [list point {*}[$dec getPoint]] }
      point_ext { lappend steps [list point_ext {*}[$dec getPoint_ext]] }
      tech_via { lappend steps [list tech_via [[$dec getTechVia] getName]] }
      via { lappend steps [list via [[$dec getVia] getName]] }
      rect {
        # The decoder's getRect has no Tcl binding: the four deltas are the wire's data at the
        # rectangle's index and the three after it
        set j [$dec getJunctionId]
        lappend steps [list rect [$wire getData $j] [$wire getData [expr {$j + 1}]] \
          [$wire getData [expr {$j + 2}]] [$wire getData [expr {$j + 3}]]]
      }
      default {
        utl::error FLW 951 "[[$wire getNet] getName]: wire step $op is not copied by this script"
      }
    }
  }
  return $steps
}

# A new wire on NET from STEPS
proc eco_wire_encode {net steps} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 952 "[$net getName] has a wire already"
  }
  set wire [odb::dbWire_create $net]
  set enc [odb::new_dbWireEncoder]
  $enc begin $wire
  foreach step $steps {
    set args [lrange $step 1 end]
    switch [lindex $step 0] {
      path {
        lassign $args layer_name type ndr_name
        set layer [$tech findLayer $layer_name]
        if {$ndr_name eq ""} {
          $enc newPath $layer $type
        } else {
          set ndr [$block findNonDefaultRule $ndr_name]
          if {$ndr eq "NULL"} {
            utl::error FLW 953 "[$net getName]: non-default rule $ndr_name not found"
          }
          $enc newPath $layer $type [$ndr getLayerRule $layer]
        }
      }
      point { $enc addPoint {*}$args }
      point_ext { $enc addPoint {*}$args }
      tech_via {
        set via [$tech findVia [lindex $args 0]]
        if {$via eq "NULL"} {
          utl::error FLW 954 "[$net getName]: via [lindex $args 0] not in the technology"
        }
        $enc addTechVia $via
      }
      via {
        set via [$block findVia [lindex $args 0]]
        if {$via eq "NULL"} {
          utl::error FLW 955 "[$net getName]: via [lindex $args 0] not in the block"
        }
        $enc addVia $via
      }
      rect { $enc addRect {*}$args }
    }
  }
  $enc end
  return $wire
}

# The wire's shapes as special wiring of the net, and the wire removed: the router then keeps
# the net as it is and routes around it
proc eco_wire_hold {net} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set dec [odb::new_dbWireDecoder]
  $dec begin $wire
  set shapes 0
  # whether the last step left a point that a next point makes a segment with
  set open 0
  set layer NULL
  while {1} {
    set code [$dec next]
    set op $::eco_wire_op($code)
    switch $op {
      end { break }
      path {
        set layer [$dec getLayer]
        set open 0
      }
      rule { }
      point - point_ext {
        set point [$dec getPoint]
        if {$open} {
          if {$layer eq "NULL"} {
            utl::error FLW 958 "[$net getName]: a segment after a via is not held by this script"
          }
          set box [[$wire getShape [$dec getJunctionId]] getBox]
          if {[$box dx] > 0 && [$box dy] > 0} {
            odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            incr shapes
          }
        }
        set open 1
      }
      tech_via - via {
        set shape [$wire getShape [$dec getJunctionId]]
        lassign [$shape getViaXY] x y
        if {$op eq "tech_via"} {
          odb::dbSBox_create $swire [$dec getTechVia] $x $y NONE
        } else {
          odb::dbSBox_create $swire [$dec getVia] $x $y NONE
        }
        incr shapes
        # the path goes on from the via on its other layer: the router starts a new path instead
        set layer NULL
      }
      rect {
        if {$layer eq "NULL"} {
          utl::error FLW 956 "[$net getName]: a patch after a via is not copied by this script"
        }
        set j [$dec getJunctionId]
        lassign $point x y
        odb::dbSBox_create $swire $layer [expr {$x + [$wire getData $j]}] \
          [expr {$y + [$wire getData [expr {$j + 1}]]}] [expr {$x + [$wire getData [expr {$j + 2}]]}] \
          [expr {$y + [$wire getData [expr {$j + 3}]]}] NONE
        incr shapes
      }
      default {
        utl::error FLW 957 "[$net getName]: wire step $op is not held by this script"
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $shapes
}
