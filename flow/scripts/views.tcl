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
    rename set_driving_cell flow_set_driving_cell
    rename set_load flow_set_load
    proc set_driving_cell {args} {}
    proc set_load {args} {}
    set ::env(SIGNOFF_MODE) func
    read_sdc $::env(FLOW_SDC_FILE)
    foreach command {set_driving_cell set_load} {
      rename $command {}
      rename flow_$command $command
    }

    # The model writer keeps only checks whose clock enters at a port, so it drops every arc
    # of ctl_clk. Without the generated clock, clk runs through the gate and the AXI4-Lite
    # ports keep their arcs, related to clk. The port delays go first, since a delay that
    # names the deleted clock crashes the timer; the model writer sets its own.
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    delete_generated_clock [get_clocks ctl_clk]

    read_corner_spef $views $corner
    set_propagated_clock [all_clocks]
    # write_timing_model includes the source latency in the model
    set_clock_latency -source 0 [all_clocks]

    # The model writer ignores set_timing_derate: the view holds the corner's nominal delays,
    # without the 5% OCV that sign-off applies inside the block.
    set liberty $views/walnut_llr_$corner.lib
    write_timing_model -library_name walnut_llr_$corner -cell_name walnut_llr $liberty
    prepend_line $liberty "/* walnut_llr $corner timing model, $origin, write_timing_model in mode func */"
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
