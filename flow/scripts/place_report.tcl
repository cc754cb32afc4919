# Placement report: size, timing, region densities and a static drop estimate

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join [file dirname [info script]] regions.tcl]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set report [open $::env(REPORTS_DIR)/3_place_report.txt w]

proc line {channel text} {
  puts $text
  puts $channel $text
}

# Cells
set cell_count 0
set cell_area 0.0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_count
  }
}
line $report [format "Die %.3f x %.3f um" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
line $report [format "Cells %d, area %.1f um2, SLVT %.1f%%" $cell_count $cell_area \
  [expr {100.0 * $slvt_count / $cell_count}]]

# Timing at the slow corner
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
line $report [format "Setup WNS %.1f ps, TNS %.1f ps" [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $::env(REPORTS_DIR)/3_place_setup.txt
report_checks -path_delay max -corner slow > $::env(REPORTS_DIR)/3_place_worst.txt

# Region densities, and each channel's offset from the nearest bump column
set pitch $::env(FLOORPLAN_BUMP_PITCH)
set first_column [expr {fmod(double([$die xMax]) / $dbu / 2.0, $pitch)}]
dict for {name box} [floorplan_regions] {
  lassign [region_density $box] cells rows density
  set text [format "Region %-8s cells %8.1f um2, rows %8.1f um2, density %5.1f%%  (%.1f %.1f %.1f %.1f)" \
    $name $cells $rows [expr {100.0 * $density}] {*}$box]
  if {[string match channel* $name]} {
    set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
    set column [expr {$first_column + round(($centre - $first_column) / $pitch) * $pitch}]
    append text [format ", centre %.1f um from bump column %.1f" [expr {$centre - $column}] $column]
  }
  line $report $text
}

close $report

source [file join [file dirname [info script]] ir_estimate.tcl]
