# Functional ECO, route step 3 of 3: the changed nets' wires copied in, then fill
#
# The scratch session (eco_route_scratch.tcl) routed the changed nets with every other net held.
# Their wires are written here into the edited database step by step, read back and compared
# with the scratch route's, so that a wire that did not copy stops the run. No other net's wire
# is touched. The route check that follows (eco_route_check.tcl) reads this database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_1_edit.odb 5_eco_0_start.sdc
source $::env(ECO_WIRES)
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco_2_route.txt w]
proc note {report text} {
  puts $text
  puts $report $text
  flush $report
}

set f [open $::env(RESULTS_DIR)/5_eco_2_nets.txt]
set to_route [split [string trim [read $f]] \n]
close $f
source $::env(RESULTS_DIR)/5_eco_2_wires.tcl

foreach name $to_route {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 967 "net to route $name is not in the database"
  }
  if {![info exists ::eco_wires($name)]} {
    utl::error FLW 968 "the scratch route gave no wire for $name"
  }
  set wire [eco_wire_encode $net $::eco_wires($name)]
  set copied [eco_wire_steps $wire]
  if {$copied ne $::eco_wires($name)} {
    utl::error FLW 969 "$name: the copied wire differs from the scratch route's"
  }
  note $report "$name: wire copied, [llength $copied] steps, equal to the scratch route's"
}

set left {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL" \
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend left [$net getName]
  }
}
note $report "nets without wires after the copy: [llength $left] ([join [lrange $left 0 9] { }])"
if {[llength $left]} {
  utl::error FLW 940 "[llength $left] nets are not routed"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_2_antennas.log

# Fill the gaps that the edit left, as the flow's fill step
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report
orfs_write_db $::env(RESULTS_DIR)/5_eco_2_route.odb
