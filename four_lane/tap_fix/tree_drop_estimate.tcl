# The place stage's drop estimate (ir_estimate.tcl) on a tree stage's database, for comparing two
# trees. Run through the flow's 'run' target at CORNERS=slow with PROBE_ODB (4_cts.odb),
# PROBE_SDC (4_cts.sdc) and PROBE_SOURCE (the derivative's copy); it writes 3_place_ir.txt in
# the run's reports folder. The estimate spreads one activity over all logic, so it does not
# see a single clock buffer's current.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
proc line {channel text} {
  puts $text
  puts $channel $text
}
source $::env(PROBE_SOURCE)/flow/scripts/ir_estimate.tcl
