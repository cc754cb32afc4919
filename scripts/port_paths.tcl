# Worst setup and hold slack of each interface's port paths and of the sample broadcast, mode func

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set corner $::env(CORNERS)

# Extracted parasitics and the built tree, or placement parasitics and ideal clocks
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
if {$spef eq ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set report [open $::env(CHECK_REPORT) w]
proc line {channel text} {
  puts $text
  puts $channel $text
}
line $report "[file tail $::env(CHECK_ODB)], corner $corner, [expr {$spef eq {} ? {placement parasitics} : [file tail $spef]}]"

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [format "%.1f" [get_property [lindex $paths 0] slack]]
}

# Port groups
set failed 0
line $report [format "%-12s %-4s %12s %12s  %s" group side "setup (ps)" "hold (ps)" ports]
foreach group {smp wgt llr axil ctl rst_n scan test_mode tms tdi trst_n tdo} {
  foreach side {in out} {
    set ports [expr {$side eq "in" ? [all_inputs] : [all_outputs]}]
    set ports [lmap port $ports {
      if {[string match ${group}* [get_full_name $port]] && [get_full_name $port] ne "clk"} {set port} else continue
    }]
    if {[llength $ports] == 0} {
      continue
    }
    set direction [expr {$side eq "in" ? "-from" : "-to"}]
    set setup [worst $direction $ports -path_delay max]
    set hold [worst $direction $ports -path_delay min]
    if {$setup eq "" && $hold eq ""} {
      line $report [format "%-12s %-4s %12s %12s  %d (no timed path)" $group $side - - [llength $ports]]
      continue
    }
    line $report [format "%-12s %-4s %12s %12s  %d" $group $side $setup $hold [llength $ports]]
  }
}

# Sample broadcast stages
set stages [list \
  "ingress to sequencer" {u_smp_ingress?g_entry*beat_value*} {u_combiner_seq?lane_sample_*} \
  "sequencer to lanes" {u_combiner_seq?lane_sample_*} {g_lane*u_cmac_lane?sample_*}]
foreach {name from to} $stages {
  set from_cells [get_cells -quiet $from]
  set to_cells [get_cells -quiet $to]
  if {[llength $from_cells] == 0 || [llength $to_cells] == 0} {
    line $report "FAIL: $name: [llength $from_cells] start and [llength $to_cells] end registers match"
    set failed 1
    continue
  }
  line $report [format "%-24s setup %8s ps, %d to %d registers" $name \
    [worst -from $from_cells -to $to_cells -path_delay max] [llength $from_cells] [llength $to_cells]]
}
close $report
exit $failed
