Third pass: estimates, ECO, macro gaps and the macros' own clock buffers
=======================================================================

The second layout (``r21-place`` to ``r28-signoff``) ended SIGNOFF OPEN on routing, slack and
clocks. This record covers what we measured on it first and the third layout that followed.

r29-estimate: the estimates before routing against extraction
-------------------------------------------------------------

Inputs: the databases of ``r22-cts`` (tree), ``r23-grt`` (global route) and ``r26-final`` with
its extracted parasitics, copied aside before the third layout overwrote them, timed with
``flow/scripts/estimate_check.tcl`` one stage and one corner a session and compared by
``scripts/estimate_table.py`` (the ``make estimate-check`` target does both on the current
build). The trial values of the fit came from the same script with ``CHECK_CLOCK_RC`` and
``CHECK_LAYER_SCALE``.

From global route to extraction the registers' mean clock arrival fell by 52.1 ps at SS and
31.2 ps at FF. Per net, the global-route estimate gave the 1,087 clock nets 1.29 times their
extracted wire capacitance, and a sample of 4,198 signal nets 1.20 times. The tree step (placement
estimate with M5's values for the clock) read 37 ps (SS) and 21 ps (FF) late.

The tree step now takes M5's resistance and 0.775 times its capacitance for clock wires
(``flow/scripts/clock_rc.tcl``), which is the clock nets' measured ratio. Mean arrival of each
group (ps), the tree's estimate with the fitted value and the global route's with the platform's
values, against extraction:

======================= ====== ====== ======= ========= ========
Group, SS               tree   grt    final   tree-ext  grt-ext
======================= ====== ====== ======= ========= ========
``clk`` registers       381.5  430.7  378.6   +2.9      +52.1
``clk`` gated           391.0  439.5  399.2   -8.2      +40.3
``clk`` port registers  391.2  441.7  401.3   -10.1     +40.4
``clk`` macros          415.1  461.8  413.7   +1.4      +48.1
``ctl_clk`` registers   380.7  422.7  382.5   -1.8      +40.2
``tck`` registers       122.2  135.6  123.0   -0.8      +12.6
======================= ====== ====== ======= ========= ========

======================= ====== ====== ======= ========= ========
Group, FF               tree   grt    final   tree-ext  grt-ext
======================= ====== ====== ======= ========= ========
``clk`` registers       233.7  266.1  234.9   -1.2      +31.2
``clk`` gated           235.1  267.1  243.5   -8.4      +23.6
``clk`` port registers  236.7  270.8  247.0   -10.3     +23.8
``clk`` macros          262.5  293.0  264.6   -2.1      +28.4
``ctl_clk`` registers   236.9  262.9  239.5   -2.6      +23.4
``tck`` registers       67.7   75.2   69.0    -1.3      +6.2
======================= ====== ====== ======= ========= ========

With the platform's M5 values the tree step had read 415.5 ps (SS) and 256.0 ps (FF) at the
registers. The gated and the port registers still read 8 to 10 ps early in the tree's estimate.

At global route the estimate uses one value per layer for every net, so the clock can't be
fitted alone. Trials with the layers' capacitance at 0.83 times on M2 and M3 and 0.65 times on
M4 to M7 brought the clock groups within 3 ps at the registers (381.5 ps SS, 237.1 ps FF), but the
worst setup endpoint then read +23.3 ps against -3.8 ps extracted (+3.6 ps with the platform's
values), and the 50 worst setup endpoints up to 119 ps optimistic, since long signal wires share
M4 to M7 with the tree. Global route therefore keeps the platform's values, and its error on the
clock stays open: 40 to 52 ps late at SS, and 12 ps between the groups.

Endpoint slack, estimate minus extraction, on the worst endpoints by extracted slack
(positive: the estimate was optimistic):

============================= ====================== ======================
Check                         tree (worst 50)        global route (worst 50)
============================= ====================== ======================
setup at SS                   mean +7.4, max +86.5   mean -4.2, max +48.6
hold at FF                    mean +14.4, max +22.9  mean +13.0, max +16.9
============================= ====================== ======================

The hold figures set the margin after global route: the 50 worst hold endpoints at FF read 9.5
to 16.9 ps better at global route than extracted, and the 10 ps kept in the second pass left 7
endpoints at -4.7 ps, so the third pass keeps 15 ps. What is left after routing is mended by the
ECO on extracted parasitics.

Not run: the per-layer resistance was not fitted (the clock's mean arrival at both corners
fixes only one resistance and one capacitance value), and the fit was made on one layout.

r25-eco and r30-eco-trials: the ECO's detailed route
---------------------------------------------

In ``r25-eco`` the router reported ``Start track assignment``, ``Done with 340974 vertical
wires`` (the same count as the route stage) and ``Completing 30% with 857437 violations``. The
routed database keeps every net's guides, and the router routes each net that has guides, so
it routed the whole block again. A global route started with ``-start_incremental`` in a new
session also had nothing to start from: after it, a new net had no guides at all (probe on the
``r26-final`` database).

``r30-eco-trials`` tried the fix on the ``r26-final`` database at FF: 64 hold buffers, a global route of
the session's own for guides (56 s), and the guides of every other net cleared. The router then
assigned tracks to 1,067 wires of 199 nets only (against 571,000), and still stood at ``857343
violations`` at 30% of its first pass, at 34 GB, when it was stopped. Since the count hardly
changed with the number of nets routed, the markers come from the wires that were already there,
as the router reads them back from the routed database in one band of the die; we did not find
which rule or wires, because the pass was stopped before it wrote its report. An ECO that adds
cells therefore stays out of the flow.

The ECO stage now swaps threshold flavors only. The kit's LVT, RVT and SLVT cells share one
layout and differ only in their implant layers (their LEF views are equal apart from the names
and the implant layers), so a swap keeps every pin, wire and fill cell and needs no routing.
Three sessions, one corner each: setup at SS by ``repair_timing`` with swaps alone, hold at FF by
swapping the cells of each failing path to RVT where setup at FF leaves 450 ps, and a check at SS
that takes back every hold swap whose cell is left with less than 3 ps of setup slack.

On the same database (``r30-eco-trials``, commit 67b868f) the three rounds took setup at SS from
-3.8 ps to +13.2 ps with two swaps, and hold at FF from -6.5 ps to -3.7 ps with 64 cells swapped
to RVT, all kept by the check at SS. The worst hold paths (the weight port into the loader) had
no further cell to slow: their input buffers and gates were RVT already.

r31-place to r36-final: the third layout
----------------------------------------

Inputs: commit 4e7b5ca for synthesis to detailed route (synthesis was up to date from the
second layout), and 536163c for the ECO and the final stage. Changes against
the second layout:

* A gap of one M4 track (0.048 um) between the two LLR FIFO macros and between the two SINR
  tables, derived in ``flow/scripts/macros.tcl`` from M4's wide-metal spacing (0.072 um) and the
  macros' lowest pins (0.048 um above the bottom edge)::

     Stack gap fakeram_256x64 under fakeram_256x64: M4 wide spacing 0.072 um, nearest pin 0.048 um from the shared edge, 1 M4 tracks (0.048 um)

  The rows and regions then still passed the 14 um and 65% rules at placement.
* A ``BUFx12`` of its own beside each of the 14 macro clock pins, fed from the input net of the
  nearest leaf buffer (``flow/scripts/cts_post.tcl``). The far weight macro of layer 0 still hangs
  61.3 um from its nearest leaf buffer, now on a level-6 net.
* The fitted clock wire RC in the tree step, 15 ps of hold margin after global route, and the
  threshold-swap ECO before the final stage.

============================ ============ ============ ============
Figure                       r26-final    r36-final    target
============================ ============ ============ ============
router markers               1            0            0
setup at SS (ps)             -3.8         +4.2         >= 0
hold at FF (ps)              -6.5         -0.02        >= 0
hold at SS (ps)              +1.3         +9.5         >= 0
registers' mean arrival SS   378.6        405.1
port registers' mean SS      401.3        416.1
macros' mean arrival SS      413.7        428.2
gated registers' mean SS     399.2        417.8
cells after routing          83,987       83,988
densest region (final)       63.7%        67.2%        65%
============================ ============ ============ ============

Timing figures are the final stage's one-corner sessions on its own extraction; sign-off's are
in ``r37-signoff`` below.

Placement (``r31-place``): setup +16.7 ps on the estimate, 73,959 cells, drop estimate at 1.25
times VDD 2.93% and VSS 2.60%. Tree (``r32-cts``): the estimate read the registers' mean arrival at
405.6 ps (SS) and 247.3 ps (FF); extraction gave 405.1 and 250.7, so the fitted estimate held
within 0.5 and 3.4 ps on this tree. The tree itself came out 27 ps slower at SS than the second
one (378.6 ps). Global route (``r33-grt``): no overflow; the repair with 15 ps of setup and hold
margin inserted 247 buffers for setup and 2,018 hold buffers and took 51 min. Detailed route
(``r34-route``): 1 h 46 min on 12 threads, 34 GB, 23,056 violations after the first pass and 0
after the last, 453,856 um of wire.

ECO (``r35-eco``). The first run wrote the session's own database, and sign-off's LVS then found
48 nets open and 46 wires of the database missing from the GDS; its timing had read hold at FF
-25.4 ps on those nets. The global router watches cell swaps once it is started, and it had taken
the swapped cells' nets for rerouting and dropped their wires. The ECO now makes its swaps again
on a copy of the input read apart from the tools, writes that copy, and fails when a routed net
has lost its wires. Run again::

   before (slow): setup WNS -13.8 ps, TNS -66.1 ps; hold WNS 9.5 ps, TNS 0.0 ps
   [INFO RSZ-0051] Resized 15 instances: 0 up, 0 up match, 0 down, 15 VT
   after (slow): setup WNS 4.2 ps, TNS 0.0 ps; hold WNS 9.5 ps, TNS 0.0 ps
   swaps written: 15; routed nets without wires: 0
   before (fast): setup WNS 99.4 ps, TNS 0.0 ps; hold WNS -0.0 ps, TNS -0.0 ps
   hold round 1: 1 endpoints under 2 ps, 0 cells swapped to RVT

Setup closed by 15 threshold swaps. Hold at FF is -0.02 ps on the scan path into
``u_ctl_regs/err_clear[2]/SI`` (``ctl_clk``), with no cell left to slow on it; a hold buffer needs
the ECO's detailed route, which does not work on this block. In ``r30-eco-trials`` the slow round
had dropped the wires of its two swapped cells' nets in the same way, so that run's FF figures
rest on a database with a few unrouted nets.

Slew: 31 pins at SS and 71 at FF pass 0.32 ns on the final database, worst 0.327 and 0.366 ns at
``u_llr_gen/u_llr_calc/_25075_/A2`` in the LLR generator east of the FIFO. The second layout had
none. We did not find the cause in this session.

Clock-pin slew: the macros' own buffers removed the slow leaf of the second layout. One gated
leaf, ``g_write[3]``'s write clock, now reads 91.7 ps at SS at ``u_wgt_loader/wmem_wdata[511]/CLK``.
The leaf-driver step saw 79.1 ps there before global route and upsized its driver three times
to ``BUFx24``, which brought it only to 75.1 ps, since the wire to the leaf's far registers sets
the slew.

Floorplan rules on the final database: channel 1 (layer 2) reads 67.2% against 65%
(``scripts/check_floorplan.tcl``); every other region passes.

What we would change next: a slew move in the ECO that keeps the wires (threshold swaps of the
drivers of the slow nets), a split of a clock leaf whose registers spread, the router's fault on
routed databases so that an ECO can add buffers, room in channel 1 for the hold buffers, and the
AXI4-Lite outputs held low from the reset pin after power-up (see ``r37-signoff``).

Estimate against extraction on the third layout
-----------------------------------------------

The sessions of ``make estimate-check`` on the databases of ``r32-cts``, ``r33-grt`` and
``r36-final`` (started by hand, since the SDC's comments had changed after the layout and the
target would have rebuilt every stage), table by ``scripts/estimate_table.py``::

   SLOW group                    4_cts   5_1_grt   6_final   tree-ext   grt-ext
        clk gated                409.4     463.0     417.8       -8.4     +45.2
        clk macros               427.8     482.5     428.2       -0.4     +54.3
        clk port regs            406.2     459.1     416.1       -9.9     +43.0
        clk registers            405.6     458.7     405.1       +0.5     +53.6
        ctl_clk registers        402.2     458.6     414.6      -12.4     +44.0
   FAST group
        clk gated                246.0     281.0     254.2       -8.2     +26.8
        clk macros               264.2     300.8     268.2       -4.0     +32.6
        clk port regs            245.5     281.1     255.3       -9.8     +25.8
        clk registers            247.3     282.1     250.7       -3.4     +31.4
        ctl_clk registers        238.4     274.8     248.0       -9.6     +26.8
   Clock nets' wire capacitance, estimate over extraction (slow corner)
     tree (placement estimate)     1030 nets    3214.7 fF against   3348.5 fF: 0.960
     global route (estimate)       1030 nets    4265.6 fF against   3348.5 fF: 1.274
   FAST hold  global route (estimate)      worst  50: mean   +7.4 median   +8.6 min   -2.7 max  +15.4

The fitted tree estimate holds on a second layout for the registers and the macros (within 4 ps),
while the gated registers, the port registers and ``ctl_clk`` read 8 to 12 ps early, as on the
second layout. The global-route estimate is still 43 to 54 ps late at SS. Its hold figures on the
50 worst endpoints moved from 13.0 ps optimistic (mean, second layout) to 7.4 ps, so the 15 ps
margin after global route covered them; the one hold miss left (-0.023 ps) is a scan path with no
cell between its flops.

r37-signoff: the whole sign-off run of the third layout
------------------------------------------------------

The run read the database, GDS and netlists of ``r36-final`` with the pending list of commit
b9c601e and wrote ``runs/signoff.csv`` (``--record``)::

   SIGNOFF OPEN walnut_llr (not signed off): 24 passed; open: gatesim, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ============= =============
Check                        r28-signoff   r37-signoff
============================ ============= =============
routing                      1 marker      pass
setup, worst (SS)            -3.77 ps      +4.22 ps
hold, worst (FF)             -4.71 ps      -0.023 ps
clock-pin slew (TT)          90.6 ps       89.0 ps
port skew (SS)               42.0 ps       35.0 ps
slew over 0.32 ns            0             71 pins (FF)
gatesim                      24 of 24      12 of 24
drop at 1.25 x, VDD / VSS    2.05 / 2.29%  2.04 / 2.29%
power-virus power            141.6 mW      141.2 mW
DRC, LVS                     pass          pass
============================ ============= =============

The first run of this layout (before the ECO was redone) failed LVS and parasitics on the 48
nets that the ECO had left without wires, and DRC (26,233 markers of ``V1.M2.EN.2`` among
others), which the run on the redone ECO no longer has; it also failed gatesim in the same way
as this one.

Gatesim fails every bench run on the final netlist from the third random start::

   BENCH FAIL axil_bvalid without an accepted write (core cycle 6, test tap)

The synthesized netlist passes from every start. Since 6c04c79 the AXI4-Lite ready and valid
outputs come straight from flops with synchronous resets, so after power-up they show their
start values until the control reset has passed its synchronizer; the netlist decides which start
value a seed gives. The bench is right to fail it, and the fix is in the RTL.

Own checks on the same layout: the drop per rail (``scripts/ir_per_rail.py``) passes with VDD
2.04% and VSS 2.29% at 1.25 times; scan shift through 16 chains, the four-state simulation and
the SINR latency (15 cycles) pass on the final netlist; the floorplan rules fail on channel 1
(67.2%). The views and the Liberty check were not run on this layout.

CI
--

CI now runs the function checks beside synthesis and takes the flow only through global
placement, in a folder of its own, with the timing-driven and routability-driven modes off, then
legalizes the cells and connects their supplies (``flow/scripts/ci_legalize.tcl``) for the early
check and the floorplan rules. On raw global placement those rules failed (6 cells in the
keep-out, 894 supply pins of the new port buffers unconnected); a first try also let CI's ``-j2``
reach ORFS, which started io placement before global placement had written its database. In a
clean clone with an empty HOME at commit 5f135db, with nothing else running, ``.ci/run`` took
895 s (14 min 55 s); it took 51 min in the second pass with a flow run beside it.
