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

Tree, global route and detailed route (``r15-cts`` to ``r17-route``)
--------------------------------------------------------------------

``make cts`` and ``make grt`` (commit ``f26dee0``, 8 threads, 34 min 33 s together) and
``make route FLOW_CORES=12`` (1 h 52 min, 33 GB at its peak):

============  ==========================================================================
Run           Result
============  ==========================================================================
r15-cts       83,482 cells, 10,582 um2. One corner at a time: slow setup +5.6 ps, hold +17.6
              ps slow and +10.0 ps fast. Mean arrival at the slow corner: registers 419.7 ps
              (394.3 to 453.0), registers on port paths 423.3 ps (400.8 to 454.1), ``ctl_clk``
              registers 423.6 ps, macros 453.3 ps (430.3 to 495.0). 20 clock-gate delay
              buffers. The two layer-0 weight macros are 62.0 and 46.7 um from their leaf
              buffers (no registers at the top of channel 0).
r16-grt       no overflow (M2 38.9%, M3 33.7%, M4 17.1%, M5 7.9%, M6 18.8%, M7 0.8%); setup
              -2.0 ps, TNS -2.5 ps at the slow corner after the repair; 83,855 cells,
              10,613 um2
r17-route     23,224 violations after the first iteration, 2,647 after the second, 7 after
              the fifth, and 1 from the eleventh to the last (64th): an M4 spacing fault
              between the wire of ``bist_fifo_rdata[64]`` and a pin of
              ``u_llr_buffer/u_sram_low/u_macro`` at (224.34, 62.06) um. Wire length
              440,501 um, 800,159 vias.
============  ==========================================================================

The one routing fault is left for an ECO on the routed database (the net's wire destroyed and
routed again), which the next pass makes a scripted stage.

Final database (``r18-final``)
------------------------------

``make final`` (12 min 28 s): fill, the flow's final report, GDS, and the stage summary with
one corner loaded at a time on the extracted parasitics (``flow/scripts/corner_report.tcl``):

==========================  ===================  ===================
Figure                      slow (SS, max RC)    fast (FF, min RC)
==========================  ===================  ===================
setup WNS, TNS (func SDC)   -15.5 ps, -86.3 ps   +148.7 ps, 0
hold WNS                    +15.4 ps             +2.1 ps
slew violations             44                   65
registers, mean (range)     382.5 (361.1-416.0)  236.7 (223.6-261.4)
port registers              395.1 (366.0-410.5)  243.3 (225.1-256.7)
gated registers             392.5 (371.7-411.6)  239.9 (225.6-259.4)
``ctl_clk`` registers       393.4 (391.2-397.3)  235.2 (233.6-238.6)
macros                      418.0 (394.7-453.7)  263.9 (245.7-299.5)
==========================  ===================  ===================

Arrivals are in ps; insertion delay is the mean and skew the range of each group. Setup lost
13.5 ps from global route to the extracted layout. The worst endpoints are the lane's
``imag_sum`` bits (-15.5 ps, ``g_lane[1]``) and the sample ingress beat registers behind the new
multiplexers (-6.6 ps), both to be repaired by an ECO on the routed database.

Whole sign-off run (``r19-signoff``)
------------------------------------

``signoff run signoff/walnut_llr.toml`` on the final database of ``r18-final``. A first whole run
(with ``--record``, which wrote ``runs/signoff.csv``) took 27 min 21 s and ended in SIGNOFF FAIL
only because ``signoff/pending`` still held the rows written before routing for checks that now
pass (placement, macros, grid, antenna, power, DRC, LVS, corners, parasitics, record); it
said ``fail pending/*: nothing fails under the pending row ...: remove the row`` for each. The
rows were rewritten from its results and the run repeated on the same layout (28 min), which
is ``r19-signoff``:

.. code-block:: text

   SIGNOFF OPEN walnut_llr (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The tool's own lines for what fails (first run, the same in the second):

.. code-block:: text

   OPEN  routing      4 of 5 items passed
         fail rules/Metal_Spacing/M4: 1 ... bist_fifo_rdata[64] and inst:u_llr_buffer/u_sram_low/u_macro at 224.348 62.088 um
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.5716 % (at most 2.4), 18 mV at u_sinr_table[1].u_sram/u_macro (267.926, 51.648)
         fail drop/VSS: 3.334 % (at most 2.4), 23.3 mV at u_sinr_table[0].u_sram/u_macro (267.926, 17.664)
   OPEN  electrical   13 of 25 items passed
         fail slew/func/SS: 44 pins over; worst u_wgt_loader/_12458_/B 0.3754 ns (at most 0.32)
   OPEN  slack        75 of 84 items passed
         fail setup/func/SS: -0.015514 ns ... g_lane[1].u_cmac_lane/stage_first[5]$_DFF_P_/QN to g_lane[1].u_cmac_lane/imag_sum[29]$_DFFE_PP_/D; 7 of 18276 endpoints miss
         fail output_setup/shift/SS: -4.3427 ns (at least 0), ctl_rst_n to axil_awready; 5 of 184 endpoints miss
         fail output_setup/capture/SS: -0.23173 ns (at least 0), ctl_rst_n to axil_awready; 5 of 184 endpoints miss
   OPEN  clocks       40 of 44 items passed
         fail slew/func/TT: 67.037 ps (at most 60), u_llr_gen/queue_entry[171]$_DFFE_PP_/CLK; 8 of 8404 pins over

Failing checks by class:

=================  ==========================================================================
Class              Result
=================  ==========================================================================
setup              func, mbist and capture at SS: -15.5 ps, 7 endpoints (41.7 ps in all);
                   shift at SS, TT and FF: -4.34, -4.27 and -4.23 ns output setup from
                   ``ctl_rst_n`` to the five AXI4-Lite ready and valid outputs; capture: -0.23,
                   -0.16 and -0.12 ns on the same outputs. TT and FF setup otherwise pass.
hold               passes in every mode and corner (worst +2.1 ps at FF)
electrical         slew over 0.32 ns at 44 (SS), 54 (TT) and 65 (FF) pins in every mode, all on
                   a fanout-87 net of the loader driven by one BUFx24; capacitance passes
clocks             clock-pin slew at TT 67.0 ps against 60 ps at 8 of 8,404 pins; port
                   registers lie within the limit of their mean at every corner
routing            1 marker (M4 spacing at a FIFO macro pin); no opens or shorts
antenna            not applicable (ASAP7 has no antenna rules)
DRC                passes on the 79 windows the deck ran; 236,895 markers in 18 rules that the
                   tool does not judge (mostly ``V7.M8.AUX.2`` and ``V6.M7.AUX.2``)
LVS                passes (pins and ports on their nets; macros as black boxes, no device
                   extraction on ASAP7)
drop               VDD 2.57%, VSS 3.33% at 141.5 mW against 2.4%; per rail at 1.25 times:
                   VDD 3.21%, VSS 4.17% against 3% (``scripts/ir_per_rail.py``)
=================  ==========================================================================

The cause of the drop miss: sign-off charges each macro its Liberty power plus the
specification's estimate (141.5 mW in all, against 115 mW in the placement estimate at 1.25
times), and the two SINR table macros stand against the east edge, 31 um east of the last bump
column, where their 3 mW each come up through the 0.12 um M5 straps. The placement estimate
charged the tables only the larger of the two, so it read the east edge low.

The project's own checks on the final database: ``scripts/check_floorplan.tcl`` passes outline,
macros, rows, keep-out (no cells, no M1 to M7 shapes), supplies, layers, pins, utilization (54.3%
of the free rows), SLVT (2.3%) and scan, and fails the density of channel 1 (66.7% against 65%:
the tree and hold buffers added 12.7 points after placement). ``make netlist-checks`` on the final
netlist: ``SCAN SHIFT PASS: 16 chains, 649 shifts`` and ``FOUR STATE PASS: control outputs known
from cycle 16 of reset to 64 cycles after release``.

What to fix first, in order: the RTL of the AXI4-Lite ready and valid outputs (plain flops, the
reset clearing them), which removes the test-mode output paths; the SINR tables moved west under
the bump column, or a denser M5 over them, with the placement estimate charging macros as sign-off
does; an ECO stage on the routed database for the setup misses, the loader's slew, the clock slew
and the one routing marker.
