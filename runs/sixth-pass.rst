Sixth pass: early companion Liberty models, and release 1.0
=============================================================

The fifth pass (``runs/fifth-pass.rst``) ended with SIGNOFF PASS from the sign-off command at
``25e95c9`` but with the project's own Liberty check failing on output hold, so ``make signoff``
exited with an error and release 1.0 was held. This pass adds an early companion model to each
corner's Liberty view, checks the pair, and makes the release run: one ``make signoff`` from a
fresh clone with an empty build folder. The work ran on another machine of the same kind (15
cores, 48 GB), on which the flow's stages took about half as long.

r52: the layout again, from a clean checkout
---------------------------------------------

The build folder of ``r50`` was not on this machine, so the layout was built again. Command, in
a fresh clone of ``7a18f6e`` with an empty ``build/`` (a link to a folder under ``/var/cache``),
started at 16:36 UTC::

   make final FLOW_CORES=12

Stage times (from the stage stamps), with a few scratch timing sessions of 2 threads beside it:

============================ ==============
Stage                        Time
============================ ==============
synthesis                    3 min 32 s
floorplan                    1 min 23 s
placement (with repair)      21 min 10 s
tree                         7 min 27 s
global route                 26 min 13 s
detailed route               41 min 11 s (12 threads, 32.2 GB)
fill, ECO                    3 min 46 s
final                        5 min 39 s
whole run                    1 h 50 min 21 s
============================ ==============

Every stage report equals that of ``r50``: placement 74,599 cells, 9,691.2 um2, setup +16.1 ps
on the estimate, drop estimate VDD 3.38% and VSS 3.29% at 1.25 times; global route without
overflow (21.15% of the resource, M2 38.19%); detailed route 23,183, 2,532, 1,594, 23, 2, 2 and 0
violations after its seven passes, 446,955 um of wire; the ECO's SS session from -28.1 ps to
+4.5 ps with 5 swaps; final +4.5 ps setup at SS, +2.7 ps hold at FF, 81,161 cells in the report
(81,311 with the cells that the report leaves out). The unit picture drawn from the final DEF
(``scripts/unit_picture.py``) is byte for byte the committed ``doc/figures/units.png`` of
``r50-final``, and the LEF abstract and the late Liberty models written from it equal those of
``r50-final`` apart from their first line. The flow is repeatable from committed files on a new
machine.

Early companion Liberty models
------------------------------

``write_timing_model`` fills each output arc from the late clock-to-output alone. Commit
``6e4d107`` adds, for each corner, an early companion model ``walnut_llr_<corner>_early.lib``:
the same model with the ``cell_rise`` and ``cell_fall`` tables of every clocked output arc moved
by the early minus the late arrival at that output, per launching clock and output edge, measured
in the same session without derates (``flow/scripts/views.tcl``). The chip reads the pair with
``read_liberty -max`` and ``read_liberty -min``. Three things came up on the way, in scratch
sessions on the tree and global-route databases of ``r52`` with estimated wires:

- A timing update after ``unset_input_delay`` on the SDC's reference-pin delays crashed the timer
  (``enqueueRefPinInputDelays``). The views session now leaves the port delays out when it reads
  the SDC, as it does the driving cell and the load; the late models are unchanged by it.
- The first shifts were measured with the SDC's 5% derates still set (24 to 68 ps at SS on the
  tree database), and the early models then read 16 to 33 ps pessimistic on output hold at SS.
  The shifts are now measured after ``unset_timing_derate``, as the model itself is nominal.
  On ``r52-final`` they are 9 to 35 ps at SS and 4 to 18 ps at FF (368 tables a corner: 183
  outputs on ``clk`` and ``tdo`` on the falling edge of ``tck``, rise and fall each).
- With inputs and outputs judged apart, the AXI4-Lite outputs read 6.8 ps optimistic at SS on
  setup and hold alike. The check's conversion gave output delays on ``ctl_clk`` the same credit
  for the clock's source-latency spread that input delays need; the block's required time there
  already equals the reference pin's early (hold) or late (setup) arrival. Commit ``fbcd618``
  keeps the credit on input delays only. The combined groups had hidden this behind the
  AXI4-Lite inputs.

- The first early models (``d5220e5``) carried the late model's first line as their second,
  since the early model was copied from the late one after that line was written. ``0f21a97``
  writes the early model first; the models' bodies did not change.

Liberty check on ``r52-final``
------------------------------

``make liberty-check`` in the ``r52`` clone at ``fbcd618`` (views built by ``make views``, 6
minutes), each corner in a session of its own, limit 3 ps, figures without derates::

   Liberty check at SS: walnut_llr_SS.lib (-max) and walnut_llr_SS_early.lib (-min) against 6_final.odb, mode func, limit 3.0 ps
   group             setup       view difference       hold       view difference
   smp_in           130.58     130.57      -0.00      44.79      44.79       0.00
   smp_out          291.37     293.28       1.91     176.42     175.12      -1.30
   wgt_in           104.86     104.86      -0.00      52.32      52.32       0.00
   wgt_out           48.33      48.59       0.26     304.79     304.61      -0.18
   llr_in           113.94     113.94      -0.00     104.00     104.00       0.00
   llr_out          225.15     225.41       0.27     115.53     115.31      -0.21
   axil_in          413.85     413.85       0.00      30.66      30.66      -0.00
   axil_out         641.63     641.86       0.23     103.40     103.09      -0.30
   ctl_phase_in     248.71     248.71      -0.00      95.76      95.76      -0.00
   tap_in          9797.54    9797.55       0.00      23.03      23.03      -0.00
   tap_out         4841.24    4841.98       0.74   10114.19   10113.51      -0.68
   scan_in          226.79     226.79      -0.00      90.10      90.10       0.00
   scan_out         264.77     266.13       1.36      70.84      70.52      -0.32
   PASS

   Liberty check at FF: walnut_llr_FF.lib (-max) and walnut_llr_FF_early.lib (-min) against 6_final.odb, mode func, limit 3.0 ps
   smp_out          408.39     410.31       1.93      81.39      79.34      -2.04
   scan_out         349.33     350.51       1.18      20.01      19.81      -0.19
   (every other group within 0.72 ps)
   PASS

The largest differences are 1.93 ps on setup and 2.04 ps on hold, both at the ``smp_*`` outputs
at FF (the model's setup side is optimistic there by 1.9 ps at both corners; its hold side is
pessimistic). Every input group agrees within 0.01 ps.

The same check with a bad early view, a copy of each late model under the early model's library
name (``LIBERTY_EARLY_DIR`` pointing at the copies), fails at both corners on six output groups,
which is how the late model alone reads::

   Liberty check at SS: smp_out hold 176.42 against 201.28 (24.86 differs), wgt_out 19.48,
   llr_out 21.15, axil_out 21.84, tap_out 7.94, scan_out 14.20
   FAIL: 6 of 13 port groups differ by more than 3.0 ps
   Liberty check at FF: smp_out 12.08, wgt_out 11.13, llr_out 10.55, axil_out 11.20,
   tap_out 3.65, scan_out 7.87
   FAIL: 6 of 13 port groups differ by more than 3.0 ps

So the late models of ``r50-final`` were optimistic on output hold by up to 24.9 ps at SS and
12.1 ps at FF, where the fifth pass, with inputs and outputs judged together, saw 14.2 and
10.6 ps.

r53: make signoff from a clean checkout at the release commit
--------------------------------------------------------------

Command, in a fresh clone of ``3b1b95c`` (the views of ``r52-final`` with the early companion
models, an empty ``signoff/pending``) with an empty ``build/`` (a link to a new folder under
``/var/cache``), started at 18:53 UTC on 15 cores::

   make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--release

Every stage ran in that one command, from synthesis to GDS, the ECO and the views, then the
sign-off run and the project's own checks. CI ran beside it for its first 14 minutes (pinned to
3 cores). Stage times (from the stage stamps and the log):

================================ ==============
Stage                            Time
================================ ==============
synthesis                        3 min 12 s
floorplan                        1 min 27 s
placement (with repair)          19 min 53 s
tree (``r53-cts``)               6 min 29 s
global route (``r53-grt``)       28 min 5 s
detailed route                   43 min 48 s (12 threads, 32.1 GB)
fill, ECO (``r53-eco``)          3 min 31 s
final (``r53-final``)            5 min 35 s
views                            4 min 51 s
sign-off run (``r53-release``)   about 9 min (its last check ended at 535 s)
own checks                       about 4 min
whole command                    2 h 9 min 34 s, exit status 0
================================ ==============

Every stage report equals that of ``r52`` and ``r50`` (setup +4.5 ps at SS and hold +2.7 ps at FF
in the final one-corner sessions, 81,161 cells in the final report, 0 router markers after seven
passes). The views built by the command equal the committed ones byte for byte.

Sign-off run ``r53-release``::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      5 of 5 items passed
   ...   (placement, size, structure, design, grid, bench, equiv, coverage, crossings, lvs,
          electrical, parasitics, slack, corners, power, gatesim, macros, routing, ir, mutants,
          drc, constrained, clocks, exceptions, sdc, rtl, goals: each PASS)
   PASS  record       29 of 29 items passed
   SIGNOFF PASS walnut_llr: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compares the run's figures with ``runs/signoff.csv`` (written by ``r50-signoff``) and
passes: every figure equals that of ``r50-signoff`` and ``r51-release``. Setup +4.5 ps at SS in
``func``, ``mbist`` and ``capture`` (+178.2 ps in ``shift``), hold +3.9 ps at FF, +14.6 ps at TT
and +24.1 ps at SS in every mode; worst clock-pin slew 22.7 ps at TT, port skew 18.4 ps, mean
clock arrival 357.1 ps at SS and 222.4 ps at FF; power 141.0 mW (106.1 mW in the macros); 81,311
cells, 10,529.9 um2, 446,956 um of wire, 0 router markers; mutants 28 of 30 and 18 of 20;
coverage 98.4% of lines and 96.2% of branches. The DRC deck left 248,569 markers in 19 rules that
it does not judge, as in ``r51-release``.

Own checks of the same command on ``r53-final``, each passing:

- drop per rail (``scripts/ir_per_rail.py``): VDD 11.0 mV (1.58%) at the workload and 13.8 mV
  (1.97%) at 1.25 times, worst at (247.0, 51.7) um by SINR table 1; VSS 12.8 mV (1.83%) and
  16.0 mV (2.28%), worst at (247.0, 17.7) um by SINR table 0;
- floorplan rules on the final database: channel 1 at 61.4%, the south band 60.4%, the whole core
  54.3% of the free rows, SLVT 3.7%, 8,326 scan flops on 16 chains;
- scan shift through all 16 chains (649 shifts), the four-state simulation (control outputs known
  from cycle 16 of reset) and the SINR latency (15 cycles against 18) on the final netlist;
- the Liberty check on both pairs, with the figures of ``r52-final`` to the hundredth of a ps
  (largest difference 2.04 ps).

``make figures`` on this run redrew ``doc/figures/units.png``, the two drop maps and
``doc/scan_chains.rst`` byte for byte as committed.

r54-record
----------

The sign-off command refuses ``--record`` beside ``--release`` (CI and releases compare the
figures with the record, which is written in a run of its own). In the ``r53`` clone, on the
``r53`` layout::

   signoff run signoff/walnut_llr.toml --record --out <folder of its own> -j 12
   SIGNOFF PASS walnut_llr: 29 passed; not applicable: frozen, antenna, levels, faults, record

(636 s). The ``runs/signoff.csv`` that it wrote is byte for byte the committed one, so the record
stands for ``r53`` as for ``r50``.

Release 1.0
-----------

``3b1b95c`` is tagged ``v1.0``: one ``make signoff`` from a clean checkout of it, with an empty
build folder and every stage in one go, gives SIGNOFF PASS with ``--release`` and every project
check in the command passes. The commits after it add this record and the documents; they change
no stage input, view or sign-off configuration.

Not done in this pass: a new breakdown of the unjudged DRC markers (the table in the README is
that of ``r28-signoff``), the cause of the placement drop estimate (3.38% and 3.29%) above the
sign-off figures, and the 60 ps between the global-route repair's last figure and the stage's
report.
