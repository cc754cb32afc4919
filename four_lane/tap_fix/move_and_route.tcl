# Routing ECO test on r68's final database: the two rail-end clock buffers moved where the
# proposed tap fix puts them, their three nets' wires destroyed and routed again in place. Run
# through the flow's 'run' target with WORK_HOME holding results/.../6_final.odb and 6_final.sdc.
# In r69-reroute the router left 224 and 204 markers after its first two passes (about 14 min
# each) and was stopped.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set targets {clkbuf_6_42_0_clk_regs {264.849 4.455} clkbuf_6_43_0_clk_regs {268.953 15.255}}

remove_fillers
# Hold every other cell
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $targets [$inst getName]]} continue
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set nets {}
dict for {name xy} $targets {
  set inst [$block findInst $name]
  lassign $xy x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
dict for {name xy} $targets {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts [format "MOVED %s to (%.3f, %.3f)" $name [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
check_placement -verbose

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
foreach net [lsort -unique $nets] {
  puts "REROUTE [$net getName]"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/move_drc.rpt -verbose 1 -droute_end_iter 64
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/6_moved.odb
