# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree builder and the repair that follows
# take the clock wire RC fitted to extraction (clock_rc.tcl).
source [file join [file dirname [info script]] clock_rc.tcl]
clock_wire_rc

# Scan enable tree
# scan_en reaches all 8,348 scan flops straight from its port. Placement's repair leaves it alone,
# since the SDC holds it at 0, so its buffer tree is built here with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Macro clock pins
# The tree builder gives the macros a tree of their own, which clocks them ahead of the
# registers. Their pins are taken off the clock here and joined to the register tree after it.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {clk wclk rclk} && $net ne "NULL"} {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
utl::report "Macro clock pins taken off the clock: [llength $::macro_clock_pins]"

# Control clock
# The tree builder takes ctl_clk for a clock of its own below the gate and, finding no path from
# clk to its registers, balances the gate with 18 delay buffers (270 ps late). Without the
# generated clock the gate is one more clk branch. ctl_clk comes back with the SDC after the tree.
delete_generated_clock [get_clocks ctl_clk]
