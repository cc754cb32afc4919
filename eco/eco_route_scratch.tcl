# Functional ECO, route step 2 of 3: the changed nets routed in a scratch session
#
# The detailed router, given the routed block, rips up and mends wires of nets that the ECO did
# not touch (an incremental route on the 1.0 layout did not converge). Here it sees only the
# changed nets: the block is read from DEF, and every other net's wire becomes special wiring,
# which the router keeps and routes around. The changed nets' new wires are written out as steps
# (eco_wires.tcl), for eco_route.tcl to copy into the ECO database; nothing else of this session
# is kept.

source $::env(ECO_WIRES)
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(RESULTS_DIR)/5_eco_2_prep.def
set block [ord::get_db_block]

set f [open $::env(RESULTS_DIR)/5_eco_2_nets.txt]
set to_route [split [string trim [read $f]] \n]
close $f

# Every other net held
set held 0
set shapes 0
set unwired 0
foreach net [$block getNets] {
  if {[$net getName] in $to_route} {
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 963 "[$net getName], a net to route, has a wire in the DEF"
    }
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr shapes [eco_wire_hold $net]
    incr held
  } else {
    $net setSpecial
    incr unwired
  }
}
puts "nets held as special wiring: $held, with $shapes shapes; nets without wires made special: $unwired"
foreach name $to_route {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    utl::error FLW 964 "net to route $name is missing or special"
  }
}

# The route stage's options. ECO_DROUTE_END_ITER (64 unless set) can stop the router early, to
# see the marker check below fail.
set end_iter 64
if {[info exists ::env(ECO_DROUTE_END_ITER)]} {
  set end_iter $::env(ECO_DROUTE_END_ITER)
}
# Blockages where the route check (eco_route_check.tcl) found a new marker after an earlier
# round, so that the router keeps the changed net away from the held wire there
set blockages $::env(RESULTS_DIR)/5_eco_2_blockages.txt
if {[file exists $blockages]} {
  set tech [ord::get_db_tech]
  set f [open $blockages]
  foreach line [split [string trim [read $f]] \n] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 971 "blockage on unknown layer $layer_name"
    }
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
    puts "routing blockage on $layer_name at $x0 $y0 $x1 $y1"
  }
  close $f
}
read_guides $::env(RESULTS_DIR)/5_eco_2_nets.guide
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_eco_2_scratch_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_eco_2_scratch_maze.log \
  -droute_end_iter $end_iter -verbose 1

# The router's last count, from its report file: any marker left stops the ECO
set f [open $::env(REPORTS_DIR)/5_eco_2_scratch_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $f]]
close $f
puts "router markers left: $markers"
if {$markers > 0} {
  utl::error FLW 965 "the scratch route left $markers markers"
}

set out [open $::env(RESULTS_DIR)/5_eco_2_wires.tcl w]
puts $out "# Wires of the ECO's changed nets from the scratch route (eco_route_scratch.tcl), as steps of eco_wires.tcl"
foreach name $to_route {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 966 "$name has no wire after the scratch route"
  }
  set steps [eco_wire_steps [$net getWire]]
  puts "$name: [llength $steps] steps"
  puts $out [list set ::eco_wires($name) $steps]
}
close $out
