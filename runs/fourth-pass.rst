Fourth pass: AXI4-Lite outputs after power-up, delay cells for hold, slew and the ECO's flops
=============================================================================================

The third layout (``r31-place`` to ``r37-signoff``) ended SIGNOFF OPEN on gatesim, slack, clocks
and electrical, with channel 1 over its density budget on the final database. This record covers
the trials on its databases and the fourth layout that followed.

RTL: the AXI4-Lite handshake outputs
------------------------------------

In ``r37-signoff`` every bench run on the final netlist failed from the third random start with
``axil_bvalid without an accepted write (core cycle 6)``. Since ``6c04c79`` the five handshake
outputs came straight from flops with a synchronous reset, so after power-up they showed their
start values until ``ctl_rst_n`` had passed its synchronizer. At ``8ae2807`` each output is its
flop ANDed with the ``ctl_rst_n`` pin, in every mode, and the handshakes inside use the flops, so
that the pin reaches no flop unsynchronized.

The bench now checks the five outputs for exactly 0 from the first core edge of a run and from
the first edge after every fall of the pin, up to edge 3 after the release (``2065b96``). On the
RTL before the change it fails in Verilator in 49 of 60 runs (the 12 tests from zeros, from ones
and from random seeds 1 to 3), for example::

   BENCH FAIL AXI4-Lite awready 1 wready 0 bvalid 0 arready 0 rvalid 1 with the control domain in reset (core cycle 1, test ctl_reset)

and in four-state Icarus on a reduced harness with the outputs at X at edge 1. The changed RTL
passes all 60 runs. With the old check the bench had passed all 60 on the old RTL, since the
window started at core cycle 12. ``make function`` on the new RTL: bench 16 of 16, 98.4% of
lines and 96.2% of branches, mutants 28 of 30 (all) and 18 of 20 (control), none surviving in
``ctl_regs``. Mutants that drop the gate of ``axil_bvalid`` or ``axil_rvalid`` (made by hand)
survived until a scenario with a response held on the port across a control reset was added.

A weakness found with it: a write that the master still holds while the pin falls acts on the
registers at edges 1 and 2, although the port never shows ready. Writes to ``MBIST_CTRL`` and
``ERR_CLEAR`` then reach the core domain, which is not reset, and a master that keeps the write
after the release has it taken again. The interface document requires the master to be reset
with the pin.

The path from the pin to the outputs first had a bound of one ``ctl_clk`` period. The early check
on the fourth placement failed the specification's limit on ``set_max_delay`` (1.778 ns against
0.889), and a bound of 0.889 ns leaves nothing after the outputs' budget, so the path is a false
path with its reason (``49191b4``). The layout was built with the bound, which changes nothing in
it, since those paths had 889 ps of budget and under 100 ps of delay.

r38-hold-trial: delay cells for hold
------------------------------------

Channel 1 went from 54.9% at placement to 64.6% after the tree and 67.2% after global route on
the third layout. The tree and global-route repairs put 1,557 ``BUFx2`` hold buffers into it,
in front of the weight macros' inputs. The platform bars the delay cells ``HB1xp67`` to
``HB4xp67`` with every other xp cell. At FF, ``HB4xp67`` gives 33.8 ps in 0.378 um of row against
12.8 ps in 0.27 um for ``BUFx2`` (Liberty, smallest load). On ``r32-cts``'s database, with every
hold buffer removed and FF hold repaired again at 15 ps of margin:

=================================== =============== ===============
Cells allowed                       hold buffers    area (um2)
=================================== =============== ===============
platform list (``BUFx2``)           7,341           535.2
delay cells freed (``HB4xp67``)     3,598           367.2
=================================== =============== ===============

From the tree on, the flow's dont-use list frees the four delay cells (``422e090``).

r39-eco-trial: the ECO's flops and slew
---------------------------------------

On the router database of the third layout (``r36-final``'s ``5_3_fillcell.odb``), with the ECO
of ``aa23088`` and then the final stage and sign-off's slack and electrical checks:

* The slew misses lie on two nets only, both buffered in placement. ``u_llr_gen/u_llr_calc/net13565``
  is driven by a ``BUFx24`` (SLVT) with a fanout of 118 and 88 um of M2 and M3 in a 7.6 x 21.7 um
  box, and reads 16 ps at the driver and up to 366 ps at its loads at FF. ``u_wgt_loader/net10693``
  (``BUFx10``, fanout 72, 130 um) reads 329 ps. The limit is Liberty's ``max_transition`` of 320 ps.
  FF is worse than SS because the same wires meet about 20% more input pin capacitance there.
  Global route read 219 ps (FF) and 202 ps (SS) on the first net, so its repair at 20% slew margin
  left it.
* Threshold swaps cannot close them. The best case (driver SLVT, every load RVT) reads 356 ps at
  FF. The ECO's slew move tries it and keeps nothing::

     slew u_llr_gen/u_llr_calc/net13565: 365.7 ps, not fixed by swaps (355.9 ps at best)
     slew u_wgt_loader/net10693: 329.2 ps, not fixed by swaps (325.3 ps at best)

  The repair after global route now keeps 45% of slew margin, derived from the ratio of 1.67
  between the extracted and the estimated slew (``flow/backend.mk``).
* Hold at FF: where no gate between two flops can be slowed, the hold round swaps the launching
  flop to RVT. It swapped ``u_wgt_loader/wmem_wdata[384]`` (``SDFHx1``), and sign-off's slack check
  then read hold at FF +2.437 ps (was -0.023). Setup and every other slack item were unchanged.

r40-tree-trial: spread clock leaves
-----------------------------------

Behind a clock gate the tree builder can leave a leaf buffer at its H-tree tap, far from some of
its registers. In ``r36-final`` the failing leaf of the loader's ``g_write[3]`` write clock had 8
registers within 2 um of its driver and a ninth 82 um west (99 um of wire), and read 89.0 ps at TT
after extraction. Every leaf whose farthest clock pin was within 30 um of its driver read at most
27 ps, while leaves reaching 45 um or more read 25 to 89 ps. The tree stage now gives clock pins
more than 30 um from their driver a buffer of their own by their group, fed from the driver's
input, moves a driver with no pin near it onto its registers, and joins outlying registers of
the register tree to the nearest leaf (``69adbb4``). On ``r31-place``'s placement:

=============================================== =============== ===============
Figure                                          r32-cts         r40-tree-trial
=============================================== =============== ===============
worst clock-pin slew after the tree, TT / SS    72.1 / 74.8 ps  25.5 / 31.3 ps
worst after a global route, TT / SS             123.5 / 125.9   30.3 / 36.2
leaves over 50 / 60 ps after global route, TT   5 / 3           0 / 0
registers' mean arrival, SS / FF                405.6 / 247.3   405.6 / 247.3
spread of gated registers, SS                   39.2            29.5
port registers against the mean, SS             +22.4 / -15.6   +21.1 / -16.9
=============================================== =============== ===============

The step came after the fourth layout's tree had been built, so it is not in that layout.

r41-place to r46-final: the fourth layout
-----------------------------------------

Inputs: the RTL and constraints of ``8ae2807`` for synthesis to placement, ``2065b96`` for the
tree (with the delay cells of ``422e090``), ``aa23088`` for global route (45% slew margin, the new
ECO) and ``ebdb5d2`` for detailed route, ECO and final. Stages ran one by one from a clean
worktree of those commits into one build folder (``FLOW_CORES`` 8, 12 for detailed route).

============================ ============ ============ ============
Figure                       r36-final    r46-final    target
============================ ============ ============ ============
router markers               0            0            0
setup at SS (ps)             +4.2         +4.1         >= 0
hold at FF (ps)              -0.02        +7.8         >= 0
hold at SS (ps)              +9.5         +24.7        >= 0
slew over 320 ps (SS / FF)   31 / 71      0 / 0        0
hold buffers (tree, grt)     7,547        2,176
registers' mean arrival SS   405.1        356.1
port registers' mean SS      416.1        357.1
macros' mean arrival SS      428.2        378.9
cells after routing          83,988       81,229
densest region (final)       67.2%        61.7%        65%
============================ ============ ============ ============

Timing figures are the final stage's one-corner sessions on its own extraction; sign-off's are
in ``r47-signoff`` below.

Placement (``r41-place``, 47 min 50 s with synthesis, other work sharing the cores): setup
+16.1 ps on the estimate, 74,599 cells, channel 1 at 53.5%. The placement's drop estimate at
1.25 times read VDD 3.38% and VSS 3.29% (2.93% and 2.60% on ``r31-place``) with a logic activity
of 0.036 against 0.032; we did not look further, since sign-off's drop uses the power of the
final netlist.

Tree (``r42-cts``, 10 min 16 s): 2,137 hold buffers in the tree step and 35 in the ``ctl_clk``
sessions, nearly all ``HB4xp67``, against 5,387 and 142 ``BUFx2`` on the third layout. Channel 1
reads 60.1% (64.6% before). The registers' mean arrival read 354.2 ps at SS, 51 ps below the
third tree. The tree was built with the same script and settings. On the final databases the fourth tree
has 10 buffer levels from the clk pin to 7,283 registers and 9 to 1,021, while the third had 12
to 7,892 and 11 to 262 (972 against 993 ``BUFx12``). Two levels of ``BUFx12`` make the difference;
why the builder chose fewer levels on this placement we have not traced.

Global route (``r43-grt``, 48 min 22 s): no overflow. The repair at 45% slew margin buffered 383
nets (762 buffers) and resized 173 cells. Its setup repair began at -64.8 ps (the loader's
``beat_index``, then the lanes' products) against -44.4 ps on the third layout, and reached
+14.97 ps after 1,506 resizes and 244 buffers. We did not measure how much of the start the
slew buffers cost. Hold at 15 ps of margin stayed at +9.3 ps on the weight port
(``u_wgt_loader/beat_data[68]``) with 4 buffers (``RSZ-0064``).

Detailed route (``r44-route``, 1 h 30 min on 12 threads, 32 GB): 23,304 violations after the
first pass and 0 after the last, 447,837 um of wire.

ECO (``r45-eco``, 7 min)::

   before (slow): setup WNS -8.6 ps, TNS -13.4 ps; hold WNS 24.7 ps, TNS 0.0 ps; 0 slew violations
   after (slow): setup WNS 4.1 ps, TNS 0.0 ps; hold WNS 24.7 ps, TNS 0.0 ps; 0 slew violations
   swaps written: 16; SLVT 3.8% of cells; routed nets without wires: 0
   before (fast): setup WNS 110.5 ps, TNS 0.0 ps; hold WNS 7.8 ps, TNS 0.0 ps; 0 slew violations
   hold round 1: 0 endpoints under 2 ps, 0 cells swapped to RVT

Final (``r46-final``, 11 min).

The floorplan rules pass on the final database, with channel 1 at 61.7% (67.2% on the third
layout) and the whole core at 54.3%.

r47-signoff and r48-signoff
---------------------------

The sign-off steps of ``make signoff`` ran one by one at ``d2db0c1`` (``run_signoff`` order:
views, the whole sign-off run with ``--record``, the drop per rail, the floorplan rules on the
final database, the netlist checks, the Liberty check). ``make signoff`` itself would have built
every stage again, since the constraints changed after the layout (``49191b4``). The run
``r47-signoff``::

   OPEN  clocks       40 of 44 items passed, 1320 s
           fail slew/func/TT: 72.843 ps (at most 60), u_wgt_loader/wmem_wdata[235]$_DFF_P_/CLK; 7 of 8404 pins over
   SIGNOFF FAIL walnut_llr (not signed off): 23 passed; failed: gatesim, slack, electrical; open: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Gatesim, slack and electrical failed only on their pending rows, under which nothing failed any
more. ``lock`` was not applicable because the worktree the run started from had no lock folder
beside it. With the pending rows removed (``e7334de``), ``r48-signoff`` ran the whole check again
from a worktree beside the lock folder::

   PASS  lock         2 of 2 items passed, 0 s
   OPEN  clocks       40 of 44 items passed, 1334 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF OPEN walnut_llr (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

============================== ============ ============ ============
Figure                         r37-signoff  r47-signoff  target
============================== ============ ============ ============
setup at SS (ps)               +4.2         +9.0         >= 0
hold at FF (ps)                -0.02        +6.6         >= 0
hold at TT (ps)                +6.2         +14.0        >= 0
hold at SS (ps)                +9.5         +24.7        >= 0
slew pins over 320 ps          31 to 71     0            0
clock-pin slew at TT (ps)      89.0 (2)     72.8 (7)     60
port skew (ps)                 35.0         13.6         44.5
clock arrival at SS (ps)       405.1        356.9
gatesim runs passing           12 of 24     24 of 24     24
drop at 1.25 x, VDD (%)        2.04         1.97         3
drop at 1.25 x, VSS (%)        2.29         2.28         3
power (mW)                     141.2        141.0
cells on the final database    84,138       81,379
wire (um)                      451,068      447,837
============================== ============ ============ ============

The seven clock pins over the limit are the registers of one gated leaf of the loader's
``g_write[1]`` write clock. Its ``BUFx12`` stands at (123.2, 122.6) um and all seven registers sit
41 to 47 um west of it, the case that the tree step of ``69adbb4`` moves the driver for. The
worst setup path is the weight port (``wgt_tvalid`` to ``u_wgt_loader/beat_data[23]``), and the
worst FF hold path the same port into ``beat_data[68]``.

Own checks on ``r46-final``: the drop per rail passes (VDD 1.97%, VSS 2.28% at 1.25 times), the
floorplan rules pass, the scan shift passes through all 16 chains (520 or 521 flops each, 649
shifts), the four-state simulation passes (control outputs known from cycle 16 of reset) and the
SINR latency is 15 cycles against 18. The Liberty check (``make liberty-check``) agrees with the
block's own timing within 0.74 ps at SS and 0.64 ps at FF for every port group, without derates::

   Liberty check at SS: walnut_llr_SS.lib against 6_final.odb, mode func, limit 3.0 ps
   wgt             39.59      39.86       0.27      46.45      46.45       0.00
   tap           4841.57    4842.31       0.74      23.03      23.03       0.00

The committed views are the LEF abstract (90,174 bytes) and the Liberty models for SS (363,939
bytes) and FF (363,218 bytes), and ``signoff run --only rebuilt`` passes on them (3 of 3).

Not done in this pass: ``make signoff`` in one go from a clean checkout, and the release run.

r49-eco-clock-trial: moving the leaf driver on the routed database
------------------------------------------------------------------

On a copy of ``r45-eco``'s database (``5_route.odb``) a scratch session moved the driver of the
failing leaf onto its seven registers and routed again: fillers removed, an incremental global
route started, every other cell locked around ``detailed_placement``, the wires of the driver's
two nets destroyed, then ``detailed_route`` with the route stage's options on 8 threads. The
driver moved from (123.2, 122.6) to (84.1, 119.3) um. The router again assigned tracks to every
wire of the block (335,991 vertical), but its first pass stood at 139 violations at 80%, where
``r25-eco`` and ``r30-eco-trials`` stood at some 857,000 at 30%. The run had not finished when
this record was written, so neither its routing result nor its clock slew is known, and the
script is not in the flow.
