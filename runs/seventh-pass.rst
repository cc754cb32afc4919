Seventh pass: release 1.1, a functional ECO on the 1.0 layout
==============================================================

Release 1.0 let an AXI4-Lite write that the master still offered after ``ctl_rst_n`` fell act at
``ctl_clk`` edge 2, because the handshakes inside ``ctl_regs`` use the ready flops and those
clear only when the synchronized reset arrives at edge 3. This pass changes the control reset so
that it is asserted from a flop that samples the pin at edge 1, and brings that change into the
signed-off 1.0 layout as a functional ECO. The 1.0 RTL and flow are unchanged, so ``make signoff``
still builds and signs off 1.0, and ``make release-1.1`` builds 1.0, signs it off and then applies
the ECO and signs off its result.

The patch
---------

``eco/release-1.1.patch`` changes a copy of ``rtl/``, ``tb/`` and ``flow/constraints/``:

* ``rtl/rst_sync.sv`` gains the parameter ``ASSERT_AT_FIRST_EDGE`` and a flop ``rst_n_sampled``
  beside the two-flop synchronizer; with the parameter set the reset is
  ``test_mode ? !rst_n : (!rst_n_synced || !rst_n_sampled)``. The core instance leaves it at 0,
  so synthesis removes the flop there and ``u_rst_sync`` is unchanged.
* ``rtl/walnut_llr.sv`` sets the parameter on ``u_ctl_rst_sync``.
* ``tb/walnut_llr_tb.sv`` adds twelve held-request cases to the ``ctl_reset`` run (the
  specification's verification plan describes them).
* The SDC's comments on the reset paths. No constraint changes: the pin's path to the new flop
  falls under the existing bound on every reset path, and the rest is ordinary ``ctl_clk``
  timing.

A first version asserted the reset from the pin itself through the reset logic. It passed the
new cases in simulation, but a fall inside the spread of the reset paths before an edge could
reset part of the committed settings at one edge and the rest at the next, so a slot opening in
between could take a mixed set. The sample flop decides the edge for the whole domain instead.
The version with the pin in the reset logic fails exactly the three edge-2 cases of the final
bench, which is how those cases were seen to fail once.

Bench on the 1.0 RTL and on the patch
-------------------------------------

On the 1.0 RTL the ``ctl_reset`` run fails. Run alone, each case gives (core cycle in brackets):

======================== =============================================================================
Case                     1.0 RTL
======================== =============================================================================
ERR_CLEAR, edge 1        ``ERR_WGT_SET read with it gives 00000000, expected 00000001 from before the clear`` (7810)
ERR_CLEAR, edge 1, late  the same line (7810)
ERR_CLEAR, edges 2, 3    pass
COMMIT, edge 1           ``ACTIVE read with it gives 00000400, expected 00000303`` (7834)
COMMIT, edge 1, late     the same line (7834)
COMMIT, edge 2           pass
COMMIT, edge 3           ``register 020 reads 00000400, expected 00000303 under mask ffffffff`` (7843)
MBIST_CTRL, edge 1       ``MBIST_STATUS read with it gives 00000005, expected 0`` (7810)
MBIST_CTRL, edge 1, late the same line (7810)
MBIST_CTRL, edges 2, 3   pass
======================== =============================================================================

The whole run stops at its first failure::

   fail run/test=ctl_reset: BENCH FAIL ERR_CLEAR held across a control reset falling 1.1 core
   periods before edge 1: ERR_WGT_SET read with it gives 00000000, expected 00000001 from before
   the clear (core cycle 7810, test ctl_reset)

The edge-2 and edge-3 cases pass on 1.0 too, since a write that the port took before the fall
acts once in both releases. In COMMIT at edge 3 the 1.0 RTL still has the commit pending when the
held slot opens, two edges after the fall.

On the patched copy (``make eco-function``, the sign-off tool's lock, design, bench, coverage and
mutant checks with the release 1.1 configuration)::

   PASS  bench        16 of 16 items passed, 31 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 122 s

Coverage is 98.4% of lines and 96.2% of branches, and 28 of 30 mutants over all modules and 18 of
20 in control logic are caught. The four survivors are the four of release 1.0, which the
specification explains. No mutant of this draw falls on the new lines of ``rst_sync``; the 1.0
RTL itself, which leaves the sample flop out, is the mutant that the new cases catch.

The netlist difference and the edit
-----------------------------------

``eco/netlist_diff.py`` compares the 1.0 synthesis with the patched one module by module (the
flow synthesizes with kept hierarchy). One module differs, ``rst_sync$walnut_llr.u_ctl_rst_sync``:
4 cells before (an inverter, a NAND, an OA21 and the synchronizer), 5 after. Its inverter and
NAND are unchanged (the NAND's inputs swapped), the OA21 became an OA31 with the sample as its new
input, and ``rst_n_sampled$_DFF_P_`` is new. For every net of the new module the script lists
the pins of the old netlist on it, down into the synchronizer, so that ``eco/functional_eco.tcl``
can read the database net there.

On the 1.0 final database the edit (``5_eco_1_edit.txt``)::

   u_ctl_rst_sync: 2 gates kept (_2_ _3_), 1 removed, 2 added
   removed u_ctl_rst_sync/_4_ OA21x2_ASAP7_75t_L at (177.876, 12.960)
   placed u_ctl_rst_sync/eco__4_ OA31x2_ASAP7_75t_L at (177.606, 12.960) R0
   scan chain 10: u_ctl_rst_sync/rst_n_sampled$_DFF_P_ ahead of u_ctl_rst_sync/u_sync/first_stage$_DFF_P_
   placed u_ctl_rst_sync/rst_n_sampled$_DFF_P_ SDFHx1_ASAP7_75t_L at (175.176, 12.150) MX
   Scan chain 10: 522 flops
   fill cells removed under new cells: 6
   cells removed: 1; cells added: 2; nets to route: 9

The flop becomes ``SDFHx1`` as in the flow's scan swap, keeps its register name, and takes the
clock leaf (``clknet_4_10_0_ctl_clk``) and scan enable of the synchronizer's first flop. It joins
chain 10 just ahead of that flop, so no chain ends on a synchronizer's first stage. Each new cell
goes into the nearest room in the rows where only fill cells lie, and the legalization that
follows, with every other cell locked, moved nothing. The nine nets to route are the reset gate's
five, the sample's output, the clock leaf, the scan enable leaf and the scan net that the flop now
takes its scan input from. The incremental global route gave each of them guides.

The detailed route on the routed block (``r55-eco-trial``)
-----------------------------------------------------------

The first ECO route was the incremental one that ``signoff help closing`` describes: the wires of
the nine nets destroyed, their guides from an incremental global route, every other net keeping
its wires and guides, and ``detailed_route`` with the route stage's options, on a copy of the
``r53`` final database (8 threads, then 12). The router did not route the nine nets alone. It
assigned tracks to every wire of the block again (``Done with 335771 vertical wires``), and its
passes swept the whole die, about 8 minutes each::

   Completing 30% with 85 violations.
   Completing 90% with 175 violations.
   [INFO DRT-0199]   Number of violations = 208.
   Viol/Layer          M1     M2     M3     V3     M4     V4
   Metal Spacing       56    120      1      0      0      0
   ...
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 30% with 180 violations.
   [ERROR DRT-1231] Pin g_lane\[0\].u_cmac_lane/pair_high\[3\]\[10\]$_DFF_P_/D does not have access point

It stopped 31 minutes in, in its third pass, on a pin of a net that the ECO had not touched. A
first try with the fill cells in place had stood at 78 violations at 30% of the first pass, so
fill was not the cause. ``drt::check_drc`` explains the markers. On the 1.0 final database with
fill removed it finds 980 markers (678 ``Lef58EolKeepOut``, 160 ``Metal Spacing``, 67 ``Corner
Spacing``, 59 ``Lef58SpacingEndOfLine``, 16 ``Min Width``, nearly all on M2 and M3), and the same
980 on the router's own output ``5_2_route.odb``, whose last pass had reported none. They sit
within 0.03 um of the boundaries of the 0.57 um GCells, and with a GCell grid of 2.428 um the same
check finds 67. So the router, reading the block back, meets markers of its own making at its
region boundaries and reroutes untouched nets to mend them, and its passes cannot stay local. The
sign-off tool's routing check, which reads the nets back through a DEF of its own and checks in
strips, finds none on the 1.0 layout. (One such ``check_drc`` session took 36 GB; run beside the
first ECO route, it made the kernel stop that route for memory.)

The release run therefore takes the fallback: the edit as above, then every signal net's wires
destroyed and the block routed again from its guides (the 1.0 global route's, and the incremental
route's for the nine nets), before fill, as the route stage did, followed by the flow's
threshold-swap rounds. ``eco/eco_route.tcl`` says why in its first lines.

r55: release 1.1 from a clean checkout
--------------------------------------

Command, in a fresh clone of ``3cda1c0`` with an empty ``build/`` (a link to a folder under
``/var/cache``), started at 00:59:45 UTC::

   make release-1.1 FLOW_CORES=12 SIGNOFF_FLAGS=--release

At 01:52, while the run was in its global route, its checkout was brought to ``6a32e02``, which
replaces the incremental ECO route by the fallback above, adds the threshold-swap rounds to the
ECO's route stage, and runs the patch's function checks in CI. No input of a 1.0 stage differs
between the two commits, and the ECO's stages had not started, so they ran from ``6a32e02``. The
release is therefore one ``make release-1.1`` from a clean checkout with an empty build folder,
but not from one commit: that is a departure from the plan, taken because the trial had shown
the committed route would not finish.

The 1.0 part, ``make signoff``, stage by stage (from the stage stamps):

============================ ==============
Stage                        Time
============================ ==============
synthesis                    3 min 14 s
floorplan                    1 min 10 s
placement (with repair)      20 min 38 s
tree                         6 min 58 s
global route                 23 min 14 s
detailed route               38 min 44 s (12 threads)
fill, ECO                    4 min 4 s
final                        7 min 22 s
views                        6 min 23 s
============================ ==============

Every stage report equals that of ``r53`` byte for byte, and so do the final DEF and netlist,
the LEF abstract and the four Liberty models. Its sign-off run and checks::

   SIGNOFF PASS walnut_llr: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS VDD: 11.0 mV at the workload (1.58%), 13.8 mV = 1.97% at 1.25 x
   PASS VSS: 12.8 mV at the workload (1.83%), 16.0 mV = 2.28% at 1.25 x
   check_floorplan: all passed
   SCAN SHIFT PASS: 16 chains, 649 shifts
   FOUR STATE PASS: control outputs known from cycle 16 of reset to 64 cycles after release
   SINR LATENCY PASS: 8 sets, worst 15 cycles against 18, 32 table writes

and the Liberty check passed at SS and FF, so ``make signoff`` exited with status 0 and the ECO
part began at about 03:09.

The ECO part, ``make eco-signoff`` (patched copy and its synthesis to 03:11:29, edit to 03:12:17,
route with the threshold-swap rounds to 03:51:48, final to 03:59:22, views to 04:05:13):

* The edit gave the same report as the trial, line for line: the OA31 at (177.606, 12.960), the
  sample flop at (175.176, 12.150) in chain 10, nine nets to route.
* The route of every net from its guides (``5_eco_2_route.log``, 12 threads, 32 min 26 s, 32.5 GB
  at its peak) converged in five passes, as the 1.0 route did in seven::

     [INFO DRT-0199]   Number of violations = 23124.
     [INFO DRT-0199]   Number of violations = 2318.
     [INFO DRT-0199]   Number of violations = 1409.
     [INFO DRT-0199]   Number of violations = 28.
     [INFO DRT-0199]   Number of violations = 0.

  Its first pass already differs from the 1.0 route's (23,183), so the routes differ far beyond
  the ECO's cells.
* The threshold-swap rounds found nothing to do (``5_4_eco_*.txt``)::

     before (slow): setup WNS 3.3 ps, TNS 0.0 ps; hold WNS 25.5 ps, TNS 0.0 ps; 0 slew violations
     before (fast): setup WNS 138.4 ps, TNS 0.0 ps; hold WNS 2.1 ps, TNS 0.0 ps; 0 slew violations
     swaps written: 0; SLVT 3.7% of cells; routed nets without wires: 0

* The ECO's sign-off run in ``make eco-signoff`` stopped with ``error run: rebuilt.committed:
  there is no file eco/views/walnut_llr.lef``, since the ECO's views are committed only after a
  run has built them. ``make`` then exited with status 2 after 3 h 16 min. The project's checks
  that followed ran on the ECO layout::

     check_floorplan: all passed (8327 of 8327 scan flops on 16 chains)
     SCAN SHIFT PASS: 16 chains, 650 shifts
     FOUR STATE PASS: control outputs known from cycle 16 of reset to 64 cycles after release
     SINR LATENCY PASS: 8 sets, worst 15 cycles against 18, 32 table writes

  and the Liberty check of the ECO's views passed at SS and FF. The drop per rail could not run
  without the sign-off report (``ir_per_rail: missing build/signoff/walnut_llr_eco/report.json``).

r56-record and r57-eco-signoff
------------------------------

With the views of ``r55-eco-final`` copied into a clone of ``6a32e02`` linked to the same build
folder, ``signoff run signoff/walnut_llr_eco.toml --record`` (``r56-record``, 12 min 34 s)
gave::

   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 35738 (at most 9)
   SIGNOFF FAIL walnut_llr_eco (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record

and wrote the ECO's 27 figures to ``runs/signoff.csv`` (the rows of ``walnut_llr`` unchanged).
Everything but the goal passes: equivalence of the ECO netlist with the patched RTL's synthesis,
the bench on both netlists, structure, crossings (the sample flop listed by its reason), frozen
(ports, pins, pin order, outline, placement and clock tree, with the removed OA21 and the new
flop under ``except``), routing with 0 violations, DRC, LVS, drop, timing and the rebuilt views.
The ECO's figures from ``frozen``:

============== =====
Figure         ECO
============== =====
cells_added    2
cells_removed  1
cells_resized  0
cells_moved    0
nets_rerouted  35,738
============== =====

Slack by mode before (``r55``'s 1.0 sign-off run) and after (``r56-record``), in ps:

============ ============= ============= ============= =============
Mode         setup SS 1.0  setup SS 1.1  hold FF 1.0   hold FF 1.1
============ ============= ============= ============= =============
func         +4.5          +3.3          +3.9          +2.8
mbist        +4.5          +3.3          +3.9          +2.8
shift        +178.2        +175.6        +3.9          +2.8
capture      +4.5          +3.3          +3.9          +2.8
============ ============= ============= ============= =============

Setup at FF went from +146.7 to +134.2 ps and hold at SS from +24.1 to +25.5 ps. The worst
setup path is still the ingress lookup into the loader's ``row_good`` (``setup/func/SS 0.003339
ns ... u_smp_ingress/lookup_buffer$_SDFFE_PP0P_/QN to u_wgt_loader/row_good[7]$_SDFF_PP0_/D``),
and the worst hold path the weight port into the loader (``hold/func/FF 0.002789 ns ...
wgt_tvalid to u_wgt_loader/beat_data[68]$_DFFE_PP_/D``).

The goal on rerouted nets stays open with its figure in ``signoff/pending``. Two attempts were
made (the incremental route, which did not converge, and the route of every net from its
guides); a third, routing the nine nets with every other net held as fixed wiring as ``signoff
help closing`` describes for DEF, was not made for lack of time. Release 1.1 is therefore not
signed off. ``r57-eco-signoff`` is ``make eco-signoff`` in a fresh clone of ``bd31234`` (the
views, the recorded figures and the pending row) at the path of ``r55``, linked to its build
folder, where every stage was up to date:

::

   SIGNOFF OPEN walnut_llr_eco (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults
   PASS VDD: 11.0 mV at the workload (1.58%), 13.8 mV = 1.97% at 1.25 x
   PASS VSS: 12.8 mV at the workload (1.83%), 16.0 mV = 2.28% at 1.25 x
   check_floorplan: all passed
   SCAN SHIFT PASS: 16 chains, 650 shifts

The committed views equal those built (``rebuilt``) and every figure equals the recorded one
(``record``). The four-state and SINR latency simulations of the ECO netlist passed again, and
the Liberty check of the ECO's views passed with its largest differences at the ``smp_*``
outputs: 1.91 ps on setup and 1.30 ps on hold at SS, 1.93 and 2.04 ps at FF (limit 3 ps). The
command exited with status 0 after 14 min 56 s. ``make eco-figures`` then wrote
``doc/scan_chains_1.1.rst`` from that run's netlist: 8,327 scan flops, 520 to 522 a chain.

What was not done or not checked
--------------------------------

* The third attempt at the goal on rerouted nets, above.
* ``r55`` ran from two commits, as said above, so release 1.1 has no single-commit run from a
  clean checkout.
* The DRC markers of the unjudged rules were broken down on the 1.0 release layout (``r53``, in
  the README); those of the ECO layout were not broken down.
* No mutant of the draw falls on the new lines of ``rst_sync``.
* The sample flop is a one-stage synchronizer, which the crossing check takes on its reason
  alone.
