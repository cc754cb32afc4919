The 1.0 flow on the mended sources
==================================

From ``c010644`` on, ``make signoff`` builds the 1.0 flow on the RTL with the stream mends,
without the release 1.1 patch: the layout of no release, with the configuration
``signoff/walnut_llr.toml``. It had not been run in full on those sources. From a clean
checkout of ``6fbc875`` it failed, on two machines, on these items, none of them on the pending
list::

  walnut_llr:slack:hold/func/SS: -0.013515 ns (at least 0), g_lane[1].u_cmac_lane/weight_q[14]$_DFF_P_/QN
      to u_ctl_regs/noise_var[0]$_SDFFE_PP0P_/SI; 1 of 18449 endpoints miss
  walnut_llr:slack:hold/func/TT: -0.021584 ns (at least 0), the same path
  walnut_llr:slack:hold/func/FF: -0.025929 ns (at least 0), the same path; 3 of 18449 endpoints miss
  walnut_llr:slack: 9 more items fail
  walnut_llr:record:excepted_endpoints: 6264, recorded as 5904 (within 0.02)
  walnut_llr:record:hold_slack_ns: -0.025929, recorded as 0.00394 (within 0.0178)
  walnut_llr:clocks:port_skew/func/SS/clk: 0.046921 ns (at most 0.04445),
      u_wgt_loader/beat_data[73]$_DFFE_PP_/CLK at 0.4246, mean 0.3777; 3 of 927 port registers over
  (the same port skew in mbist and capture)

Causes
------

Hold. The failing path runs from a lane flop on ``clk`` to a control register on ``ctl_clk`` (a
scan link: ``QN`` to ``SI``). With both corners loaded, ``ctl_clk``'s latency mixes them, so the
flow repairs the ``ctl_clk`` checks only in the tree stage, one corner a session, with placement
estimates (``flow/scripts/cts_hold.tcl``); the global route's repair leaves them out
(``flow/scripts/grt_pre.tcl``), and the ECO stage's threshold swaps cannot lift a flop-to-flop
path by 26 ps. The two-lane slice has had a step for this since release 1.2: after the global
route it plans delay cells at FF alone, where the ``ctl_clk`` checks are timed, and puts them in
front of the endpoint pins before the detailed route (``flow/scripts/grt_hold.tcl``). On
``r89``'s global route that plan read ``u_ctl_regs/noise_var[0]$_SDFFE_PP0P_/SI`` at -35.5 ps at
FF, with seven more ``ctl_clk`` endpoints under zero (``write_address[6]`` -21.8 ps, ``noise_var[10]``
-9.5 ps and five up to -0.2 ps), none of which the global route's repair had seen.

Port skew. The three late port registers are the loader's ``beat_data[72]`` to ``[74]``, below
the loader's gated beat clock. The four-lane derivative has a round on the routed database that
swaps the clock buffers of such a register's own branch to SLVT, leaf first
(``flow/scripts/clock_skew_eco.tcl``); it took ``r64``'s worst register from 59.7 to 31.3 ps.

Record. The run's figures are those of the mended RTL, not of 1.0's layout: 720 more timed
endpoints (74,860) and 360 more under exceptions (6,264), with 90 more scan flops (8,416
against 8,326) and the same 13 exceptions of the same SDC. Which endpoints the new ones are was
not traced. The record's rows for ``walnut_llr`` are written again from the layout that passes.

The flow changes (``4b75931``)
------------------------------

The hold-cell step moves from ``two_lane/grt-hold.patch`` into the 1.0 flow's route stage, and
the clock rounds from ``four_lane/clock.patch`` into its ECO stage, ahead of the swap rounds of
``flow/scripts/eco.tcl``. The copies stay as they were: ``two_lane/eco-rounds.patch`` leaves the
clock rounds out of the two-lane copy, and ``four_lane/grt-hold-off.patch`` the hold-cell step
out of the four-lane copy. Each copy made by ``make two-lane-source`` and ``make
four-lane-source`` after the change equals, file for file (``Makefile``, ``rtl``, ``tb``,
``flow``, ``scripts``, ``macros``), the copy made before it.

r89
---

A fresh clone of ``6fbc875`` with an empty build folder on a machine started empty; ``make
signoff`` on 8 threads (the default) ran synthesis (3 min), floorplan (1 min), placement (17
min), the tree (6 min) and the global route (17 min), which left setup at -3.7 ps at SS by its
own estimate, with no overflow. The run was then stopped, the clone moved on to ``4b75931``, and
``make signoff SIGNOFF_FLAGS=--record`` went on from the route stage. The hold-cell step planned
35 cells for 35 endpoints under 15 ps at FF, split two nets of 124 loads, and inserted them
(38 cells with the two split buffers) with setup unchanged at -3.7 ps by the estimate. The
detailed route took 45 min 50 s at a peak of 31.0 GB and left 0 markers. The clock round at SS
found ``beat_data[73]`` 46.8 ps after the mean and swapped four clock buffers of its branch
(``clkbuf_4_10__f_u_wgt_loader/beat_clock``, ``clock_leaf_14_buf``,
``clkbuf_2_2_0_u_wgt_loader/beat_clock``, ``clkbuf_0_u_wgt_loader/beat_clock``) to SLVT, which
brought it to 29.1 ps, with setup from +4.6 to +5.1 ps; the fast session and the swap rounds
changed nothing.

``r89-signoff``, the sign-off command with ``--record`` inside ``make signoff``::

  SIGNOFF FAIL walnut_llr (not signed off): 26 passed; failed: gatesim, rebuilt;
      not applicable: lock, frozen, antenna, levels, faults, record
  fail pending/*: nothing fails under the pending row walnut_llr:gatesim: remove the row
  fail views/walnut_llr.lef: differs from build/views/walnut_llr.lef (and 2,000 to 2,101 entries
      of each Liberty model, against the committed models of 1.0's layout)

Every timing, clock and drop check passed: setup +5.1 / +117.3 / +160.2 ps at SS / TT / FF in
func, mbist and capture and +218.6 ps at SS in shift; hold +11.8 / +4.7 / +2.9 ps; port skew
``clk`` 29.1 / 28.4 / 28.4 ps; clock-pin slew 28.6 ps at TT; slew 0.241 ns at worst at SS; drop
1.97% on VDD and 2.28% on VSS at 1.25 x (141.6 mW); 0 router markers, DRC and LVS pass. The gate
simulations pass on these netlists, which come from the mended RTL, so the pending row that
named the 1.0 layout's netlists has nothing under it. The project's own checks in the same
command: the drop per rail, the netlist checks (16 chains, 657 shifts; control outputs known
from cycle 16 of reset; 15 cycles of SINR latency) and the Liberty check pass, and the floorplan
rules fail on one region::

  FAIL density_channel1     65.9% of 1188 um2

against 65%. On the stage databases channel 1 held 56.9% after placement, 64.2% after the tree,
and 65.9% after the global route, before the hold cells, which did not change it. The tree and
the repairs put buffers in front of the weight macros' pins there, as on the two-lane slice's
``r77`` (55.9% after placement, 66.1% on the final database), which a 4 um soft placement
blockage down the middle of channel 1 took to 49.2% on ``r78`` and 46.3% on ``r86``.

The floorplan change (``0d4d7e6``)
----------------------------------

The 1.0 flow takes the two-lane slice's floorplan change: channel widths by position (one width,
18.2 um, for all four, as before, so the macros stand where they stood) and the soft strip of 4
um down channel 1. The two-lane copy drops ``two_lane/floorplan.patch``, and
``four_lane/floorplan.patch`` is written again on the changed files; both copies equal those
made before, file for file, but for the views' default run name in ``flow/views.mk``, which their
make files set on the command line. The views of the 1.0 flow now name ``r90-final``.

r90
---

A fresh clone of ``0d4d7e6`` with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record``
on 8 threads, alone on the machine but for the tail of ``r89``'s own checks: synthesis 3 min,
floorplan 1 min, placement 20 min, the tree 7 min, the global route 18 min, the hold-cell step 1
min, the detailed route 44 min 3 s (peak 31.3 GB, 0 markers), the ECO stage 8 min. Channel 1
held 40.2% after placement and 45.6% after the tree (``r89``: 56.9% and 64.2%). The tree stage
read setup +15.0 ps at SS; the global route's repair left it at -8.1 ps by its own estimate, with
no overflow. The hold-cell step planned 36 cells at FF, split three nets of 105 to 123 loads and
inserted 39 cells, with the estimate's setup unchanged. After the route the ECO stage read setup
+6.1 ps at SS and hold +5.3 ps at FF; the clock round found the worst port register
(``beat_data[69]``) 24.9 ps after the mean and swapped nothing, and the swap rounds changed
nothing.

``r90-signoff`` (the sign-off command with ``--record`` inside ``make signoff``)::

  SIGNOFF FAIL walnut_llr (not signed off): 26 passed; failed: gatesim, rebuilt;
      not applicable: lock, frozen, antenna, levels, faults, record

with the same two failures as ``r89`` (the stale pending row and the committed views of 1.0's
layout), and every timing, clock and drop check passing: setup +6.1 / +104.2 / +136.1 ps at SS /
TT / FF in func, mbist and capture, +221.1 ps at SS in shift; hold +26.9 / +16.6 / +5.3 ps; port
skew ``clk`` 24.9 / 20.7 / 18.1 ps, ``ctl_clk`` 2.8 / 2.3 / 2.1 ps, ``tck`` 13.6 / 9.2 / 7.3 ps;
clock-pin slew 25.0 ps at TT; slew 0.235 ns at worst at SS; drop 1.99% on VDD and 2.29% on VSS
at 1.25 x (1.59% and 1.83% at 1 x), 141.6 mW; 0 router markers, DRC and LVS pass. Own checks: the
drop per rail, the floorplan rules (channels 39.5%, 46.7%, 59.5% and 44.8%, regions up to 62.2%,
55.0% of the free rows, SLVT 4.5%, 8,416 scan flops on 16 chains) and the netlist checks (16
chains, 658 shifts; control outputs known from cycle 16 of reset; 15 cycles of SINR latency)
passed, and the Liberty check failed at FF::

  wgt_out          233.80     237.13       3.33     124.27     120.63      -3.64 differs
  FAIL: 1 of 13 port groups differ by more than 3.0 ps

The view's ``wgt_tready`` arc was 3.3 ps slow on setup and 3.6 ps fast on hold against the
block's own timing (at SS within 1.71 ps). The model writer's clocked output arcs leave out the
port wire's resistance; the four-lane derivative's view patch, which the two-lane slice also
applies, measures each clocked output arc at the port at seven loads instead. It became part of
the 1.0 view writer (``5c4397e``), and the clone's views were written again (``make views``, 13
min 17 s). The Liberty check on them passed: every group within 0.05 ps at SS and 0.12 ps at FF.
Those views and ``r90-signoff``'s record rows were committed at ``7e11ff5``, with the stale
pending row removed.

r90-release
-----------

``make signoff`` in ``r90``'s clone at ``7e11ff5``, every stage up to date (21 min 38 s, exit
status 0)::

  SIGNOFF PASS walnut_llr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

with every figure as in ``r90-signoff``, the record check within its bounds and the views equal
to those committed. The own checks in the command passed: the drop per rail (VDD 1.99%, VSS
2.29% at 1.25 x), the floorplan rules, the scan shift (16 chains, 658 shifts), the four-state
and SINR latency simulations and the Liberty check at SS and FF. The clone has no lock beside
it; ``signoff run signoff/walnut_llr.toml --only lock`` in the working checkout passes (3 of 3).

Left as they were: the unit picture, the drop maps and the scan chain table in ``doc/`` are
1.0's and were not drawn again from ``r90``; hold at FF keeps 5.3 ps and setup at SS 6.1 ps;
the global route's estimate read setup 8.1 ps short at SS, which the detailed route recovered,
as on ``r89`` (3.7 ps short, +4.6 ps after the route).
