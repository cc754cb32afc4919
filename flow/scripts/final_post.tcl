source [file join [file dirname [info script]] stage_summary.tcl]

# Parasitics at each corner
# The stock report reads the SPEF once, which leaves the fast corner's hold a few ps off.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
stage_summary 6_final
