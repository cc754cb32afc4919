# Drop test, not a layout: r68's rail-end clock buffers moved to where a tap fix puts them,
# legalized with every other cell held, and the fill placed again, with no routing.
# Run through the flow's 'run' target with WORK_HOME holding results/.../6_final.odb and
# 6_final.sdc; it writes 6_moved.odb (or MOVE_OUT). The sign-off tool's ir group on that database (with the
# rest of the sign-off configuration's files as they were) shows the drop of the moved buffers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# r69-moved-ir used the places of the first proposal, below. r69-tree-ir used those of r69-tree,
# as MOVE_TARGETS = clkbuf_6_20_0_clk_regs {35.2 71.1} clkbuf_6_42_0_clk_regs {266.5 5.5}
# clkbuf_6_43_0_clk_regs {268.4 12.6}, and wrote 6_moved2.odb.
set targets {clkbuf_6_42_0_clk_regs {264.849 4.455} clkbuf_6_43_0_clk_regs {268.953 15.255}}
if {[info exists ::env(MOVE_TARGETS)]} {
  set targets $::env(MOVE_TARGETS)
}
set move_out 6_moved.odb
if {[info exists ::env(MOVE_OUT)]} {
  set move_out $::env(MOVE_OUT)
}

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

# No routing: the moved buffers keep their old wires, so that extraction and power see the same
# net capacitance, and only the place where each buffer draws its current changes
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/$move_out
