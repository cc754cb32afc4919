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

# Early minus late arrival at each output port over the paths that each clock launches, per
# output edge: a dict keyed by clock, port and edge (rise or fall). The views session has no
# port delays, so the paths are unconstrained. Measured before write_timing_model, after which
# the timer's input delays point at pins that the model writer has removed.
proc early_shifts {} {
  set shifts [dict create]
  foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    foreach port [all_outputs] {
      foreach edge {rise fall} {
        set arrivals {}
        foreach delay {min max} {
          set paths [find_timing_paths -from $clock -${edge}_to $port -unconstrained \
            -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
          if {[llength $paths] == 1} {
            lappend arrivals [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
          }
        }
        if {[llength $arrivals] == 2} {
          dict set shifts $clock_name [get_name $port] $edge \
            [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
        }
      }
    }
  }
  return $shifts
}

# Copy of a model written by write_timing_model, renamed, with the cell_rise and cell_fall
# tables of every clocked output arc moved by its early shift. Constraint arcs (setup, hold), the
# clock tree arcs and the five combinational arcs from ctl_rst_n to the AXI4-Lite handshake
# outputs stay as written: those five are false paths in the block's constraints, so the
# session finds no path to measure them by.
proc write_early_model {late early library shifts} {
  set in [open $late r]
  set out [open $early w]
  set pin ""
  set related ""
  set type ""
  set table ""
  set shift ""
  set in_values 0
  set moved 0
  while {[gets $in line] >= 0} {
    if {[regexp {^library \((\S+)\) \{} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
      if {$type in {rising_edge falling_edge}} {
        set edge [dict get {cell_rise rise cell_fall fall} $table]
        if {![dict exists $shifts $related $pin $edge]} {
          utl::error FLW 923 "No path from clock $related to the $edge edge of $pin"
        }
        set shift [dict get $shifts $related $pin $edge]
        incr moved
      } else {
        set shift ""
      }
    } elseif {[regexp {^\s*(rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line]} {
      set shift ""
    }
    if {$shift ne "" && [regexp {^\s*values\(} $line]} {
      set in_values 1
    }
    if {$in_values} {
      # Every number inside the quotes of values(...) gets the shift
      set parts [split $line \"]
      for {set i 1} {$i < [llength $parts]} {incr i 2} {
        set numbers {}
        foreach number [split [lindex $parts $i] ,] {
          lappend numbers [format %.5f [expr {[string trim $number] + $shift}]]
        }
        lset parts $i [join $numbers ,]
      }
      set line [join $parts \"]
      if {[string match {*);*} $line]} {
        set in_values 0
        set shift ""
      }
    }
    puts $out $line
  }
  close $in
  close $out
  if {$moved == 0} {
    utl::error FLW 924 "No output arc found in $late"
  }
  utl::info FLW 925 "Early model: $moved output delay tables moved"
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
    # without the 5% OCV that sign-off applies inside the block. The early shifts are measured
    # without it too.
    unset_timing_derate
    set shifts [early_shifts]
    set liberty $views/walnut_llr_$corner.lib
    write_timing_model -library_name walnut_llr_$corner -cell_name walnut_llr $liberty

    # The model writer fills each output arc from the late arrival only. On r52-final the early
    # arrival is 9 to 35 ps lower at SS and 4 to 18 ps at FF, since early paths take the low end
    # of the cells' pin capacitance ranges over the clock tree's stages, so hold at the chip
    # would read the block's outputs too late. The early companion holds the same model with each output arc's delay tables moved
    # by the early minus the late arrival, per arc and output edge, measured here.
    set early $views/walnut_llr_${corner}_early.lib
    write_early_model $liberty $early walnut_llr_${corner}_early $shifts
    prepend_line $early "/* walnut_llr $corner early timing model, $origin, write_timing_model in mode func with each output arc moved to the early arrival; for read_liberty -min beside walnut_llr_$corner.lib */"
    prepend_line $liberty "/* walnut_llr $corner timing model, $origin, write_timing_model in mode func; late delays, for read_liberty -max */"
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
