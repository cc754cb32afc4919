# Estimate against extraction, one stage and one corner a session
#
# CHECK_STAGE 4_cts: the tree's database with the placement estimate and the fitted clock wire
# RC (clock_rc.tcl), as the tree step and the sessions after it time it. 5_1_grt: the global
# route's database with the global-route estimate, as the repair after global route times it.
# 6_final: the final database with its extracted parasitics (6_final.spef, from the kit's
# extraction rules). Each session writes the clock arrival by group (stage_summary.tcl), the
# slack of the 5,000 worst endpoints (setup at the slow corner, hold at the fast one) and the wire and pin
# capacitance of every clock net; scripts/estimate_table.py compares them.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHECK_STAGE)
set corner $::env(CORNERS)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]
switch $stage {
  4_cts {
    source [file join [file dirname [info script]] clock_rc.tcl]
    clock_wire_rc
    # Trial values of the fit: CHECK_CLOCK_RC gives resistance and capacitance per um
    if {[info exists ::env(CHECK_CLOCK_RC)] && $::env(CHECK_CLOCK_RC) ne ""} {
      lassign $::env(CHECK_CLOCK_RC) resistance capacitance
      set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    }
    estimate_parasitics -placement
  }
  5_1_grt {
    # Trial values of the fit: CHECK_LAYER_SCALE gives layer, resistance and capacitance factors
    # on the platform's values
    if {[info exists ::env(CHECK_LAYER_SCALE)] && $::env(CHECK_LAYER_SCALE) ne ""} {
      set platform {M2 4.62311E-02 1.84542E-01 M3 3.63251E-02 1.53955E-01 M4 2.03083E-02 1.89434E-01
        M5 1.93005E-02 1.71593E-01 M6 1.18619E-02 1.76146E-01 M7 1.25311E-02 1.47030E-01}
      foreach {layer r_scale c_scale} $::env(CHECK_LAYER_SCALE) {
        set values [lrange $platform [expr {[lsearch $platform $layer] + 1}] [expr {[lsearch $platform $layer] + 2}]]
        set_layer_rc -layer $layer -resistance [expr {[lindex $values 0] * $r_scale}] \
          -capacitance [expr {[lindex $values 1] * $c_scale}]
      }
    }
    estimate_parasitics -global_routing
  }
  6_final {
    set spef $::env(RESULTS_DIR)/6_final.spef
    if {![file exists $spef]} {
      utl::error FLW 910 "No extracted parasitics: $spef"
    }
    read_spef $spef
  }
  default {
    utl::error FLW 911 "Unknown stage $stage"
  }
}

source [file join [file dirname [info script]] stage_summary.tcl]
set name estimate_${stage}_${corner}
stage_summary $name

set delay [expr {$corner eq "slow" ? "max" : "min"}]
report_checks -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 -format end \
  > $::env(REPORTS_DIR)/${name}_endpoints.txt

set out [open $::env(REPORTS_DIR)/${name}_clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  set net_name [$net getName]
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* $net_name] && ![string match *clk* $net_name]} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    continue
  }
  puts $out [format "%s %.4f %.4f" [$net getName] \
    [expr {[sta::Net_wire_capacitance $sta_net [sta::cmd_scene] max] * 1e15}] \
    [expr {[sta::Net_pin_capacitance $sta_net [sta::cmd_scene] max] * 1e15}]]
}
close $out
