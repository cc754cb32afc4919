# Clock-pin slew, before global route
# Sign-off allows 60 ps at the typical corner. In r19-signoff 8 clock pins read 67 ps there, on
# leaf nets whose BUFx12 drives a long wire; at the slow corner the worst read 87.5 ps after
# extraction (1.31 times the typical figure). Each leaf net whose worst clock pin passes
# GRT_CLOCK_SLEW ps at the slow corner, with placement parasitics and the fitted clock wire RC, gets a
# stronger driver, and the tree's database is written again for global route to read. The
# estimator's placement state would stop the repair after global route (EST-0104), so this runs
# in a session of its own.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] clock_rc.tcl]
clock_wire_rc
estimate_parasitics -placement
set clock_steps {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_upsized 0
for {set round 1} {$round <= 3} {incr round} {
  set upsized 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clknet_* [$net getName]]} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set step [lsearch $clock_steps $master]
    if {$step < 0 || $step == [llength $clock_steps] - 1} {
      continue
    }
    set worst 0.0
    set pins 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr pins
        set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
      }
    }
    if {$pins && $worst > $::env(GRT_CLOCK_SLEW)} {
      set bigger [lindex $clock_steps [expr {$step + 1}]]
      replace_cell [sta::find_instance [[$driver getInst] getName]] $bigger
      incr upsized
      utl::report [format "Round %d, clock leaf %s: %.1f ps at %d pins, %s -> %s" $round \
        [$net getName] $worst $pins $master $bigger]
    }
  }
  incr clock_upsized $upsized
  if {!$upsized} {
    break
  }
}
utl::report "Clock leaf drivers upsized: $clock_upsized"
if {$clock_upsized} {
  detailed_placement
  check_placement -verbose
  global_connect
  write_db $::env(RESULTS_DIR)/4_cts.odb
}
