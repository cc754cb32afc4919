# Hold of the sample inputs on a tree stage's database before its hold repair, one corner a
# session: each input's worst hold slack, the gated clocks of the ingress against the port
# delays' reference register, and where repair_timing -hold puts its delay cells.
# Inputs: PROBE_ODB (4_1_cts.odb), PROBE_SDC (4_cts.sdc), PROBE_SOURCE (the derivative's copy),
# PROBE_OUT (report). Run through the flow's 'run' target, which reads the corner's Liberty.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_ODB)
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROBE_SOURCE)/flow/scripts/clock_rc.tcl
clock_wire_rc
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

set report [open $::env(PROBE_OUT) w]
proc line {text} {
  puts $text
  puts $::report $text
}
line "[file tail $::env(PROBE_ODB)], corner $::env(CORNERS), placement parasitics"

set inputs [get_ports {smp_tdata[*] smp_tuser[*] smp_tvalid smp_tlast}]
if {[llength $inputs] != 70} {
  error "expected 70 sample inputs, found [llength $inputs]"
}
set failing 0
set worst inf
foreach port $inputs {
  set paths [find_timing_paths -from $port -path_delay min]
  if {![llength $paths]} {
    error "no hold path from [get_full_name $port]"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack < 0} {
    incr failing
  }
  if {$slack < $worst} {
    set worst $slack
    # Path objects do not outlive the next search: keep the names
    set worst_from [get_full_name [get_property [lindex $paths 0] startpoint]]
    set worst_to [get_full_name [get_property [lindex $paths 0] endpoint]]
  }
}
line [format "sample inputs failing hold: %d of 70, worst %.1f ps from %s to %s" $failing $worst \
  $worst_from $worst_to]

# The worst hold and setup paths from the sample inputs, with the clock paths: the launch side
# is the port delays' reference register, the capture side the ingress register's gated clock
sta::redirect_string_begin
report_checks -from $inputs -path_delay min -format full_clock_expanded -digits 1
report_checks -from $inputs -path_delay max -format full_clock_expanded -digits 1
line [sta::redirect_string_end]

# Where the tree stage's hold repair at this corner (repair_timing_helper -hold, as in
# cts_hold.tcl, with the stage's HOLD_SLACK_MARGIN) puts its delay cells:
# on a sample input's own port net (ahead of the input buffer, which also drives the write
# decode) or elsewhere
set block [ord::get_db_block]
proc port_net_delay_cells {inputs} {
  set count 0
  foreach port $inputs {
    set net [[ord::get_db_block] findBTerm [get_full_name $port]]
    foreach iterm [[$net getNet] getITerms] {
      if {[string match hold* [[$iterm getInst] getName]]} {
        incr count
      }
    }
  }
  return $count
}
set cells_before [llength [get_cells -quiet hold*]]
set port_before [port_net_delay_cells $inputs]
repair_timing_helper -hold
line [format "hold repair: delay cells %d before, %d added; on sample input port nets %d before, %d after" \
  $cells_before [expr {[llength [get_cells -quiet hold*]] - $cells_before}] $port_before \
  [port_net_delay_cells $inputs]]
line [format "after the repair, worst setup from the sample inputs at this corner: %.1f ps" \
  [get_property [lindex [find_timing_paths -from $inputs -path_delay max] 0] slack]]
close $report
