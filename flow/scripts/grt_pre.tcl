# Hold without the ctl_clk checks
# With both corners loaded, ctl_clk's latency mixes them (some 60 ps off at each), and the
# repair after global route would chase hold misses that one-corner timing does not have.
# grt_post.tcl lifts these exceptions before the SDC is written.
set_false_path -hold -from [get_clocks ctl_clk]
set_false_path -hold -to [get_clocks ctl_clk]

# Clock-pin slew
# Sign-off allows 60 ps at the typical corner. In r19-signoff 8 clock pins read 67 ps there, on
# leaf nets whose BUFx12 drives a long wire; at the slow corner the worst read 87.5 ps after
# extraction (1.31 times the typical figure). Here, with placement parasitics and the clock on M5,
# each leaf net whose worst clock pin passes GRT_CLOCK_SLEW ps at the slow corner gets a stronger
# driver before the nets are routed; the repair after global route then sees the new arrivals.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_steps {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_upsized 0
foreach net [[ord::get_db_block] getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  set step [lsearch $clock_steps $master]
  if {$step < 0 || ![string match clknet_* [$net getName]]} {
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
  if {$pins && $worst > $::env(GRT_CLOCK_SLEW) && $step < [llength $clock_steps] - 1} {
    set bigger [lindex $clock_steps [expr {$step + 1}]]
    replace_cell [sta::find_instance [[$driver getInst] getName]] $bigger
    incr clock_upsized
    utl::report [format "Clock leaf %s: %.1f ps at %d pins, %s -> %s" [$net getName] $worst $pins \
      $master $bigger]
  }
}
utl::report "Clock leaf drivers upsized: $clock_upsized"
if {$clock_upsized} {
  detailed_placement
  check_placement -verbose
}
