Drop estimate at placement against sign-off
===========================================

The place stage estimates the static drop of each rail at 1.25 times an estimated power
(``flow/scripts/ir_estimate.tcl``), so that the grid can be judged before routing. From
``r41-place`` on, 1.0's estimate read VDD 3.38% and VSS 3.29%, while sign-off read 1.97% and
2.28% at the same scale on the routed layout. On the four-lane derivative's first placement
(``r62-place``) it read VDD 4.09% and VSS 3.95%. These runs trace the difference term by term on
the placed databases.

Runs
----

``r63-place`` is ``make place FLOW_CORES=4`` of 1.0 in a build folder of its own. No stage input
of 1.0 has changed since 3b1b95c, and the run gave ``r53-place``'s figures (setup +16.1 ps)::

   Logic 37.5 mW at activity 0.036
   SRAM power over typical view: fakeram_256x64 2.83 fakeregfile_128x64 1.86 fakeram_256x128 3.62
   Static drop VDD 23.7 mV, 3.38% of 0.70 V, worst at u_wgt_loader/g_write\[2\].u_write_gate/u_icg/VDD (80.6760, 121.2300)
   Static drop VSS 23.0 mV, 3.29% of 0.70 V, worst at u_llr_gen/u_capture_gate/u_icg/VSS (230.2020, 36.7200)

The derivative's figures come from a copy of the ``r62-place`` database. That run had the first
floorplan (SINR tables 19.9 to 28.3 um east of the last bump column) and 55 mW of logic in the
estimate.

Sign-off's power and drop cannot run on a placed database. ``signoff run
signoff/walnut_llr_4lane.toml --only power,ir -D stage=3_place`` on ``r62-place``, with the bump
feed points of ``signoff/bump_sources_4lane.toml``, and the same two groups on ``r63-place``
(through a scratch configuration that names its database) both stopped at extraction
(``r63-signoff-placed``)::

   ERROR power        0 of 1 items passed, 185 s
           error run: extraction found no routed net; see .../parasitics/SS.log
   ERROR ir           0 of 1 items passed, 185 s
           error run: extraction found no routed net; see .../parasitics/SS.log
   [WARNING RCX-0107] Nothing is extracted out of 98037 nets!

Before extraction, each run had simulated the power virus on the placed netlist and written the
activity of every pin (270,382 pins on 1.0, 347,977 at four lanes). We read that activity into
sessions of our own on the same databases (``r63-drop-trace``), which use the estimate's grid
analysis, layer resistances and sources:

* the estimate's runs, each written to its own voltage file, plus a run with every SRAM clock off
  at zero activity (the idle logic) and one of the logic alone at the estimate's activity;
* the same runs at the power virus's activity, at the typical corner with placement parasitics,
  each macro charged its view's power plus the estimate of the limits, as sign-off charges it;
* the power-virus runs again, with one source at each feed point of the sign-off configuration in
  place of each bump's 16 um pad.

Drop is linear in current, so the runs add node by node and each term below is exact for its
database. ``r63-fixed`` is the estimate with the two corrections of the last section, run on both
databases, and ``r63-place31`` the third placement built again and taken apart in the same way.
Nothing of these sessions is in the repository.

Cause
-----

The estimate scales each SRAM type's share of the drop from a run with only that type clocked and
the logic idle, and multiplies the whole run by the type's ratio less one (2.62 for the weight
macros, 1.83 for the FIFO, 0.86 for the tables). The idle logic still has its clock. At the slow
corner, where the estimate takes its power, the flops draw 9.0 mW on their clock alone, and with
the clock nets and leakage the idle logic draws 9.65 mW (12.1 mW at four lanes). That current
enters the sum 5.31 more times, the three ratios less one added, and not once for each type. It
is 51 mW on 1.0 and 64 mW at four lanes, on top of 37.5 mW of logic and 132.5 mW of macros, and
it lands where flops are dense, which is why the worst points were clock gates of the loader and
the LLR generator. With the idle run taken off, the worst points move to the SINR tables, the
same nodes as in sign-off.

The remaining terms, step by step on ``r63-place`` at 1.25 times:

====================================================  ======  ======  ==========================
Step                                                  VDD     VSS     Worst points (um)
====================================================  ======  ======  ==========================
estimate as the place stage computes it               3.38%   3.29%   loader write gate (80.7, 121.2),
                                                                      LLR capture gate (230.2, 36.7)
idle logic taken off the three SRAM runs              1.34%   1.89%   tables 1 and 0 (247.0, 51.7
                                                                      and 17.7)
logic at the power virus's activity, typical corner   1.22%   1.76%   the same
sources at sign-off's feed points                     1.68%   2.07%   the same
sign-off on the routed layout (``r53-release``)       1.97%   2.28%   the same
====================================================  ======  ======  ==========================

At the estimate's own worst points the idle logic counted again is 16.4 of 23.7 mV (VDD) and 13.0
of 23.0 mV (VSS). The other terms we compared add nothing:

* Macros: both methods charge 1.25 times the view's power plus 6, 4 and 3 mW. The views give
  44.0 mW in the estimate and 44.0 mW at the power virus (sign-off on the routed layout: 44.1 mW),
  since nearly all of it is clock-pin power. With the estimate's macro runs in place of the
  power-virus ones, the drop changes by 0.01 points.
* Layer resistances: the estimate sets M1 to M7 as the platform's ``set_layer_rc`` gives them
  per square (M1 1.268 to M7 0.401 ohm, values that the placed database already holds), 0.401 ohm
  on M8 and M9, for which the database holds none, and 17.2, 11.8, 8.2 and 6.3 ohm on the cuts
  V1 to V3, V4 and V5, V6 and V7, V8 and V9. Sign-off's extraction script sets the same cut values.
  Its metal values were not seen, because the drop check stopped before its analysis, so the
  0.401 ohm on M8 and M9 rests on the log of ``r19-signoff`` (``second-pass.rst``).
* Scale: the estimate scales the currents by 1.25, ``scripts/ir_per_rail.py`` scales sign-off's
  worst drop, and the analysis is linear.

Two terms remain. The estimate spreads its logic power at one activity, and at the slow corner
92% of it falls in the flops (34.6 of 37.5 mW), where the power virus draws half of the logic
power in combinational cells and most of it in the lanes (mW at 1.25 times):

=====================  ============  ===================  ===========
Unit                   Estimate      Idle logic, counted  Power virus
                                     again                on the placed
                                                          netlist
=====================  ============  ===================  ===========
lanes                  8.5           12.2                 17.2
LLR generator          10.0          11.3                 4.6
SINR unit              7.4           10.2                 4.3
loader                 5.3           8.5                  1.8
sample ingress         2.3           4.4                  0.5
LLR egress and other   4.0           4.7                  3.3
all logic              37.5          51.3                 31.7
=====================  ============  ===================  ===========

At the tables this moves the drop by only 0.12 and 0.13 points. The sources move it more. The
estimate feeds each bump's whole 16 um pad, three straps of the net over 16 um each, where sign-off
feeds the listed points, one on each strap under the pad at the bump's centre. We fed each point
as a source one strap pitch (6 um) wide, which holds the strap's crossing with M8 alone, and the
drop rose by 0.46 and 0.31 points. How sign-off attaches a point to its grid we could not see on a
placed database, so this term is an estimate. What is left (0.29 and 0.21 points) lies between
placement and the routed layout. The clock tree, the hold buffers and the extracted wires take
the power virus's logic power from 25.4 mW on the placed netlist to 34.9 mW at sign-off.

The third placement's lower estimate (``r31-place``, 2.93% and 2.60%) has the same cause.
``r63-place31`` built that placement again from an export of 4e7b5ca and gave its figures
(73,959 cells, setup +16.7 ps, the same estimate, worst at the LLR generator's emit and capture
gates). Its idle logic draws the same 9.65 mW, and without the recount it reads 1.34% and 1.89%
at the tables, exactly as ``r63-place`` does. Only the recount differs. At the estimate's worst
points it makes 11.7 of 20.5 mV (VDD) and 8.5 of 18.2 mV (VSS), against 16.4 and 13.0 mV on the
fourth placement. The idle run alone reads 2.14 mV at the loader's ``g_write[2]`` write gate in
the third placement and 3.08 mV in the fourth, so the same clock power lies differently on the
grid, and the recount multiplies that difference by 5.3.

The derivative
--------------

The same steps on ``r62-place``, at 55 mW of logic in the estimate:

====================================================  ======  ======  ==========================
Step                                                  VDD     VSS     Worst points (um)
====================================================  ======  ======  ==========================
estimate as the place stage computes it               4.09%   3.95%   loader write gate (193.1, 120.7),
                                                                      loader address flop (96.1, 131.2)
idle logic taken off the three SRAM runs              2.01%   2.52%   LLR generator (290.4, 55.4),
                                                                      table 0 (270.2, 17.7)
logic at the power virus's activity, typical corner   1.70%   2.29%   tables 1 and 0 (270.2, 51.7
                                                                      and 17.7)
sources at sign-off's feed points                     1.99%   2.70%   the same
====================================================  ======  ======  ==========================

The idle logic counted again makes 2.75 points of the VDD reading and 3.11 of the VSS reading at
their worst points. The power virus draws 43.9 mW of logic on the placed netlist, 1.73 times
1.0's 25.4 mW, before the tree.

Sizing the derivative's grid
----------------------------

The estimate as the place stage computes it cannot size the grid. Most of its reading comes from
current that does not exist, and it points at the loader and not at the tables, where sign-off's
worst points lie. Two corrections make it follow sign-off: the drop of the idle run is taken off
each SRAM run before it is scaled, and each feed point of the sign-off configuration is a source
of its own. With both (``r63-fixed``, a patched copy of the estimate, logic power unchanged) it
reads:

==========================  ==========================  =======================
Database                    Corrected estimate          Sign-off, routed layout
==========================  ==========================  =======================
1.0, ``r63-place``          VDD 1.84%, VSS 2.23%        VDD 1.97%, VSS 2.28%
                            at tables 1 and 0           (``r53-release``),
                                                        at tables 1 and 0
four lanes, ``r62-place``   VDD 2.33% at the LLR        not run
                            generator (290.4, 55.4),
                            VSS 2.99% at table 0
==========================  ==========================  =======================

On 1.0 the routed layout read 0.13 and 0.05 points above the corrected estimate, so a grid sized
on the corrected estimate keeps at least that much below 3%. On ``r62``'s floorplan the tables
would have been at the limit, which agrees with moving them. The logic term of the corrected
estimate still errs high on the east edge, because one activity gives the LLR generator twice
its power-virus share (14.4 against 7.0 mW at four lanes), and at 70 mW it grows with the
logic power. The tables, whose drop the macros set, are the points that size the grid.

Not run
-------

Sign-off's power and drop on a placed database (they stop at extraction), and on the
derivative's routed layout, since ``r62`` had not reached its final database during these runs.
The feed-point term rests on our model of a feed point. The corrected estimate is not in the flow,
and ``r64-place`` was not available for these runs.
