# Functional ECO, the fallback route (make ECO_ROUTE=all): every signal net routed again from its
# guides, then fill. The release uses eco_route_prep.tcl, eco_route_scratch.tcl and eco_route.tcl,
# which route only the changed nets; this script is the route of r55.
#
# The router does not converge when it routes the changed nets alone on the routed block. It reads
# the 1.0 routes back with about 980 markers of its own check at the boundaries of its GCell
# regions, which its last pass on the 1.0 layout did not have, and mends them together with the
# changed nets: 208 violations after the first pass, 180 in the third, and then it stopped with
# DRT-1231 on a pin of an untouched net. So every signal net's wires go, the nets keep their
# guides (the 1.0 global route's, and the incremental route's for the changed nets), and the
# router routes the block again as the route stage did, before fill.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_1_edit.odb 5_eco_0_start.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco_2_route.txt w]
proc note {report text} {
  puts $text
  puts $report $text
  flush $report
}

proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# Wires out, guides kept
remove_fillers
set cleared 0
set without_guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend without_guides [$net getName]
  }
}
note $report "signal nets cleared: $cleared; nets without guides: [llength $without_guides] ([join [lrange $without_guides 0 9] { }])"
if {[llength $without_guides]} {
  utl::error FLW 942 "[llength $without_guides] nets have no guides"
}

# The route stage's options
set_propagated_clock [all_clocks]
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_eco_2_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_eco_2_maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

set left [unrouted_nets $block]
note $report "nets without wires after the route: [llength $left] ([join [lrange $left 0 9] { }])"
if {[llength $left]} {
  utl::error FLW 940 "[llength $left] nets are not routed"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_2_antennas.log

# Fill, as the flow's fill step
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report
orfs_write_db $::env(RESULTS_DIR)/5_eco_2_route.odb
