# Functional ECO, the route check: the detailed router's own rule check on the regions of the
# changed nets, before the ECO and after it
#
# The router holds most rules against the special wiring of the scratch session, but not all:
# the first trial of the held route left two corner-spacing markers on M3 between a new wire and
# a held one, which the router's check finds once every net is an ordinary net again. This script
# runs drt::check_drc in each changed net's region (5_eco_2_check_boxes.txt, from
# eco_route_prep.tcl) on ECO_CHECK_ODB and writes the markers. With ECO_CHECK_BEFORE set to the
# markers of the start database in the same regions, it writes the markers that are new
# (5_eco_2_new_markers.txt) and, for each, a routing blockage for the next scratch route
# (5_eco_2_blockages.txt): the marker's box with ECO_BLOCKAGE_MARGIN (72 nm, two M3 pitches)
# around it, on the marker's layer. Markers that the start database has too are the 1.0
# layout's (its router check finds them on the released layout as well) and are not the ECO's.

set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set f [open $::env(RESULTS_DIR)/5_eco_2_check_boxes.txt]
set boxes [split [string trim [read $f]] \n]
close $f

set markers {}
set k 0
foreach line $boxes {
  lassign $line name x0 y0 x1 y1
  set rpt $::env(REPORTS_DIR)/5_eco_2_check_[incr k].rpt
  drt::check_drc -box [list $x0 $y0 $x1 $y1] -output_file $rpt
  set f [open $rpt]
  set text [read $f]
  close $f
  foreach entry [lrange [split [string map {"violation type:" \x01} $text] \x01] 1 end] {
    set type [string trim [lindex [split $entry \n] 0]]
    if {![regexp {srcs:\s*([^\n]*)} $entry -> srcs] || \
        ![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry -> bx0 by0 bx1 by1 layer]} {
      utl::error FLW 970 "marker not read in $rpt: [string range $entry 0 200]"
    }
    lappend markers [list $type [string trim $srcs] $bx0 $by0 $bx1 $by1 $layer]
  }
}
set markers [lsort -unique $markers]
set f [open $::env(ECO_CHECK_OUT) w]
foreach marker $markers {
  puts $f $marker
}
close $f
puts "router check: [llength $markers] markers in [llength $boxes] regions"

if {[info exists ::env(ECO_CHECK_BEFORE)]} {
  set f [open $::env(ECO_CHECK_BEFORE)]
  set before [split [string trim [read $f]] \n]
  close $f
  set margin 72
  if {[info exists ::env(ECO_BLOCKAGE_MARGIN)]} {
    set margin $::env(ECO_BLOCKAGE_MARGIN)
  }
  set new {}
  foreach marker $markers {
    if {$marker ni $before} {
      lappend new $marker
    }
  }
  set out [open $::env(RESULTS_DIR)/5_eco_2_new_markers.txt w]
  set blockages [open $::env(RESULTS_DIR)/5_eco_2_blockages.txt a]
  foreach marker $new {
    puts "new marker: $marker"
    puts $out $marker
    lassign $marker type srcs bx0 by0 bx1 by1 layer
    puts $blockages [list $layer [expr {round($bx0 * $dbu) - $margin}] [expr {round($by0 * $dbu) - $margin}] \
      [expr {round($bx1 * $dbu) + $margin}] [expr {round($by1 * $dbu) + $margin}]]
  }
  close $out
  close $blockages
  puts "new markers: [llength $new]"
}
