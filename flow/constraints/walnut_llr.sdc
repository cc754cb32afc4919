# Walnut-LLR constraints (ps, fF), one file for the modes func, mbist, shift and capture

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func mbist shift capture}} {
  error "walnut_llr.sdc: unknown mode '$mode'"
}

# clk
if {$mode eq "shift"} {
  set clk_period 10000.0
} else {
  set clk_period 889.0
}
create_clock -name clk -period $clk_period [get_ports clk]

# ctl_clk
# The gate's name follows the netlist: flat after a flat synthesis, with '/' once the
# hierarchy is kept
set ctl_gate [get_pins -quiet u_ctl_clk_gate.u_icg/GCLK]
if {[llength $ctl_gate] == 0} {
  set ctl_gate [get_pins u_ctl_clk_gate/u_icg/GCLK]
}
if {$mode eq "shift"} {
  set ctl_period $clk_period
  # scan_en holds the ICG open in shift, so every clk pulse passes
  create_generated_clock -name ctl_clk -source [get_ports clk] -divide_by 1 $ctl_gate
} else {
  set ctl_period [expr {2.0 * $clk_period}]
  # The ICG passes every second clk pulse (enable from ctl_phase), so ctl_clk rises on core
  # edges 0, 2, 4 and is high for half a clk period
  create_generated_clock -name ctl_clk -source [get_ports clk] -edges {1 2 5} $ctl_gate
}

# tck
set tck_period 20000.0
create_clock -name tck -period $tck_period [get_ports tck]

set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# Test pins by mode
switch $mode {
  func -
  mbist {
    # Scan is off in mission and MBIST modes
    set_case_analysis 0 [get_ports scan_en]
    # Resets come from the reset synchronizers
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Chains shift and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
    # Reset pins bypass the reset synchronizers
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # Capture times the functional paths at speed
    set_case_analysis 0 [get_ports scan_en]
    # Reset pins bypass the reset synchronizers
    set_case_analysis 1 [get_ports test_mode]
  }
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_inputs]
set_load 5.0 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have typical views only
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set ctl_reference [at_mean_arrival ctl_clk]
set tck_reference [at_mean_arrival tck]

# Samples (west)
set smp_inputs [get_ports {smp_tdata[*] smp_tvalid smp_tlast smp_tuser[*]}]
set_input_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] $smp_inputs
set_input_delay {*}$clk_reference -min 0.0 $smp_inputs
set_output_delay {*}$clk_reference -max [expr {0.40 * $clk_period}] [get_ports smp_tready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports smp_tready]

# Weights (north)
set wgt_inputs [get_ports {wgt_tdata[*] wgt_tvalid wgt_tlast}]
set_input_delay {*}$clk_reference -max [expr {0.55 * $clk_period}] $wgt_inputs
set_input_delay {*}$clk_reference -min 0.0 $wgt_inputs
set_output_delay {*}$clk_reference -max [expr {0.55 * $clk_period}] [get_ports wgt_tready]
set_output_delay {*}$clk_reference -min 0.0 [get_ports wgt_tready]

# LLRs (east)
set llr_outputs [get_ports {llr_tdata[*] llr_tvalid llr_tlast}]
set_output_delay {*}$clk_reference -max [expr {0.45 * $clk_period}] $llr_outputs
set_output_delay {*}$clk_reference -min 0.0 $llr_outputs
set_input_delay {*}$clk_reference -max [expr {0.45 * $clk_period}] [get_ports llr_tready]
set_input_delay {*}$clk_reference -min 0.0 [get_ports llr_tready]

# Divided clock phase
set_input_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] [get_ports ctl_phase]
set_input_delay {*}$clk_reference -min 0.0 [get_ports ctl_phase]

# AXI4-Lite (ctl_clk)
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
  axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
  axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$ctl_reference -max [expr {0.50 * $ctl_period}] $axil_inputs
set_input_delay {*}$ctl_reference -min 0.0 $axil_inputs
set_output_delay {*}$ctl_reference -max [expr {0.50 * $ctl_period}] $axil_outputs
set_output_delay {*}$ctl_reference -min 0.0 $axil_outputs

# TAP (tck)
# TDO is launched on the falling edge of tck and taken outside on the next rising edge.
set_input_delay {*}$tck_reference -max [expr {0.50 * $tck_period}] [get_ports {tms tdi}]
set_input_delay {*}$tck_reference -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tck_reference -max [expr {0.25 * $tck_period}] [get_ports tdo]
set_output_delay {*}$tck_reference -min 0.0 [get_ports tdo]

# Scan
set_input_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] [get_ports {scan_in[*]}]
set_input_delay {*}$clk_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_reference -max [expr {0.50 * $clk_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0.0 [get_ports {scan_out[*]}]

# Resets
set reset_ports [get_ports {rst_n ctl_rst_n trst_n}]
# In func and mbist, rst_n and ctl_rst_n reach only the first flops of their two-flop reset
# synchronizers and the synchronizers' test-mode bypass gates, ctl_rst_n also the five AXI4-Lite
# handshake outputs (below), and trst_n the TAP flops' asynchronous clears and sets (80 flop
# endpoints a mode on the r26-final database). In shift and capture (test_mode 1) the
# synchronizers are bypassed, and rst_n and ctl_rst_n also reach the synchronous reset logic in
# front of 1,262 flops and a clock gate (1,341 endpoints a mode). We bound each path to one core
# period, which is also the least time the tester leaves between a reset pin's change and the
# next clk edge.
set_max_delay 889.0 -ignore_clock_latency -from $reset_ports
# No clock launches the reset pins. In func and mbist they are asynchronous to every clock and
# enter through synchronizers or clear the TAP flops. In shift and capture the tester holds
# them at their inactive level through every shift and capture cycle, and changes them only in
# a reset sequence with clk and tck stopped (integration notes, resets in test), so no clock
# edge samples them while they change: they have no hold check in any mode.
set_false_path -hold -from $reset_ports
# ctl_rst_n also holds the five AXI4-Lite handshake outputs low through an AND gate each, from
# its fall until the synchronized reset has cleared their flops. The fall is asynchronous to every
# clock, and the chip's AXI4-Lite master is reset by the same pin. In func and mbist the flops are
# still held at 0 by the synchronized reset at the release, so the outputs do not change (the
# testbench checks them low up to edge 3 after every release). In shift and capture the tester
# changes the pin only with the clocks stopped. These paths have no timing check: the bound of
# one core period that the other reset paths get would leave them nothing after the output
# budget.
set handshake_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_arready axil_rvalid}]
set_false_path -from [get_ports ctl_rst_n] -to $handshake_outputs

# tck crossings
set core_clocks [get_clocks {clk ctl_clk}]
# tck is asynchronous to clk, and every crossing into the core goes through a two-flop
# synchronizer or is a bus qualified by one. We bound each to one core period.
set_max_delay 889.0 -ignore_clock_latency -from [get_clocks tck] -to $core_clocks
# The synchronizers take the data at any phase, so there is no hold check
set_false_path -hold -from [get_clocks tck] -to $core_clocks
# MBIST status is held while the TAP captures it behind a synchronized flag. We bound each
# path to one core period.
set_max_delay 889.0 -ignore_clock_latency -from $core_clocks -to [get_clocks tck]
# The held status has no hold check against the asynchronous tck
set_false_path -hold -from $core_clocks -to [get_clocks tck]
