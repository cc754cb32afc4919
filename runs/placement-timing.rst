Placed timing: synthesis hierarchy, two pipeline stages and setup repair
========================================================================

The first placement of the full design (``r03-place-flat``, LANES = 2, flat synthesis) missed
the clock by 230 ps with ideal clocks at the slow corner::

   g_lane[0].u_cmac_lane.real_part[32]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  820.58 1050.63 -230.05 (VIOLATED)

The path runs from a partial product register through a ripple of about a dozen MAJx2 cells
into the lane's complex sum. The lane alone had met 889 ps in trial synthesis, so the adder
structure came from mapping the whole block flat. The violations grouped by unit were: lanes
-230 ps (288 endpoints), SINR unit -89 ps, LLR calculator -79 ps, SINR dividers -72 ps, and the
sample ingress from ``smp_tvalid`` -18 ps.

We kept the hierarchy in synthesis (``SYNTH_HIERARCHICAL = 1``, every module kept), so that ABC
maps each unit on its own (``r04-place-hier``). The worst slack went to -89 ps and the total to
-6.7 ns. The two worst paths left were four-operand sums in one stage: the lane's product from
four nibble products and the SINR unit's scale from four partial products. We split each into
pairs and a final sum, which adds one cycle to the lane (7) and to the SINR unit (22); the bench
and the unit checks passed unchanged (``r05-place-hier``, commit 82531f4, -74.7 ps).

The stock flow repairs setup only after the clock tree, so the placed database still carried
the sizes of synthesis. A repair stage after detailed placement (``flow/scripts/place_repair.tcl``)
resized 115 cells, 102 of them by a Vt swap, and inserted 3 buffers (``r06-place-repair``).

===================  ==========  ==========  =======  ===========
Run                  WNS (ps)    TNS (ns)    Cells    Area (um2)
===================  ==========  ==========  =======  ===========
r03-place-flat       -230.0      -34.37      71,971   9,241
r04-place-hier       -89.2       -6.71       72,984   9,402
r05-place-hier       -74.7       -1.55       73,280   9,596
r06-place-repair     -3.1        -0.008      73,280   9,596
===================  ==========  ==========  =======  ===========

Clocks are ideal and wires estimated from placement. Hold was not checked, and nothing was
routed.
