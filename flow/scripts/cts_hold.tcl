# Hold repair of the ctl_clk checks, one corner a session
# With both corners loaded, ctl_clk's latency mixes them, so the tree step repairs hold without
# its checks. Here they are repaired at one corner, with the same margin.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clock_rc.tcl]
clock_wire_rc
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

repair_timing_helper -hold
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_cts.odb
