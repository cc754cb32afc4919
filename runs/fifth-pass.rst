Fifth pass: one make signoff from a clean checkout, and release 1.0
===================================================================

The fourth layout (``r41-place`` to ``r48-signoff``) ended SIGNOFF OPEN on clocks alone: seven
clock pins of one gated leaf of the loader's ``g_write[1]`` write clock read 72.8 ps at TT
against 60, because its tree was built before the tree step of ``69adbb4``. This pass ran the
whole chain once, in one ``make signoff`` from a fresh clone, so that the layout has that tree
step, and then the release run.

r50: make signoff from a clean checkout
---------------------------------------

Command, in a fresh clone of ``114f61d`` with an empty ``build/`` (a link to a folder under
``/var/cache``), started at 10:44 UTC on 15 cores::

   make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record

Every stage ran in that one command, from synthesis to GDS, the ECO and the views, then the
sign-off run and the project's own checks. CI ran beside it for its first 28 minutes (pinned to
3 cores). Stage times (from the logs' dates):

============================ ==============
Stage                        Time
============================ ==============
synthesis                    7 min
floorplan                    3 min
placement (with repair)      44 min
tree (``r50-cts``)           13 min
global route (``r50-grt``)   49 min 30 s
detailed route               1 h 36 min (12 threads, 32.6 GB)
fill, ECO (``r50-eco``)      10 min
final (``r50-final``)        15 min
views                        15 min
sign-off run (``r50-signoff``) 26 min
own checks                   15 min
whole run                    4 h 53 min 35 s
============================ ==============

Placement (``r50-place``) is the same as ``r41-place``, since its inputs did not change: 74,599
cells, 9,691.2 um2, setup +16.1 ps on the estimate, channel 1 at 53.5%, drop estimate VDD 3.38%
and VSS 3.29% at 1.25 times. ``3_place_bump_sources.toml`` equals ``signoff/bump_sources.toml``.

Tree (``r50-cts``): the step of ``69adbb4`` moved 11 leaf drivers of the loader's gated clocks
40 to 56 um onto their registers (among them ``clknet_4_5__leaf_u_wgt_loader/g_write[1].write_clock``,
the leaf that failed in ``r47-signoff``, 42.8 um to its 7 clock pins), gave 8 groups of far clock
pins a buffer of their own and joined 7 outlying registers to a nearer leaf of the register tree.
Each of the 12 macro clock pins got its own buffer beside the pin. 2,139 hold buffers in the tree
step and 36 in the ``ctl_clk`` sessions. The registers' mean arrival read 354.2 ps at SS and
217.1 ps at FF (354.2 and 215.7 for the port registers), as on the fourth tree.

Global route (``r50-grt``): no overflow (21.2% of the routing resource used, M2 38.2%). The
repair at 45% slew margin buffered 362 nets (718 buffers) and resized 167 cells. Its setup repair
began at -91.6 ps (the loader's ``group_valid[90]``) and reached +15.0 ps after 1,410 resizes, 274
buffers and 13 clones; FF hold at 15 ps of margin stayed at +2.6 ps on the loader's ``beat_last``
with 7 buffers (``RSZ-0064``). The stage's report after the legalization and the incremental global
route that follow the repair reads -45.3 ps at SS on a group-valid bit into the loader
(``u_wgt_loader/row_good[7]``), the kind of path that limited setup in ``r28-signoff``. We have
not traced why 60 ps were lost between the repair's last figure and that report; the ECO mended
the routed block by threshold swaps.

Detailed route (``r50-route``, 1 h 36 min on 12 threads): 23,183 violations after the first pass,
2,532, 1,594, 23, 2, 2 and 0 after the seventh; 446,955 um of wire.

ECO (``r50-eco``)::

   before (slow): setup WNS -28.1 ps, TNS -30.5 ps; hold WNS 24.1 ps, TNS 0.0 ps; 1 slew violations
   slew u_wgt_loader/net18891: 327.7 to 300.4 ps (target 304.0), 1 swaps
   after (slow): setup WNS 4.5 ps, TNS 0.0 ps; hold WNS 24.1 ps, TNS 0.0 ps; 0 slew violations
   swaps written: 5; SLVT 3.7% of cells; routed nets without wires: 0
   before (fast): setup WNS 148.8 ps, TNS 0.0 ps; hold WNS 2.7 ps, TNS 0.0 ps; 0 slew violations
   hold round 1: 0 endpoints under 2 ps, 0 cells swapped to RVT

Final (``r50-final``): setup +4.5 ps at SS and hold +2.7 ps at FF in its one-corner sessions,
no slew or capacitance violation, 81,311 cells (10,529.9 um2 without fill and taps).

r50-signoff
-----------

The sign-off run of the same command::

   FAIL  rebuilt      0 of 3 items passed, 1 s
           fail views/walnut_llr.lef: differs from build/views/walnut_llr.lef
   FAIL  clocks       44 of 45 items passed, 1481 s
           fail pending/*: nothing fails under the pending row walnut_llr:clocks: remove the row
   SIGNOFF FAIL walnut_llr (not signed off): 27 passed; failed: clocks, rebuilt; not applicable: frozen, antenna, levels, faults, record

Both failures were expected from the commit the run started at. The committed views were still
those of ``r46-final``, and the pending row for clock-pin slew had nothing under it any more,
since the worst clock pin read 22.7 ps at TT. Every other check passed. ``record`` was not
applicable because the run wrote ``runs/signoff.csv`` (``--record``).

============================== ============ ============ ============
Figure                         r47-signoff  r50-signoff  target
============================== ============ ============ ============
setup at SS (ps)               +9.0         +4.5         >= 0
hold at FF (ps)                +6.6         +3.9         >= 0
hold at TT (ps)                +14.0        +14.6        >= 0
hold at SS (ps)                +24.7        +24.1        >= 0
clock-pin slew at TT (ps)      72.8 (7)     22.7         60
port skew (ps)                 13.6         18.4         44.5
clock arrival at SS (ps)       356.9        357.1
slew pins over 320 ps          0            0            0
gatesim runs passing           24 of 24     24 of 24     24
drop at 1.25 x, VDD (%)        1.97         1.97         3
drop at 1.25 x, VSS (%)        2.28         2.28         3
power (mW)                     141.0        141.0
cells on the final database    81,379       81,311
wire (um)                      447,837      446,956
router markers                 0            0            0
============================== ============ ============ ============

The worst setup path is again the weight port into the loader, and the worst FF hold lies at
+3.9 ps in every mode. The drop per rail is the same to 0.01% as on the fourth layout, since the
grid, the macros and the power are the same (VDD worst at (247.0, 51.7) um by SINR table 1, VSS
at (247.0, 17.7) um by SINR table 0).

Own checks of the same command on ``r50-final``: the drop per rail passes, the floorplan rules
pass (channel 1 at 61.4%, the whole core at 54.3%, SLVT 3.7%), scan shift passes through all 16
chains (520 or 521 flops each, 649 shifts), the four-state simulation passes (control outputs
known from cycle 16 of reset) and the SINR latency is 15 cycles against 18.

The Liberty check fails. Setup agrees within 0.74 ps in every group at both corners, but hold
does not::

   Liberty check at SS: walnut_llr_SS.lib against 6_final.odb, mode func, limit 3.0 ps
   group           setup       view difference       hold       view difference
   scan           226.79     226.79      -0.00      70.84      85.04      14.20 differs
   FAIL: 1 of 7 groups differ by more than 3.0 ps

   Liberty check at FF: walnut_llr_FF.lib against 6_final.odb, mode func, limit 3.0 ps
   llr            264.56     264.56       0.00      45.90      56.44      10.55 differs
   scan           310.48     310.48      -0.00      20.01      27.87       7.87 differs
   FAIL: 2 of 7 groups differ by more than 3.0 ps

The view is optimistic on hold at the scan ports (by 14.2 ps at SS and 7.9 ps at FF) and at the
LLR ports at FF (10.6 ps). On ``r46-final`` every group agreed within 0.74 ps with the same
scripts.

Every failing figure is an output hold, at ``scan_out`` and ``llr_tdata``, and every input
agrees exactly. The model writer fills each output's clock-to-output arc from the late arrival
alone. Without derates the block's early arrival at those outputs is 14 to 22 ps below the late
one at SS and 7 to 12 ps at FF, because STA takes the low end of the kit's pin capacitance ranges
(for example 0.344 to 0.461 fF at a ``SDFHx1`` clock pin) for early paths, and 1 to 4% per stage
adds up over the ten stages of the clock tree. At SS, 10.9 ps of the 14.6 ps at ``scan_out[13]``
is the clock's arrival at the launching flop (309.5 against 320.4 ps). The LLR outputs are as far
off at SS, but there the group's worst hold is the input ``llr_tready``, which hides them. Why the
fourth layout's models agreed within 0.74 ps was not established. The fix is an early companion
model for each corner, with each output arc shifted by the measured early-late difference and
read with ``read_liberty -min``, and a check that compares inputs and outputs apart. A trial on
``scan_out[13]`` at SS gave the block's 70.84 ps with setup unchanged. It is not built yet.

Until the companion model exists, a chip team must not trust the model's hold figures at the
block's outputs. The miss is listed
in ``signoff/pending`` under ``liberty_check``, and ``make signoff`` exits with an error because
of it.

r51-release
-----------

At ``25e95c9`` (the views of ``r50-final``, the record of ``r50-signoff`` and an empty
``signoff/pending``) a fresh clone at the same path, with ``build/`` linked to the same folder,
ran::

   make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--release

Every stage was up to date, since no stage input differs between ``114f61d`` and ``25e95c9``, so
the command ran the sign-off steps only.

::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  ir           2 of 2 items passed, 1600 s
   PASS  drc          3 of 3 items passed, 1705 s
   PASS  clocks       44 of 44 items passed, 1731 s
   PASS  record       29 of 29 items passed, 0 s
   SIGNOFF PASS walnut_llr: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of ``r50-signoff`` (setup +4.5 ps at SS, hold +3.9 ps at FF, worst
clock-pin slew 22.7 ps, port skew 18.4 ps, drop 1.97% and 2.28% at 1.25 times, 141.0 mW). The
DRC deck left 248,569 markers in 19 rules that it does not judge (247,410 in 17 in
``r28-signoff``); their breakdown was not redone. The drop maps in ``doc/figures`` are drawn from
this run.

The own checks of the same command gave the same results as in ``r50``. The drop per rail, the
floorplan rules, scan shift (16 chains, 649 shifts), the four-state simulation and the SINR
latency (15 cycles) pass, and the Liberty check fails with the same figures. The whole command
took 43 min 12 s and exited with status 2.

The sign-off command gives SIGNOFF PASS at the release commit. The project's own Liberty check
in the same ``make signoff`` fails as in ``r50``, so the command exits with an error, release 1.0
is not tagged and the hand-off views are not complete. Not done in this pass: the early companion
Liberty models, and a new breakdown of the unjudged DRC markers.
