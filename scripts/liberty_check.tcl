# Liberty view against the final database at one corner, mode func

set port_groups {
  smp       {smp_*}
  wgt       {wgt_*}
  llr       {llr_*}
  axil      {axil_*}
  ctl_phase {ctl_phase}
  tap       {tms tdi tdo}
  scan      {scan_*}
}

proc worst_slack {paths worst} {
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# A path's startpoint or endpoint is a port of the design when its name has no hierarchy: in the
# block a port against a cell pin, in the view session a port of the wrapper against a pin of the
# view's one instance.
proc is_port_pin {pin} {
  return [expr {[string first / [get_full_name $pin]] < 0}]
}

# Input ports that carry no clock
proc data_inputs {} {
  set clock_ports {}
  foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set ports {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend ports $port
    }
  }
  return $ports
}

# Up to this many paths an endpoint are searched for a group's outputs, so that the worst path
# from a register is found behind the paths from input ports. A port whose paths all come from
# input ports at this count stops the check, since a path from a register could lie beyond.
set ::paths_per_output 10

# Worst setup and hold slack of a group's ports, one direction (input, output or through). Input
# rows take the paths from the group's inputs to registers and macros, output rows the paths from
# registers and macros to the group's outputs, and through rows the paths from any data input to
# the group's outputs with no register between. The directions are judged apart, so that one
# cannot hide another, and since the timer gives a path between two ports no clock reconvergence
# credit, which it gives a path that a register launches or captures.
proc group_slacks {ports direction} {
  set slacks {}
  foreach delay {max min} {
    set worst none
    switch $direction {
      input {
        set paths [find_timing_paths -from $ports -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1]
        foreach path $paths {
          if {![is_port_pin [get_property $path endpoint]]} {
            set worst [worst_slack [list $path] $worst]
          }
        }
      }
      output {
        set paths [find_timing_paths -to $ports -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count $::paths_per_output]
        set counts [dict create]
        set found [dict create]
        foreach path $paths {
          set end [get_full_name [get_property $path endpoint]]
          dict incr counts $end
          if {![is_port_pin [get_property $path startpoint]]} {
            dict set found $end 1
            set worst [worst_slack [list $path] $worst]
          }
        }
        dict for {end count} $counts {
          if {$count >= $::paths_per_output && ![dict exists $found $end]} {
            error "$end: the first $count paths start at input ports"
          }
        }
      }
      through {
        set paths [find_timing_paths -from [data_inputs] -to $ports -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1]
        foreach path $paths {
          if {[is_port_pin [get_property $path startpoint]]} {
            set worst [worst_slack [list $path] $worst]
          }
        }
      }
    }
    lappend slacks $worst
  }
  return $slacks
}

# One line a group and direction: the key (group_in, group_out or group_thru), setup and hold
# slack. Through rows are written only where such paths exist; kinds names the directions.
proc write_slacks {path port_groups kinds} {
  set out [open $path w]
  foreach {group patterns} $port_groups {
    foreach direction {input output through} suffix {in out thru} port_direction {input output output} {
      if {$direction ni $kinds} {
        continue
      }
      set ports [get_ports -quiet $patterns -filter "direction == $port_direction"]
      if {[llength $ports]} {
        set slacks [group_slacks $ports $direction]
        if {$direction eq "through" && $slacks eq {none none}} {
          continue
        }
        puts $out [list ${group}_$suffix {*}$slacks]
      }
    }
  }
  close $out
}

proc read_slacks {path} {
  set slacks [dict create]
  set in [open $path r]
  foreach line [split [string trim [read $in]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "$path: unreadable line '$line'"
    }
    dict set slacks [lindex $line 0] [lrange $line 1 2]
  }
  close $in
  return $slacks
}

set folder $::env(LIBERTY_CHECK_DIR)

# View session
# The block session runs this script again (LIBERTY_CHECK_ROLE=view) on a netlist that holds the
# view as its one cell.
if {[info exists ::env(LIBERTY_CHECK_ROLE)] && $::env(LIBERTY_CHECK_ROLE) eq "view"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEWS_DIR)/walnut_llr.lef
  # The pair of models: late delays for setup, the early companion for hold
  read_liberty -max $::env(LIBERTY_VIEW)
  read_liberty -min $::env(LIBERTY_EARLY_VIEW)
  read_verilog $folder/wrapper.v
  link_design walnut_llr_view
  set case $::env(LIBERTY_CHECK_CASE)
  read_sdc $folder/view_$case.sdc
  if {[string match *_through $case]} {
    write_slacks $folder/view_$case.txt $port_groups {through}
  } else {
    write_slacks $folder/view_$case.txt $port_groups {input output}
  }
  exit
}

# Block session
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if {[llength $::env(CORNERS)] != 1} {
  error "The check needs exactly one corner, not '$::env(CORNERS)'"
}
set corner [dict get {slow SS fast FF} $::env(CORNERS)]
file mkdir $folder

# The view is written without port drivers, so the block is timed without them too
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(FLOW_SDC_FILE)
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

read_spef $::env(VIEWS_DIR)/walnut_llr_$corner.spef
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $folder/block.sdc
set in [open $folder/block.sdc r]
set block_sdc [regsub -all {\\\n\s*} [read $in] " "]
close $in

# Constraints of the view
# The port delays count from reference pins inside the block. The view has no such pins, so
# each delay is moved by its pin's clock arrival, late for -max and early for -min, to count
# from the clock port. On an input delay of a generated clock, the timer credits the launch with
# the spread of that clock's source latency, which the view cannot see: that credit is added to
# the input delays. On an output delay it gives no such credit (the block's required time on
# ctl_clk is the reference pin's late arrival less the reconvergence credit for hold, and its
# early arrival plus that credit for setup, which are the early and late arrivals that the
# conversion takes), so output delays take none; with the credit, the AXI4-Lite outputs read
# 6.8 ps optimistic at SS in a trial.
# ctl_clk rises at the view's clk port, and the budgets' clock tells the two apart.
# A path between two ports gets no reconvergence credit in the block, at either end: its view
# constraints (through, written for the through rows alone) count each input delay from its
# pin's late arrival for -max and early arrival for -min, and each output delay from the early
# arrival less the credit for -max and the late arrival plus the credit for -min, as the block's
# timer does.
proc write_view_sdc {path block_sdc derates through} {
  set view_sdc {}
  foreach line [split $block_sdc \n] {
    switch -regexp -matchvar match -- $line {
      {^create_clock } {
        lappend view_sdc $line
      }
      {^create_generated_clock -name ctl_clk (.*) \[get_pins [^]]*\]$} {
        lappend view_sdc "create_generated_clock -name ctl_clk -add -master_clock clk [lindex $match 1] \[get_ports {clk}\]"
      }
      {^set_clock_uncertainty |^set_load } {
        lappend view_sdc $line
      }
      {^set_timing_derate [^[]*$} {
        if {$derates} {
          lappend view_sdc $line
        }
      }
      {^(set_input_delay|set_output_delay) ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} {
        lassign $match -> command value clock delay pin ports
        set arrival [get_property [get_pins $pin] arrival_${delay}_rise]
        set credit 0.0
        if {[get_property [get_clocks $clock] is_generated]} {
          set source [get_property [get_clocks $clock] sources]
          set credit [expr {[get_property $source arrival_max_rise] - [get_property $source arrival_min_rise]}]
        }
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        if {$through} {
          set lenience [expr {$command eq "set_input_delay" ? 0.0 : ($delay eq "max" ? $credit : -$credit)}]
        } else {
          set lenience [expr {$command eq "set_input_delay" ? ($delay eq "max" ? -$credit : $credit) : 0.0}]
        }
        set value [expr {$value + $sign * $arrival + $lenience}]
        lappend view_sdc "$command $value -clock \[get_clocks {$clock}\] -$delay -add_delay $ports"
      }
      {^(#|$|current_design |set_propagated_clock |set_case_analysis )} {
      }
      {^(set_false_path|set_max_delay) .*\[get_ports } {
        # Exceptions on the reset ports
      }
      {^(set_false_path|set_max_delay) .*\[get_clocks } {
        # Crossings between clk and tck inside the block
      }
      {^set_timing_derate .*\[get_lib_cells } {
        # Macro derates inside the block
      }
      default {
        error "block.sdc: line not understood: $line"
      }
    }
  }
  lappend view_sdc "set_propagated_clock \[all_clocks\]"
  lappend view_sdc "set_false_path -from \[get_clocks clk\] -to \[get_clocks ctl_clk\]"
  lappend view_sdc "set_false_path -from \[get_clocks ctl_clk\] -to \[get_clocks clk\]"
  set out [open $path w]
  puts $out [join $view_sdc \n]
  close $out
}

write_view_sdc $folder/view_derated.sdc $block_sdc 1 0
write_view_sdc $folder/view_derated_through.sdc $block_sdc 1 1
write_slacks $folder/block_derated.txt $port_groups {input output through}
unset_timing_derate
write_view_sdc $folder/view_nominal.sdc $block_sdc 0 0
write_view_sdc $folder/view_nominal_through.sdc $block_sdc 0 1
write_slacks $folder/block_nominal.txt $port_groups {input output through}

# Wrapper netlist
set directions [dict create]
set indices [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
    dict lappend indices $name $index
  }
  dict set directions $name [string tolower [$bterm getIoType]]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $indices $name]} {
    set bits [lsort -integer [dict get $indices $name]]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set out [open $folder/wrapper.v w]
puts $out "module walnut_llr_view ([join [dict keys $directions] {, }]);"
puts $out [join $declarations \n]
puts $out "  walnut_llr u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out

# View sessions
set ::env(LIBERTY_CHECK_ROLE) view
foreach case {derated derated_through nominal nominal_through} {
  set ::env(LIBERTY_CHECK_CASE) $case
  set log $folder/view_$case.log
  if {[catch {exec openroad -no_init -no_splash -threads 1 -exit [info script] > $log 2>@1}]} {
    error "The view session failed, see $log"
  }
}

# Comparison
# The judged figures are those without derates. write_timing_model leaves set_timing_derate out,
# so the view holds nominal delays and the top applies its own OCV to the block's arcs as to any
# cell; the derated figures show how much OCV the block's own timing adds.
set limit 3.0
set failures 0
set lines [list "Liberty check at $corner: [file tail $::env(LIBERTY_VIEW)] (-max) and [file tail $::env(LIBERTY_EARLY_VIEW)] (-min) against 6_final.odb, mode func, limit $limit ps"]
foreach case {nominal derated} title {"Without derates" "With the SDC's derates (not judged)"} {
  set block [read_slacks $folder/block_$case.txt]
  set view [dict merge [read_slacks $folder/view_$case.txt] [read_slacks $folder/view_${case}_through.txt]]
  lappend lines "" $title \
    [format "%-12s %10s %10s %10s %10s %10s %10s" group setup view difference hold view difference]
  if {[lsort [dict keys $block]] ne [lsort [dict keys $view]]} {
    error "The block and view sessions found different port groups: [dict keys $block] against [dict keys $view]"
  }
  dict for {group block_slacks} $block {
    set row [format "%-12s" $group]
    set verdict ""
    foreach block_slack $block_slacks view_slack [dict get $view $group] {
      if {$block_slack eq "none" || $view_slack eq "none"} {
        append row [format " %10s %10s %10s" $block_slack $view_slack ""]
        if {$block_slack ne $view_slack} {
          set verdict " differs"
        }
        continue
      }
      set difference [expr {$view_slack - $block_slack}]
      append row [format " %10.2f %10.2f %10.2f" $block_slack $view_slack $difference]
      if {abs($difference) > $limit} {
        set verdict " differs"
      }
    }
    if {$verdict ne "" && $case eq "nominal"} {
      incr failures
    }
    lappend lines $row$verdict
  }
}
lappend lines "" [expr {$failures ? "FAIL: $failures of [dict size $block] port groups differ by more than $limit ps" : "PASS"}]
set out [open $folder/liberty_check.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
if {$failures} {
  exit 1
}
