# Settling time of the control reset's sample flop at the slow corner, mode func

source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(CORNERS) ne "slow"} {
  error "The check needs the slow corner alone, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)

# Extracted parasitics and the built tree, or else ideal clocks and no wire load. The SDC
# propagates the clocks itself when ::clock_tree_built is set.
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
}
if {$spef ne ""} {
  read_spef $spef
  set ::clock_tree_built 1
}

# Constraints of mode func
set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)

# Sample flop
# The pattern takes either hierarchy divider, since the flow's database names the flop
# u_ctl_rst_sync/rst_n_sampled$_DFF_P_ and the sign-off configuration u_ctl_rst_sync.rst_n_sampled.
set pattern {u_ctl_rst_sync?rst_n_sampled*}
if {[info exists ::env(CHECK_FLOP)] && $::env(CHECK_FLOP) ne ""} {
  set pattern $::env(CHECK_FLOP)
}
set flops [get_cells -quiet $pattern]
if {[llength $flops] != 1} {
  puts "FAIL: [llength $flops] cells match '$pattern', not one"
  exit 1
}
set flop [get_full_name $flops]

# Setup paths, one per endpoint
set paths [find_timing_paths -from $flops -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  puts "FAIL: no timed path starts at $flop"
  exit 1
}

# Worst slack by capturing clock
set worst [dict create]
set count [dict create]
foreach path $paths {
  set clock [get_full_name [get_property $path endpoint_clock]]
  set slack [get_property $path slack]
  dict incr count $clock
  if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
    dict set worst $clock $slack
  }
}

# Report
set database [file tail $::env(CHECK_ODB)]
if {$spef ne ""} {
  puts "Sample flop $flop in $database, SS, mode func, propagated clocks, [file tail $spef]"
} else {
  puts "Sample flop $flop in $database, SS, mode func, ideal clocks, no parasitics (estimate)"
}
puts [format "%-10s %10s %10s" clock endpoints "slack (ps)"]
set settling none
dict for {clock slack} $worst {
  puts [format "%-10s %10d %10.1f" $clock [dict get $count $clock] $slack]
  if {$settling eq "none" || $slack < $settling} {
    set settling $slack
  }
}
report_checks -from $flops -path_delay max -group_path_count 1 -format full_clock_expanded \
  -fields {fanout cap slew}
puts [format "settling_ps %.1f" $settling]
