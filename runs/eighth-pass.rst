Eighth pass: release 1.1 with the changed nets routed alone
==========================================================

The seventh pass released 1.1 as not signed off: the ECO's own goal of at most 9 rerouted nets,
set from the patch's synthesis before the first route, stood at 35,738, since the ECO routed
every net again from its guides (``seventh-pass.rst``). Two attempts had been made, the
incremental route on the routed block, which did not converge, and the route of every net. This
pass makes the third: the nine changed nets are routed with every other net held as it is, as
``signoff help closing`` describes for DEF. The patch, the bench and the edit's netlist are the
seventh pass's; the ECO's placement of its two cells and its route are new.

The held route (``r58-held-trial``)
-----------------------------------

``eco/eco_route_prep.tcl`` lists the nets that have no wires after the edit (the nine of the
seventh pass), writes their guides from the edit's incremental global route in the global
router's own format, and writes the edited block as DEF. ``eco/eco_route_scratch.tcl`` reads
that DEF in a session of its own (from the database, ``signoff help closing`` says, it crashes)
and turns every other net's wire into special wiring of the same net
(``eco_wire_hold`` in ``eco/eco_wires.tcl``: each segment, via and patch of the wire becomes a
special box, and the wire goes). The detailed router keeps special wiring and routes around
it, so it sees only the nine nets::

   nets held as special wiring: 82211, with 1534927 shapes; nets without wires made special: 38
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   router markers left: 0

in 1 min 23 s on 8 threads (5.6 GB), against 32 min 26 s and 32.5 GB for the route of every net.
The nine wires are written out as steps (path, point, via, patch), and ``eco/eco_route.tcl``
writes them into the edited database with the wire encoder, reads each back and compares it
with the scratch route's, so that a wire that did not copy stops the run. No other net's wire is
touched. Fill then goes into the gaps that the edit left.

``r58`` ran ``make eco-signoff FLOW_CORES=12 SIGNOFF_FLAGS=--release`` with this route in the
clone of ``r55`` (commit ``f675713``, every 1.0 stage and the edit up to date, 37 min 23 s). The
threshold-swap rounds found nothing to do, with the slack of 1.0 all but unchanged::

   before (slow): setup WNS 4.5 ps, TNS 0.0 ps; hold WNS 24.1 ps, TNS 0.0 ps; 0 slew violations
   before (fast): setup WNS 148.8 ps, TNS 0.0 ps; hold WNS 2.7 ps, TNS 0.0 ps; 0 slew violations

and the sign-off tool measured ``nets_rerouted`` at 8 (the ninth changed net,
``u_ctl_rst_sync/eco_assert_now``, is new and so not a rerouted one). But its verdict was
``SIGNOFF FAIL walnut_llr_eco (not signed off): 27 passed; failed: routing, lvs, rebuilt,
goals``. ``rebuilt`` and ``goals`` failed as they must before the views of a new layout are
committed and the pending row for the goal is removed; the routing check found three markers::

   Corner Spacing/M3: ctl_rst and u_ctl_regs/net19063 at 178.911 15.258 um
   Short/M2: g_lane[1].u_cmac_lane/_00182_ and inst:u_ctl_rst_sync/rst_n_sampled$_DFF_P_ at 176.283 12.267 um
   Short/M2: net16144 and u_ctl_regs/_0474_ at 176.049 12.375 um

and LVS the two shorts. Their causes:

* The shorts are the new sample flop's. ``SDFHx1`` draws its scan-enable pin on M2 across the
  cell's width, and its D and SI pins on M2 as well. The edit placed the flop, as in the
  seventh pass, in the nearest room where only fill cells lay, and kept M2 wires of two other
  nets crossed that room. With every net routed again the router had gone round the flop; with
  those nets held, nothing did. (The OA31 draws on M1 only.)
* The corner spacing is a rule that the router does not hold against special wiring: its
  patch on ``ctl_rst`` at M3 ends 8 nm below the corner of a held wire of ``net19063``. Its own
  check, once every net is an ordinary net again, finds it (below).

The fixes (``r59``)
-------------------

``doc/figures/eco_1.1.png`` (``make eco-figures``, ``scripts/eco_picture.py``) draws the region of
the ECO of ``r59-eco-final`` from the 1.0 and the ECO's final DEF: the two new cells in red, the
1.0 wires of the eight rerouted nets in orange and the ECO's wires of the nine nets in blue.

Both go into the ECO's scripts; the design is not changed.

* Placement. ``find_room`` in ``eco/functional_eco.tcl`` now tries every site position in the
  rows near the target, nearest first, and takes the first where only fill cells lie and no wire
  that the ECO keeps comes within a layer's spacing of the new cell's pin and obstruction shapes
  on M1, V1 and M2 (the nets whose wires the ECO destroys are left out). The OA31 keeps its place
  at (177.606, 12.960), the first position tried; the flop moves from (175.176, 12.150) to
  (173.232, 16.740), the 61st of 4,226 free positions, 4.6 um from the synchronizer flop whose
  clock leaf and scan enable it shares::

     room for OA31x2_ASAP7_75t_L: 8205 free positions, the nearest clear of kept wires is number 1
     room for SDFHx1_ASAP7_75t_L: 4226 free positions, the nearest clear of kept wires is number 61

* Route check. ``eco/eco_route_check.tcl`` runs the router's own rule check
  (``drt::check_drc -box``) in each changed net's region (its guides with 1 um around them) on
  the start database and on the ECO's routed database, and lists the markers that the ECO's
  database has and the start's has not. The markers that both have (25 in these regions) are the
  1.0 layout's: the router's check finds such markers at its GCell boundaries on the released
  layout too (``seventh-pass.rst``), and the sign-off routing check finds none of them. For each
  new marker the next scratch route gets a routing blockage on its layer, the marker's box with
  72 nm (two M3 pitches) around it, and the scratch route, copy and check run again, up to four
  rounds; new markers after the last round stop the ECO. In ``r59``::

     router check: 25 markers in 9 regions                        (start database)
     router check: 27 markers in 9 regions                        (round 1)
     new marker: {Corner Spacing} {net:ctl_rst net:u_ctl_regs/net19063} 178.9020 15.2560 178.9200 15.2590 M3
     new marker: {Corner Spacing} {net:g_lane\[1\].u_cmac_lane/_00084_ net:clknet_4_10_0_ctl_clk} 174.1860 17.0380 174.2040 17.0410 M3
     eco route round 1: 2 new router-check markers
     router check: 25 markers in 9 regions                        (round 2)
     eco route round 2: 0 new router-check markers

  Each round's scratch route took three passes (19, 10, 0 violations).

Each check that these scripts add was seen to fail on a bad input in the scratch folder of the
trial: a wires file without one net's wire stops the copy (``FLW-0968``), a point moved off the
axis of its segment makes the copied wire differ from the file (``FLW-0969``), a scratch route
stopped after its second pass (``ECO_DROUTE_END_ITER=1``) leaves 2 markers and stops
(``FLW-0965``), and round 1 above is the route check's own failing case. The placement test
turned down the flop's earlier room (and 59 others).

``r59``: the ECO with both fixes, and ``r61-eco-signoff``
---------------------------------------------------------

``r59`` ran ``make eco-signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`` in the clone of ``r55`` at
``61aad48`` (42 min; every 1.0 stage up to date). The edit took 2 min, the route stage 6 min 8 s
(the list of nets and the DEF, the check of the start database, and two rounds of scratch route,
copy and check, each round about 2 min 30 s), the threshold-swap rounds 4 min, the final stage 7
min and the views 5 min 30 s. The swap rounds again found nothing to do::

   before (slow): setup WNS 4.5 ps, TNS 0.0 ps; hold WNS 24.1 ps, TNS 0.0 ps; 0 slew violations
   before (fast): setup WNS 148.8 ps, TNS 0.0 ps; hold WNS 2.7 ps, TNS 0.0 ps; 0 slew violations
   swaps written: 0; SLVT 3.7% of cells; routed nets without wires: 0

Its sign-off run, still with the seventh pass's views and pending row in the checkout, passed
every check but ``rebuilt`` and ``goals``, which fail until the views of the new layout are
committed and the row, under which nothing fails any more, is removed::

   FAIL  goals        6 of 7 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row walnut_llr_eco:goals:nets_rerouted: remove the row
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL walnut_llr_eco (not signed off): 28 passed; failed: rebuilt, goals; not applicable: antenna, levels, faults, record

The project's checks on the ECO layout all passed (drop per rail VDD 1.97% and VSS 2.28% at 1.25
times, floorplan rules, scan shift through 16 chains in 650 shifts, four-state, SINR latency 15
cycles, and the Liberty check with its largest differences at the ``smp_*`` outputs, 1.91 ps on
setup and 1.30 ps on hold at SS, 1.93 and 2.04 ps at FF). Commit ``6948624`` adds the views of
``r59-eco-final`` under ``eco/views/``, the figures that ``--record`` wrote, and an empty
``signoff/pending``. ``r61-eco-signoff`` is ``make eco-signoff SIGNOFF_FLAGS=--release`` at that
commit in the same clone, with every stage up to date::

   SIGNOFF PASS walnut_llr_eco: 31 passed; not applicable: antenna, levels, faults
   PASS VDD: 11.0 mV at the workload (1.58%), 13.8 mV = 1.97% at 1.25 x
   PASS VSS: 12.8 mV at the workload (1.83%), 16.0 mV = 2.28% at 1.25 x

with every project check passing as in ``r59``. The ECO's goals and frozen items::

   goal cells_added pass 2 (at most 2)
   goal cells_moved pass 0 (at most 0)
   goal nets_rerouted pass 8 (at most 9)
   frozen placement pass 0 changes
   frozen clock_tree pass 0 changes

============== ========================== ==========================
Figure         ``r56-record`` (all nets)  ``r61-eco-signoff`` (held)
============== ========================== ==========================
cells_added    2                          2
cells_removed  1                          1
cells_resized  0                          0
cells_moved    0                          0
nets_rerouted  35,738                     8
============== ========================== ==========================

The final DEF of the ECO against the 1.0 final DEF: the NETS sections differ in exactly the
eight rerouted nets (``clknet_4_10_0_ctl_clk``, ``ctl_rst``, ``net16144``, ``net18716``,
``net194``, ``test_mode``, ``u_ctl_rst_sync/_0_``, ``u_ctl_rst_sync/_1_``) and the new
``u_ctl_rst_sync/eco_assert_now``; the COMPONENTS sections in the OA21 removed, the OA31 and the
flop added, and the fill: six fill cells were removed under the new cells and three placed in
the gaps beside them, which the DEF shows as five fill cells gone, two new and one of the same
name changed.

Slack by mode, 1.0 (``r53-release``) and 1.1 (``r61-eco-signoff``), in ps, from the sign-off
tool's ``slack`` items (``setup/func/SS pass 0.004516 ns ...``):

============ ============= ============= ============= ============= ============= =============
Mode         setup SS 1.0  setup SS 1.1  hold FF 1.0   hold FF 1.1   hold SS 1.0   hold SS 1.1
============ ============= ============= ============= ============= ============= =============
func         +4.5          +4.5          +3.9          +3.9          +24.1         +24.1
mbist        +4.5          +4.5          +3.9          +3.9          +24.1         +24.1
shift        +178.2        +178.1        +3.9          +3.9          +24.1         +24.1
capture      +4.5          +4.5          +3.9          +3.9          +24.1         +24.1
============ ============= ============= ============= ============= ============= =============

The worst paths are 1.0's: setup at SS from ``u_smp_ingress/lookup_buffer$_SDFFE_PP0P_/QN`` to
``u_wgt_loader/row_good[7]$_SDFF_PP0_/D``, hold at FF from ``wgt_tlast`` to
``u_wgt_loader/beat_last$_SDFFE_PP0P_/D``. Setup at FF is +146.7 ps as in 1.0 (the route of
every net had +134.2).

The DRC deck's markers of the unjudged rules on the ECO layout equal those of ``r53-release``
marker for marker (248,569 in the same 19 rules, the same coordinates). The deck ran on the same
79 windows; by the extent of its M3 shapes, window 60 (165.3 to 176.2 um in x, 9.4 to 37.0 um in
y) holds the new flop and the wires near it, and no window holds the OA31 at (177.606, 12.960).
The router check of the route stage and the sign-off tool's routing check cover the whole route.

Clean release run ``r60``
-------------------------

A fresh clone of ``6948624`` with an empty build folder ran ``make release-1.1 FLOW_CORES=12
SIGNOFF_FLAGS=--release``: exit status 0 after 8,669 s (2 h 24 min 29 s; stages finished at
synthesis 2 min 40 s, placement 20 min, tree 25 min, global route 42 min, detailed route 1 h 18
min, 1.0 views 1 h 32 min, ECO route 2 h 0 min, ECO views 2 h 10 min). Its lines::

   SIGNOFF PASS walnut_llr: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS walnut_llr_eco: 30 passed; not applicable: lock, antenna, levels, faults
   N/A   lock         (the tool found no lock folder beside the clone, so nothing was compared)
   placed u_ctl_rst_sync/eco__4_ OA31x2_ASAP7_75t_L at (177.606, 12.960) R0
   placed u_ctl_rst_sync/rst_n_sampled$_DFF_P_ SDFHx1_ASAP7_75t_L at (173.232, 16.740) R0
   eco route round 1: 2 new router-check markers
   eco route round 2: 0 new router-check markers
   SCAN SHIFT PASS: 16 chains, 650 shifts
   SINR LATENCY PASS: 8 sets, worst 15 cycles against 18, 32 table writes

The lock check is not applicable in a clone that has no lock file beside it; ``signoff run
--only lock`` of both configurations in the working checkout passed (2 of 2 and 1 of 1). The
ECO's figures equal ``r61-eco-signoff``'s: cells added 2, removed 1, resized 0, moved 0, nets
rerouted 8, setup at SS +4.5 ps (shift +178.1), hold at FF +3.9 ps, at SS +24.1 ps, setup at FF
+146.7 ps, drop VDD 1.97%, VSS 2.28% at 1.25 x, 248,569 markers of the unjudged rules (counted,
not compared marker for marker in this run). Scratch-route violations per pass 19, 10, 0 in each
round, as in ``r59``.

What was not done or not checked
--------------------------------

* The deck's DRC windows: the same 79 as in 1.0, one of which holds the new flop; none holds the
  OA31, so the deck has not judged the layout around it. The router's check of the route stage
  and the sign-off routing check cover it.
* The route check tells new markers from old by type, nets and box. A new marker with exactly the
  type, nets and box of one that the start database has in the same region would be taken for
  the old one; none of the 25 old markers in these regions involves a changed net.
* The placement test holds each layer's minimum spacing between the new cells' shapes and kept
  wires, not the end-of-line or corner rules; the route check, whose regions hold both new
  cells, found no marker at either cell.
* The router's missing corner-spacing check against special wiring was not traced further than
  the two markers; the route check finds such misses after the fact.
* The paths through the sample flop and the OA31 were not reported on their own; the sign-off
  tool's timing covers every path in every mode and corner, and the worst paths are 1.0's.
* The sample flop stays listed under the crossings as "other" with its reason (``seventh-pass.rst``).
