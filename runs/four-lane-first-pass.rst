Four-lane first pass
====================

The four-lane derivative is release 1.1 with ``LANES`` = 4, built from a patched copy of the
sources and the flow (``make four-lane-source``) on an outline of its own. This pass took it from
the RTL to GDS and through ``signoff run signoff/walnut_llr_4lane.toml`` in every mode and corner.
Two flow runs decided it: ``r62`` with the first floorplan, which stopped in global route, and
``r64`` from a clean clone after the floorplan changes that ``r62`` and the plan's review called
for.

Function
--------

``make four-lane-function`` (``r62-function``) ran the sign-off tool's lock, design, bench,
coverage and mutant checks on the four-lane RTL::

   PASS  bench        16 of 16 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 27 s
   PASS  mutants      2 of 2 items passed, 118 s
   figures: bench_re_cycles=8 bench_lanes=4 bench_re_throughput_mps=140.6 ...

Coverage was 98.4% of lines and 96.2% of branches, and the mutants 28 of 30 and 17 of 20. The
new survivor, a bench gap that only four lanes open, is in ``four-lane-mutants.rst``.

r62: the first floorplan
------------------------

``make four-lane-final FOUR_LANE_CORES=8`` in the working checkout at ``c747dac``. The first
attempt stopped at macro placement (``MPL-0034``, a SINR table outside the core): the top make
file exports 1.0's ``FLOORPLAN_DIE_SIZE``, which the copy's ``?=`` did not override, so the copy
was floorplanned on 1.0's outline. The copy's make now runs without that variable in its
environment, and the second attempt floorplanned the derivative's outline.

Synthesis (``r62-synth``) gave 96,668 cells and 24,835.1 um2 with the macros. The floorplan stage
gave the cell area after the scan swap, 12,687.1 um2, and from it the outline by the 52% rule::

   Cell area after scan swap 12687.1 um2, macros 13202.1 um2, halos 4220.5 um2
   Die 292.302 x 146.070 um, cells at 52.1% of the free area 24374.0 um2

Placement (``r62-place``) began its repair at -69.1 ps on a lane's product register and ended at
+14.7 ps with 96,465 cells in 12,607.5 um2. The tree (``r62-cts``) ended at -13.3 ps at SS on
``g_lane[0].u_cmac_lane/nibble_product``, with hold met at both corners after 3,101 hold buffers.
Region densities, measured with the placement report's own region procedure:

============= ============ ============
Region        r62-place    r62-cts
============= ============ ============
channel 0     36.1%        40.5%
channel 1     57.8%        66.7%
channel 2     55.8%        60.8%
channel 3     40.7%        43.8%
north strip   16.4%        17.8%
south band    56.9%        59.0%
east region   49.7%        52.5%
============= ============ ============

The placer drew the ingress, the SINR unit and the sequencer into channel 1 and the loader into
channel 2, and the tree's hold buffers in front of the weight macros' inputs took channel 1 past
the 65% that the floorplan rules hold on the final database.

Global route stopped after 16 minutes in its setup repair, with a crash in the router's pin
access for the instances that the repair had changed::

   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    ...
    8# drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*, ...>&)
   11# drt::FlexPA::updateDirtyInsts()
   12# drt::TritonRoute::updateDirtyPAData()

We ran the stage again with one thread (``r62-grt-1thread``, 42 minutes), and it crashed at the
same repair iteration (330, ``nibble_product[3][77]`` at -19.4 ps), so it is not a race between
threads but a fault of the tool on this placement. ``r62`` was not continued, because ``r64``
had replaced its floorplan by then. ``r64``'s global route, on another placement, passed the
same repair. The crash stays a risk for any later placement, and the flow has no way around it
but another placement or a route stage without the repair.

The plan's review
-----------------

The plan of the derivative was reviewed as the requirements ask, against the requirements alone
(``doc/design_review.rst``, rows D1 to D6). Its high finding (D1) was that the SINR tables stood
19.9 to 28.3 um east of the last bump column, the geometry of 1.0's first layout whose drop failed
at the tables. The trace of the drop estimate (``drop-estimate.rst``) agrees: with the estimate's
recount of the idle clock power taken off, ``r62-place`` reads VSS 2.99% at table 0 at 1.25
times. D3 (channel 1) is the density above. Commit ``d9b0261`` therefore changed the floorplan
patch in three ways:

=========================== ============================ ==================================
Setting                     r62                          r64
=========================== ============================ ==================================
lane channels from the west 24.0, 24.0, 24.0, 24.0 um    20.0, 28.0, 28.0, 20.0 um
SINR tables                 x = 266.06 to 274.42 um,     x = 251.56 to 259.92 um, against
                            19.9 to 28.3 um east of the  the FIFO's halo, 5.4 to 13.8 um
                            column                       east of the column
logic in the drop estimate  55 mW                        70 mW
=========================== ============================ ==================================

r64: the first full pass, from a clean clone
--------------------------------------------

A fresh clone of ``d9b0261`` with an empty ``build/`` (a link to a folder under ``/var/cache``)
ran ``make four-lane-final FOUR_LANE_CORES=6`` from 15:58 UTC, beside the end of ``r62``. After
global route we stopped it and started the same command with ``FOUR_LANE_CORES=10``, so that the
detailed route had the cores that ``r62`` had left; every stage up to global route was up to
date. The clone then moved to ``079bf60``, which changes no stage input of the derivative, and
ran ``make four-lane-signoff FOUR_LANE_CORES=12``: every stage up to date, then the views, the
sign-off run and the project's own checks.

============================ ============== ===================================================
Stage                        Time           Result
============================ ============== ===================================================
synthesis                    3 min 51 s     96,668 cells, 24,835.1 um2 with the macros
floorplan                    1 min 47 s     292.302 x 146.070 um, tables at x = 251.56
placement (with repair)      23 min 1 s     95,926 cells, 12,558.3 um2, setup +14.7 ps on the
                                            estimate, drop estimate VDD 3.22% and VSS 3.94%
tree                         8 min 52 s     101,615 cells, setup +14.7 ps, hold +11.4 ps (SS)
                                            and +10.0 ps (FF), registers' mean arrival 430.7 ps
global route                 35 min 43 s    no overflow (19.87% of the resource), repair from
                                            1,013 endpoints to setup +6.1 ps, hold +11.3 ps
detailed route               48 min 28 s    0 violations after 27,067, 2,552, 1,608 ... in its
                             (10 threads,   passes, 504,929 um of wire, 997,226 vias
                             38.7 GB)
fill, ECO                    4 min 36 s     nothing to swap: setup +9.1 ps at SS, hold +4.9 ps
                                            at FF, no slew miss
final                        7 min 23 s     104,365 cells, 13,613.4 um2
views                        6 min 34 s     GDS, LEF, Liberty SS and FF with early companions,
                                            SPEF, netlist, SDC per mode
sign-off run and own checks  20 min 40 s
============================ ============== ===================================================

The flow's stages took 2 h 14 min of the 2 h 42 min between the start and the end of the own
checks, the rest being the restart and the wait between the two commands. The detailed route
peaked at 38.7 GB on 10 threads (1.0: 32.1 GB on 12 threads with 81,311 cells). A CI run at
``ecebd6f`` raised the machine's use from 9.0 to 16.8 GB at its peak, so beside CI a route on 10
threads would take 46.5 of the 48 GB. We give the route 8 threads where CI may run beside it; its
peak on 8 threads has not been measured.

Region densities, measured as for ``r62``:

============= ============ ============ ==================
Region        r64-place    r64-cts      r64-final (rules)
============= ============ ============ ==================
channel 0     35.1%        40.5%        42.3%
channel 1     53.4%        59.8%        61.1%
channel 2     56.4%        61.6%        63.0%
channel 3     43.4%        47.1%        48.6%
north strip   11.7%        12.8%        13.1%
south band    57.7%        59.7%        60.6%
east region   47.1%        50.4%        51.9%
============= ============ ============ ==================

Channel 2 now holds the most, since the wider channel drew a little more of the loader, but every
region stays under 65% on the final database. The placer still put most of each lane in the band
below its pair, and the ingress, the SINR unit and the sequencer in channel 1
(``doc/figures/four_lane/units.png``).

Sign-off, ``r64-signoff``
-------------------------

::

   PASS  slack        84 of 84 items passed, 346 s
   PASS  ir           2 of 2 items passed, 687 s
   FAIL  clocks       35 of 44 items passed, 748 s
   SIGNOFF FAIL walnut_llr_4lane (not signed off): 27 passed; failed: clocks, record; not
   applicable: frozen, antenna, rebuilt, levels, faults

=============================== ================================= ==========================
Figure                          r64-signoff                       Limit
=============================== ================================= ==========================
setup at SS                     +7.5 ps in func, mbist, capture;  >= 0
                                +148.2 ps in shift
setup at TT, FF                 +113.7 ps, +165.9 ps (func)       >= 0
hold at FF, SS, TT              +4.9 ps, +11.9 ps, +12.3 ps in    >= 0
                                every mode
clock-pin slew at TT            41.7 ps                           60 ps
port skew at SS (clk)           59.7 ps, 3 of 916 registers over  44.45 ps
power at the power virus        162.8 mW, 106.3 mW in the macros
drop at the power virus         VDD 1.99%, VSS 2.26%              2.4%
drop at 1.25 times              VDD 2.49%, VSS 2.83%              3%
cells (placed, without fill)    104,515, 13,620 um2
router violations, DRC, LVS     0, pass (0 judged markers;        clean
                                284,397 stock markers), pass
bench, gate simulation          12 runs; 24 of 24 on both         pass
                                netlists
coverage, mutants               98.4% lines, 96.2% branches;      90%; 85% and 70%
                                28 of 30, 17 of 20
=============================== ================================= ==========================

The worst setup path at SS runs from the sample port (``smp_tuser[1]``, 356 ps of input delay) to
the ingress's beat registers (``u_smp_ingress/g_entry[0].g_beat[1].beat_value[16]``), since the
placer put the ingress in channel 1, some 70 um east of the west pins. Next come the lanes'
product registers (+17.8 ps). The drop's worst points are a
clock buffer of the loader's gated leaves (VDD, x = 196.5, y = 108.8 um) and the buffer of a FIFO
macro's clock pin beside the SINR tables (VSS, 248.6 and 27.5 um). The tables against the FIFO,
5.4 to 13.8 um east of the bump column, keep VSS at 2.83% of 3% at 1.25 times. ``record`` failed
because ``runs/signoff.csv`` had no row for the derivative. ``r64-record``, the sign-off command
again with ``--record`` on the same layout, wrote the derivative's rows, which are committed, and
ended ``SIGNOFF FAIL ... failed: clocks`` because it started before the pending rows were
committed. ``r64-clocks`` (``--only lock,clocks,record`` after they were) reads the clock check as
open under its row. Its record item failed only because a run limited to those checks gives no
figure to compare.

The clock check fails on port skew alone: the egress registers ``llr_tlast`` and two others by the
east pins arrive 59.7 ps after the mean of the 916 ``clk`` port registers at SS. The registers'
mean arrival is 422 ps at SS (1.0: 357 ps). Which leaf carries the three late registers, and why,
has not been traced. A tree ECO on the routed database that brings them onto an earlier leaf is
the expected fix and was not tried in this pass. The row stands in ``signoff/pending``.

Own checks on the final database
--------------------------------

=============================== ===============================================================
Check                           Result
=============================== ===============================================================
drop per rail at 1.25 times     pass, VDD 2.49%, VSS 2.83% (``scripts/ir_per_rail.py``)
floorplan rules                 pass: regions up to 63.0%, 55.0% of the free rows, SLVT 5.1%,
                                10,432 scan flops on 16 chains, pins on their sides, keep-out
scan shift                      pass: 16 chains, 782 shifts (650 to 654 flops a chain,
                                ``doc/scan_chains_4lane.rst``)
four-state                      pass: control outputs known from cycle 16 of reset
SINR latency                    pass: 15 cycles against 18
Liberty check of the views      fail: 2 of 13 port groups differ by more than 3 ps (smp_out
                                hold -4.26 ps and setup +3.96 ps, axil_out hold -3.91 ps at SS;
                                -5.98 and -5.53 ps of hold at FF)
reset sample settling           570.7 ps at SS to the loader's take toggle
                                (``make four-lane-reset-sample``, ``reset-sample.rst``)
=============================== ===============================================================

The Liberty check's miss is on the early companion models of two output groups, which read up to
6 ps less hold than the block. 1.0's pair passed within 2.04 ps, and why the four-lane models
differ more has not been traced. The row stands in ``signoff/pending``.

Releases 1.0 and 1.1
--------------------

No input of 1.0 or 1.1 changed. ``git diff c5068f5`` on ``rtl``, ``tb``, ``tests``, ``flow``,
``macros``, ``eco``, ``model``, ``views``, ``design.json`` and the 1.0 and 1.1 sign-off files is
empty, and in ``scripts`` it adds ``reset_sample_settling.tcl`` and two unit colours to the
picture script, neither of them a stage input. The top ``Makefile`` gains the include of
``four_lane/four_lane.mk`` and the derivative's CI targets. The stage inputs and settings of 1.0
and 1.1 that make hashes (``FLOW_*_INPUTS``, the DONT_USE lists, the stage settings, the outline,
``ORFS``, ``ECO_*``), printed by ``make --eval`` in a checkout of ``c5068f5`` and in this one, are
the same text but for the checkout's path. We did not build 1.0 or 1.1 again in this pass.

CI
--

``.ci/run`` in a fresh clone of ``9b65aac`` with an empty HOME passed in 11 min 15 s, beside the
global route of ``r64`` (672% of a core on average, its largest process 1.2 GB), and in a fresh
clone of ``ecebd6f`` in 10 min 0 s, beside ``r64-clocks``. It runs the
function checks of 1.0, of the 1.1 patch and of the derivative, and the synthesis, floorplan,
global placement, early check and floorplan rules of 1.0 and of the derivative.

What was not run
----------------

* A tree ECO for the port skew, and any trace of the Liberty check's miss.
* The corrected drop estimate (``drop-estimate.rst``) is not in the place stage.
* The bench change for the new mutant survivor is a patch only, since the bench is locked.
* The derivative's views are built by ``make four-lane-signoff`` and not committed, because they
  are handed off only at its release.
* ``r62`` did not reach detailed route, so there is no sign-off drop of the first table placement.
* The settling time of the control reset's sample flop on the release 1.1 layout, since no 1.1
  database was built on this machine (``reset-sample.rst``).
* The detailed route and a CI run side by side, and the route's peak on 8 threads.
