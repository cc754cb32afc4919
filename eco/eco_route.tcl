# Functional ECO: detailed route of the changed nets on the routed block, then fill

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
set to_route [unrouted_nets $block]
note $report "nets without wires before the route: [llength $to_route] ([join [lrange $to_route 0 9] { }])"

# The route stage's options
# The router reads the block's routes back with about 980 markers of its own check, at the
# boundaries of its GCell regions, which its last pass on the 1.0 layout did not have. It mends
# them with the changed nets, so its passes sweep the whole die.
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

# Fill into the gaps that the removed gate left
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
