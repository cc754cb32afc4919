# Pin sides, from the placed macros and the keep-out

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set halo $::env(FLOORPLAN_HALO)
# Pins stay this far from the keep-out and the macros, so that their shapes clear them
set clearance 1.0
set keepout $::env(FLOORPLAN_KEEPOUT)

proc macro_extent {master_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bottom inf
  set top -inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set box [$inst getBBox]
      set bottom [expr {min($bottom, double([$box yMin]) / $dbu)}]
      set top [expr {max($top, double([$box yMax]) / $dbu)}]
    }
  }
  return [list $bottom $top]
}

proc pins {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}

# Samples west, below the west weight macro
lassign [macro_extent fakeram_256x128] weight_bottom weight_top
set_io_pin_constraint -pin_names [pins {smp_*}] \
  -region [format "left:0-%.3f" [expr {$weight_bottom - $halo - $clearance}]]

# Weights north, west of the keep-out
set_io_pin_constraint -pin_names [pins {wgt_*}] \
  -region [format "top:0-%.3f" [expr {$die_right - $keepout - $clearance}]]

# LLRs east, between the SINR tables and the keep-out
lassign [macro_extent fakeregfile_128x64] table_bottom table_top
set_io_pin_constraint -pin_names [pins {llr_*}] \
  -region [format "right:%.3f-%.3f" [expr {$table_top + $halo + $clearance}] \
    [expr {$die_top - $keepout - $clearance}]]

# Control, TAP, scan, clock and resets south
set_io_pin_constraint -pin_names [pins {axil_* ctl_phase tck tms tdi tdo trst_n scan_* test_mode clk rst_n ctl_rst_n}] \
  -region [format "bottom:0-%.3f" $die_right]
