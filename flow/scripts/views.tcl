# Hand-off views of the final database, one kind (VIEW_KIND) a session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Timing views are written with one corner loaded. With both, the fast view takes the slow
# corner's clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 920 "Views are written with one corner loaded, not '$::env(CORNERS)'"
}
set corner [dict get {slow SS fast FF} $::env(CORNERS)]
set views $::env(VIEWS_DIR)
file mkdir $views
set origin "$::env(VIEW_RUN), OpenROAD [ord::openroad_version]"

proc prepend_line {path line} {
  file rename -force $path $path.body
  set body [open $path.body r]
  set view [open $path w]
  puts $view $line
  fcopy $body $view
  close $body
  close $view
  file delete $path.body
}

proc read_corner_spef {views corner} {
  set spef $views/walnut_llr_$corner.spef
  if {![file exists $spef]} {
    utl::error FLW 921 "No extracted parasitics: $spef"
  }
  read_spef $spef
}

# Timing at each output port at each external load in loads, over the paths that each clock
# launches: a dict keyed by clock, launching edge (rising_edge or falling_edge), port, output
# edge (rise or fall) and delay (min or max), holding one {arrival transition} pair a load. The
# arrival counts from the launching clock edge. The views session has no port delays, so the
# paths are unconstrained. Measured before write_timing_model, after which the timer's input
# delays point at pins that the model writer has removed.
proc output_timing {views corner loads} {
  set timing [dict create]
  foreach load $loads {
    # A port load set after read_spef does not reach the delay calculation of a net with
    # parasitics, so the parasitics are read again after each load
    set_load $load [all_outputs]
    read_corner_spef $views $corner
    foreach clock [get_clocks *] {
      foreach launch {rise fall} type {rising_edge falling_edge} {
        set launch_time [sta::time_sta_ui [$clock time $launch]]
        foreach port [all_outputs] {
          foreach edge {rise fall} {
            foreach delay {min max} {
              set paths [find_timing_paths -${launch}_from $clock -${edge}_to $port -unconstrained \
                -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
              if {[llength $paths] != 1} {
                continue
              }
              set points [get_property [lindex $paths 0] points]
              set arrival [expr {[get_property [lindex $points end] arrival] - $launch_time}]
              set transition [get_property $port slew_${delay}_$edge]
              dict lappend timing [list [get_name $clock] $type [get_name $port] $edge $delay] \
                [list $arrival $transition]
            }
          }
        }
      }
    }
  }
  set_load 0 [all_outputs]
  read_corner_spef $views $corner
  return $timing
}

# Copy of a model written by write_timing_model, renamed, with the delay and transition tables
# of every clocked output arc replaced by the timing measured at the port (output_timing) for
# the given delay (max for the late model, min for the early one). Each table's load axis is the
# pin's own capacitance plus the measured external loads. Constraint arcs (setup, hold), the
# clock tree arcs and the five combinational arcs from ctl_rst_n to the AXI4-Lite handshake
# outputs stay as written: those five are false paths in the block's constraints, so the
# session finds no path to measure them by.
proc write_port_model {written model library timing loads delay} {
  set in [open $written r]
  set out [open $model w]
  set pin ""
  set capacitance ""
  set related ""
  set type ""
  set column ""
  set key ""
  set replaced 0
  while {[gets $in line] >= 0} {
    if {[regexp {^library \((\S+)\) \{} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
      set capacitance ""
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value]} {
      set capacitance $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set key ""
      if {$type in {rising_edge falling_edge}} {
        set edge [dict get {cell_rise rise cell_fall fall rise_transition rise fall_transition fall} $table]
        set column [expr {[string match cell_* $table] ? 0 : 1}]
        set key [list $related $type $pin $edge $delay]
        if {![dict exists $timing $key]} {
          utl::error FLW 923 "No path from the $type of $related to the $edge edge of $pin"
        }
        if {$capacitance eq ""} {
          utl::error FLW 926 "No capacitance for output $pin in $written"
        }
        incr replaced
      }
    } elseif {[regexp {^\s*(rise_constraint|fall_constraint)\(} $line]} {
      set key ""
    }
    if {$key ne "" && [regexp {^(\s*)index_1\(} $line -> indent]} {
      set axis [lmap load $loads {format %.5f [expr {$capacitance + $load}]}]
      set line "${indent}index_1(\"[join $axis {, }]\");"
    } elseif {$key ne "" && [regexp {^(\s*)values\(} $line -> indent]} {
      if {![string match {*);*} $line]} {
        utl::error FLW 927 "Output table of $pin in $written spans lines"
      }
      set values [lmap pair [dict get $timing $key] {format %.5f [lindex $pair $column]}]
      set line "${indent}values(\"[join $values ,]\");"
      set key ""
    }
    puts $out $line
  }
  close $in
  close $out
  if {$replaced == 0} {
    utl::error FLW 924 "No output arc found in $written"
  }
  utl::info FLW 925 "[file tail $model]: $replaced output tables measured at the port"
}

set ::clock_tree_built 1

switch $::env(VIEW_KIND) {
  spef {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $views/walnut_llr_$corner.spef
    write_spef $spef
    # The kit has one set of extraction rules, so both corners' files hold the same values
    prepend_line $spef "// walnut_llr parasitics for the $corner corner, $origin, extract_parasitics with the kit's rules"
  }

  liberty {
    # Port drivers and loads are left to the integrator. A driving cell is counted into every
    # arc of the clock port, and a port load shifts the load axis of every output table and
    # adds to the capacitance of every input.
    # The port delays are left out too: the model writer sets its own, and a timing update
    # after unset_input_delay on the SDC's reference-pin delays crashes the timer.
    set left_out {set_driving_cell set_load set_input_delay set_output_delay}
    foreach command $left_out {
      rename $command flow_$command
      proc $command {args} {}
    }
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(FLOW_SDC_FILE)
    foreach command $left_out {
      rename $command {}
      rename flow_$command $command
    }

    # The model writer keeps only checks whose clock enters at a port, so it drops every arc
    # of ctl_clk. Without the generated clock, clk runs through the gate and the AXI4-Lite
    # ports keep their arcs, related to clk.
    delete_generated_clock [get_clocks ctl_clk]

    read_corner_spef $views $corner
    set_propagated_clock [all_clocks]
    # write_timing_model includes the source latency in the model
    set_clock_latency -source 0 [all_clocks]

    # The model writer ignores set_timing_derate: the view holds the corner's nominal delays,
    # without the 5% OCV that sign-off applies inside the block. The output arcs are measured
    # without it too.
    unset_timing_derate

    # The model writer fills each output arc from the late arrival at the port without a load,
    # plus the driving cell's own delay and transition against load at a zero input slew, as if
    # the load sat on the driver pin. Behind a long port wire that misses the wire's resistance
    # to the load: on r64-final smp_tready has 43 ps of wire at SS from a port buffer 129 um
    # from its pin, and the model read 4 to 6 ps fast at 5 fF. Each clocked output arc is
    # therefore measured at the port at these external loads, late for the model and early for
    # its companion, since early paths take the low end of the cells' pin capacitance ranges
    # over the clock tree's stages (9 to 35 ps less at SS on r52-final).
    set port_loads {0 2.88 5.76 11.52 23.04 46.08 92.16}
    set timing [output_timing $views $corner $port_loads]
    set written $views/walnut_llr_${corner}_written.lib
    write_timing_model -library_name walnut_llr_$corner -cell_name walnut_llr $written

    set early $views/walnut_llr_${corner}_early.lib
    write_port_model $written $early walnut_llr_${corner}_early $timing $port_loads min
    prepend_line $early "/* walnut_llr $corner early timing model, $origin, write_timing_model in mode func with each clocked output arc measured at the port, early; for read_liberty -min beside walnut_llr_$corner.lib */"
    set liberty $views/walnut_llr_$corner.lib
    write_port_model $written $liberty walnut_llr_$corner $timing $port_loads max
    prepend_line $liberty "/* walnut_llr $corner timing model, $origin, write_timing_model in mode func with each clocked output arc measured at the port; late delays, for read_liberty -max */"
    file delete $written
  }

  lef {
    set lef $views/walnut_llr.lef
    write_abstract_lef -bloat_occupied_layers $lef
    prepend_line $lef "# walnut_llr abstract, $origin, write_abstract_lef"
  }

  netlist {
    set netlist $views/walnut_llr_supplies.v
    write_verilog -include_pwr_gnd $netlist
    prepend_line $netlist "// walnut_llr netlist with supply pins, taps and fill, $origin"

    set netlist $views/walnut_llr.v
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
    prepend_line $netlist "// walnut_llr netlist without taps and fill, $origin"
  }

  sdc {
    # One mode a session (SIGNOFF_MODE). The port delays take their reference pins from a
    # timing update in the mode being read; a mode read beside another (read_sdc -mode) gets
    # none.
    set mode $::env(SIGNOFF_MODE)
    read_corner_spef $views $corner
    read_sdc $::env(FLOW_SDC_FILE)
    set_propagated_clock [all_clocks]
    set sdc $views/walnut_llr_$mode.sdc
    write_sdc -no_timestamp $sdc
    prepend_line $sdc "# walnut_llr constraints in mode $mode, $origin, after the clock tree"
  }

  default {
    utl::error FLW 922 "Unknown view kind '$::env(VIEW_KIND)'"
  }
}
