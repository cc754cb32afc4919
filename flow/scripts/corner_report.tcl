# Slack and clock arrival with one corner loaded, as sign-off times them

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CORNER_REPORT_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source [file join [file dirname [info script]] clock_rc.tcl]
  clock_wire_rc
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] stage_summary.tcl]
stage_summary ${stage}_$::env(CORNERS)
