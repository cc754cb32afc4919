First full pass: frozen RTL to GDS and sign-off
===============================================

These runs took the frozen RTL (commit ``6194f39`` and later flow commits) from synthesis to GDS
and through the whole sign-off run. Each stage ran from a clean ``build/`` with the commit named
in ``README.rst`` of this folder. Thread counts: 8 for synthesis to global route, as pinned in
``flow/flow.mk``; detailed route as stated below.

Clock-gate enables from the ports (RTL change before the freeze)
----------------------------------------------------------------

In ``r09-grt`` the worst setup path was the clock-gating check from ``wgt_tvalid`` to the enable
of ``u_wgt_loader/u_beat_gate`` (-49.7 ps); the sample port's gates missed by 12 to 21 ps. The
gate's clock pin sits early in the tree (242 ps against a register mean of 392 ps), while the port
budget counts from the register mean, and the ICG's setup is 98.7 ps. The gates now open on flops
alone (``wgt_tready``, ``smp_tready`` and the fill state) and the port's valid selects the new beat
behind the gate, which costs one multiplexer per gated bit. Assertions hold every write inside its
gate's opening; on a copy with a narrowed opening they fired (``own-checks.rst``).

Trial placement, tree and global route on the old grid (``r11`` to ``r13``)
------------------------------------------------------------------------------

``make place``, ``make cts`` and ``make grt`` on commit ``6194f39`` with the grid of ``r07-place``:

============  ==========================================================================
Run           Result
============  ==========================================================================
r11-place     73,282 -> 74,759 cells, 9,716 um2; WNS -2.1 ps, TNS -14.1 ps; die 273.186 x
              136.350 um; drop estimate VDD 2.76%, VSS 3.06% (over the 3% limit)
r12-cts       slow setup -1.1 ps (was -46.3 ps in ``r08-cts``), hold +17.4 ps slow and +10.0 ps
              fast, each corner alone; 83,619 cells, 10,586 um2; 15 min 41 s
r13-grt       no overflow (M2 38.4%, M3 33.4%, M6 17.4%, M7 1.0%), 562,928 um; setup -25.3 ps
              before the repair, -0.7 ps after it, on the lane products
              (``g_lane[*].u_cmac_lane/nibble_product``) and the LLR metrics
              (``u_llr_gen/u_llr_calc/metric_part``); 21 min 35 s
============  ==========================================================================

The clock-gating paths are gone from the worst list. The loss of about 24 ps from the tree to
global route on the datapath led to a setup margin of 20 ps in the placement repair and 15 ps in
the repair after the tree.

The two-corner hold figures of ``r13-grt`` (-99.5 ps slow, -151.0 ps fast) are all scan inputs fed
by ``ctl_clk`` registers, whose latency the two-corner session mixes; with one corner loaded the
``ctl_clk`` registers arrive 8 to 11 ps after the ``clk`` registers, so these are not real misses.
Hold is judged from the one-corner reports.

The trial netlist could not be read by the sign-off tool: the clock-gate delay buffers and their
nets had the same names (``clock_gate_delay_1``), and Yosys refused the netlist. They are now
named ``clock_gate_delay_N_buf`` and ``clock_gate_delay_N_net``.

Grid
----

The drop estimate of ``r11-place`` passed the limit on VSS (3.06%, at the SINR table macro on the
east edge) and left 0.24% on VDD. Variants of the grid were laid on that placed database in
scratch sessions (the grid ripped up and built again, then ``flow/scripts/ir_estimate.tcl``),
at 1.25 times the estimated power (37.5 mW of logic and the SRAM estimates):

=========================================================  ========  ========
Variant                                                    VDD       VSS
=========================================================  ========  ========
grid of ``r07-place`` (M5, M6, M7 at 5.4 um)               2.75%     3.00%
M7 at 2.7 um                                               2.68%     2.67%
M5 at 2.7 um over the macros                               2.73%     2.86%
M8 and M9 straps 2.0 um wide, 0.6 um apart                 2.63%     2.45%
M6 at 2.7 um                                               2.68%     2.54%
M6 and M7 at 2.7 um                                        2.62%     2.39%
=========================================================  ========  ========

The wider M8 and M9 straps break the technology's wide-metal spacing (1.0 um beside straps of
1 um and more), so they were not taken. M6 and M7 at 2.7 um were taken: they carry 17% and 1% of
the signal demand at global route. ``flow/scripts/pdn.tcl`` has them from the floorplan on.

Placement on the final grid (``r14-place``)
-------------------------------------------

``make place`` (floorplan and placement, 37 min 4 s), commit ``0a7fdad`` with the placement
margin of ``f26dee0``:

* 74,742 cells, 9,716 um2 (9,856 um2 with taps, 49.7% of the free rows), SLVT 0.7%.
* Setup WNS +1.0 ps, TNS 0 at the slow corner with ideal clocks.
* Drop estimate at 1.25 times the estimated power: VDD 18.4 mV (2.63%) and VSS 17.4 mV (2.49%),
  both worst at ``u_wgt_loader/g_write[3].u_write_gate/u_icg`` (175.3, 115.8 um).
* ``scripts/check_floorplan.tcl``: all items pass (regions 22.3% to 56.2%).
