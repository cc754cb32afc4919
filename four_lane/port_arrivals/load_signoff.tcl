# Sign-off's view of the final layout at one corner, as its timing session reads it
#
# Environment: SKEW_SWAPS (optional), SKEW_CORNER (SS, TT or FF), SKEW_MODE (func, mbist, shift, capture),
# SKEW_ODB (the flattened layout), SKEW_SPEF, SKEW_LIBS (a file of Liberty paths, one a line)
# and SKEW_SDC. A later read_spef is needed once the SDC has asked for a mean arrival.

set corner $::env(SKEW_CORNER)
set mode $::env(SKEW_MODE)
set spef $::env(SKEW_SPEF)

suppress_message STA 1212
set libs [open $::env(SKEW_LIBS)]
foreach lib [split [string trim [read $libs]] "\n"] {
  read_liberty $lib
}
close $libs
read_db $::env(SKEW_ODB)

# Threshold swaps under trial, one "instance master" a line, made before any timing is read
if {[info exists ::env(SKEW_SWAPS)] && $::env(SKEW_SWAPS) ne ""} {
  set swaps [open $::env(SKEW_SWAPS)]
  foreach line [split [string trim [read $swaps]] "\n"] {
    lassign $line name master
    replace_cell [get_cells $name] [get_lib_cells */$master]
    puts "swap $name to $master"
  }
  close $swaps
}

# Parasitics as sign-off reads them: with the SPEF's divider set first, the flattened names that
# hold a slash (clknet_4_3__leaf_u_llr_gen/capture_clock) are found
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $spef

# Constraints
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source $::env(SKEW_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# The SDC's mean arrival leaves each net's reduced model behind, so the parasitics are read again
read_parasitics $spef
