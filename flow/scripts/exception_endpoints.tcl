# Endpoints of each timing exception, in one mode (SIGNOFF_MODE), on the final database
#
# For each exception of the SDC (the reset pins' bound and hold false path, and the tck
# crossings' bounds and hold false paths), lists how many endpoints its paths reach and of
# which kind: the D pin of a reset synchronizer's first flop, an asynchronous set or reset pin,
# the D pin of another flop, or a macro pin. Writes REPORTS_DIR/exceptions_MODE.txt. Read-only:
# the database is not written.

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
set mode $::env(SIGNOFF_MODE)
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set reset_ports [get_ports {rst_n ctl_rst_n trst_n}]
set core_clocks [get_clocks {clk ctl_clk}]
set tck [get_clocks tck]

proc endpoint_kind {pin} {
  set inst [$pin instance]
  set cell [get_full_name [$inst cell]]
  set port [get_full_name [$pin port]]
  set name [get_full_name $inst]
  if {[[sta::sta_to_db_inst $inst] getMaster] ne "NULL" && [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    return "macro pin"
  }
  if {$port in {RESETN SETN}} {
    return "asynchronous $port of $cell"
  }
  if {[string match *first_stage* $name]} {
    return "synchronizer first stage"
  }
  return "$port of $cell"
}

proc count_endpoints {label paths} {
  set kinds [dict create]
  set seen [dict create]
  foreach path $paths {
    set pin [$path pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    dict lappend kinds [endpoint_kind $pin] $name
  }
  set lines [list [format "%-48s %6d endpoints" $label [dict size $seen]]]
  foreach kind [lsort [dict keys $kinds]] {
    set names [dict get $kinds $kind]
    set line [format "    %-44s %6d" $kind [llength $names]]
    if {[llength $names] <= 3} {
      append line "  ([join $names {, }])"
    }
    lappend lines $line
  }
  return $lines
}

set out [open $::env(REPORTS_DIR)/exceptions_$mode.txt w]
puts $out "Mode $mode: endpoints of each exception (final database)"
foreach {label from to} [list \
    "reset pins (max_delay, hold false path)" $reset_ports {} \
    "tck to clk and ctl_clk" $tck $core_clocks \
    "clk and ctl_clk to tck" $core_clocks $tck] {
  set args [list -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -from $from]
  if {[llength $to]} {
    lappend args -to $to
  }
  set paths [find_timing_paths {*}$args]
  foreach line [count_endpoints $label $paths] {
    puts $out $line
  }
}
close $out
puts [exec cat $::env(REPORTS_DIR)/exceptions_$mode.txt]
