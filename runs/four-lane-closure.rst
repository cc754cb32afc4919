Four-lane closure and release 2.0
=================================

The first full pass of the derivative (``r64``, ``four-lane-first-pass.rst``) left three misses:
the port skew of three egress registers, the Liberty check of ``smp_out`` and ``axil_out``, and
mutant survivor 106. The last was closed by the locked testbench (``four-lane-mutants.rst``).
This record traces the other two and the sample port's setup path to their causes, gives the
fixes, and follows them through ``r65``, the release run (``make release-2.0`` in a fresh clone),
which stopped in detailed route, ``r66`` and ``r67``, which judge the fix of that before
routing, and ``r68``, which went back to the first pass's placement with the other fixes and ran
to sign-off: the port skew and the Liberty check pass there, and the VSS drop misses.
``r65-trial`` ran the same stage inputs on the working checkout an hour ahead and gave the same
placement, tree and global route to the last figure. It was stopped in detailed route, because
two routes of 36 GB do not fit beside each other in 48 GB, and it would have held the release
run's route back past the time it had.

Every fix sits in the derivative's patches, so no file of 1.0 or 1.1 changes:
``four_lane/floorplan.patch`` (ingress guide, off since ``r68``, and drop estimate),
``four_lane/clock.patch`` (tree taps, clock-buffer swap round, the ECO's setup aim) and
``four_lane/views.patch`` (Liberty output arcs).

Port skew
---------

Sign-off on ``r64`` (item ``clocks``)::

   port_skew/func/SS/clk  fail  0.059735 ns (at most 0.04445), u_llr_egress/llr_tlast$_SDFFE_PP0P_/CLK at 0.4817, mean 0.422; 3 of 916 port registers over
   port_skew/func/FF/clk  fail  0.053818 ns (at most 0.04445), u_llr_egress/llr_tlast$_SDFFE_PP0P_/CLK at 0.311, mean 0.2572; 3 of 916 port registers over

The three late registers are the egress control flops ``llr_tlast``, ``llr_tvalid`` and
``skid_valid`` at x = 285 um, y = 63 to 73 um, all on one branch of the register tree. We traced
their clock path on sign-off's own layout, parasitics, Liberty and SDC, and our figures matched
sign-off's to the digit (59.7 and 53.8 ps, means 422.0 and 257.2 ps, 916 port registers). At SS,
early and late arrival at each buffer's input:

=============================== ============== ================ ===========================
Input                           Place (um)     Arrival (ps)     Driving net
=============================== ============== ================ ===========================
``clkbuf_0_clk_regs/A``         151.1, 72.5    172.2 / 194.0    8,352 sinks below
``clkbuf_1_1_0_clk_regs/A``     196.3, 72.8    201.1 / 226.6    span 62 um
``clkbuf_2_3_0_clk_regs/A``     211.2, 64.1    229.3 / 258.5
``clkbuf_3_7_0_clk_regs/A``     211.2, 96.5    256.3 / 289.3
``clkbuf_4_14_0_clk_regs/A``    211.2, 126.2   284.6 / 321.6
``clkbuf_6_56_0_clk_regs/A``    211.2, 123.5   315.4 / 356.6    span 91 um
``clkbuf_leaf_305_clk_regs/A``  282.6, 71.4    396.2 / 453.0    span 136 um, 15 loads
``llr_tlast/CLK``               285.4, 72.2    449.1 / 514.3    leaf, 10 sinks
=============================== ============== ================ ===========================

Down to level 4 every stage takes 27 to 35 ps, as on the rest of the tree. The tree builder left
the level-6 buffer ``clkbuf_6_56_0`` beside its parent in the north of the die, while its twelve
leaf buffers and three macro clock buffers lie 38 to 76 um east and 42 to 61 um south, around
the egress. That stage takes 81 ps early and 96 ps late, and the leaf below it 53 and 61 ps
against about 31 and 37 ps for a typical leaf. The earliest port register,
``u_sinr_unit/gain_part[1][12]`` (``scan_out[11]``, 407.6 ps), sits on a branch whose buffers
stand among their loads, with no stage over 42 ps. The egress data registers behind the head
clock gate arrive at 424 to 429 ps, since the gate balance already delays them.

Fix. The tree stage now moves every branch buffer of the register tree whose loads' centre lies
more than 40 um away to that centre (``cts_post.tcl``), so that the long wire becomes its input,
with one load. On the routed database, a first ECO round (``clock_skew_eco.tcl``) swaps the
clock buffers of any port register still more than 65% of the limit after the mean to SLVT,
leaf first, as long as setup at SS stays at or above the lower of +7.5 ps and its value before.
The kit's flavours share one layout, so no wire moves. Run alone on ``r64``'s routed database,
the round swapped six buffers (three leaves, ``clkbuf_6_56_0``, ``4_14_0`` and ``3_7_0``) and
gave::

   before (slow): port skew 59.7 ps at u_llr_egress/llr_tlast$_SDFFE_PP0P_/CLK, mean arrival 422.0 ps, 3 port registers over 44.45 ps; setup WNS 7.5 ps, hold WNS 11.9 ps
   after (slow): port skew 31.3 ps at u_llr_egress/llr_tlast$_SDFFE_PP0P_/CLK, mean arrival 421.3 ps, 0 port registers over 44.45 ps; setup WNS 7.5 ps, hold WNS 8.4 ps

and 44.0 ps at FF, 0.45 ps inside the limit, which is why the cause is fixed in the tree and the
round only takes what the route leaves. Port-register arrivals of ``r64`` by interface, worst
distance from the mean of all registers of the clock (limit 44.45 ps for ``clk``, 88.9 ps for
``ctl_clk``):

========= ======== ===== ============== ============== ==============
Interface Clock    Regs  SS min / max   SS worst off   FF worst off
========= ======== ===== ============== ============== ==============
smp       clk      608   413.2 / 443.9  22.0           17.8
wgt       clk      142   410.2 / 438.0  16.0           7.8
llr       clk      133   412.7 / 481.7  **59.7**       **53.8**
ctl       clk      1     418.7          3.2            0.0
scan      clk      32    407.6 / 436.0  14.3           15.4
axil      ctl_clk  64    422.7 / 439.0  9.8            7.5
jtag      tck      21    129.9 / 143.8  13.1           9.9
========= ======== ===== ============== ============== ==============

On ``r65``'s tree (the stage's estimate at SS) the tap step moved 16 branch buffers by 42 to
96 um, ``clkbuf_6_56_0`` by 91.3 um. The registers' mean arrival fell from 430.7 to 394.6 ps and
the port registers spread from 368.4 to 407.9 ps, 26.2 ps from the mean at worst, against 418.8
to 485.0 ps (54.3 ps) on ``r64``'s tree.

Liberty check
-------------

On ``r64`` the views differed from the block by up to 5.98 ps of hold at ``smp_out`` and 5.53 ps
at ``axil_out`` at FF, and by 5.79 ps of setup at ``smp_out`` at FF too (the first record gave
only the hold figures). The cause is how ``write_timing_model`` builds an output arc. It takes
the arrival at the port with no load and adds the driving cell's own delay and transition against
load, as if the load sat on the driver pin, and so leaves out the resistance of the wire between
the driver and the port. On ``r64`` the port buffer of ``smp_tready`` stood 129 um from its pin,
with 43 ps of wire at SS, and 13 of the ``axil_rdata`` buffers stood 70 to 115 um from theirs::

           60.082    1.008  507.683 ^ output598/A (BUFx2_ASAP7_75t_L)
  25.810  174.023   70.668  578.351 ^ output598/Y (BUFx2_ASAP7_75t_L)
          213.574   43.331  621.682 ^ smp_tready (out)

The model reads 617.73 ps there at 20.81 fF of pin capacitance and the check's 5 fF, 3.95 ps
early, which is the check's +3.96 ps of setup. The early companion was the late model with each
arc moved by a constant, so it carried the same error. 1.0 passed because its AXI4-Lite buffers
sat at their pins (at most 0.24 fF of port net) and its ``smp_tready`` error (1.9 to 2.0 ps) was
the same effect below the limit. The check itself judges each group's worst slack, so before the
fix 27 of 366 output arcs at SS and 30 at FF were more than 3 ps off, up to 9.9 ps
(``axil_rdata[0]`` at FF), behind groups that showed less. That is a weakness of our check that
stays.

``four_lane/view_writer_case`` shows the view writer on two flops, each with a ``BUFx2`` into a
20 fF port net, one lumped at the driver and one behind 4 kohm of wire (``results.txt``, written
by its ``run.sh`` with the installed ``sta``)::

   q_near rise SS  model-block   -0.04 ps  slew model-block   -6.19 ps
   q_far  rise SS  model-block   -8.68 ps  slew model-block  -89.90 ps
   q_far  rise FF  model-block  -11.15 ps  slew model-block -111.99 ps

Fix. The Liberty session now measures every clocked output arc at the port at seven external
loads (0 to 92.16 fF), delay and transition, the latest arrival for the late model and the
earliest for its companion, and rewrites those tables on an axis of the pin's capacitance plus
the load (``views.tcl``). A port load set after ``read_spef`` does not reach a net with
parasitics, so the session reads the SPEF again after each load. Constraint arcs, clock arcs,
pin capacitances and the five ``ctl_rst_n`` arcs stay as written. On ``r64``'s database, with the
check and its 3 ps unchanged (view minus block, ps):

=========== ================= ================= ================= =================
Group       SS setup          SS hold           FF setup          FF hold
            before / after    before / after    before / after    before / after
=========== ================= ================= ================= =================
smp_out     **+3.96** / +0.21 **-4.26** / -0.06 **+5.79** / 0.00  **-5.98** / -0.00
wgt_out     +1.66 / +0.01     -1.35 / 0.00      +1.21 / +0.01     -1.33 / 0.00
llr_out     +0.61 / +0.10     -0.18 / +0.01     +0.61 / +0.02     -0.20 / 0.00
axil_out    +0.48 / +0.03     **-3.91** / +0.15 +1.14 / +0.09     **-5.53** / -0.00
tap_out     +0.34 / +0.01     -0.30 / -0.01     +0.31 / -0.00     -0.34 / -0.01
scan_out    +0.25 / 0.00      -0.16 / -0.00     +0.23 / -0.00     -0.18 / 0.00
inputs      within 0.01       within 0.01       within 0.01       within 0.01
=========== ================= ================= ================= =================

Each Liberty session takes about 6 minutes longer. The layout's part of the cause, port buffers
far from their pins, is smaller on ``r65`` for ``smp_tready``, whose ingress now stands by the
west pins, and is otherwise not changed.

Sample port setup
-----------------

The worst path of ``r64`` was ``smp_tuser[1]`` into
``u_smp_ingress/g_entry[0].g_beat[1].beat_value[16]`` at +7.5 ps, with the ingress placed in
channel 1 about 70 um east of the west pins. The placer draws it there because the RE buffer's
512 bits go to the sequencer, which sits at the centre of the four lanes. A placement region for
the ingress failed in the installed placer on a copy of ``r64``'s database (both region types)::

   [INFO GPL-0015] Region area:                   784.640 um^2
   [INFO GPL-0017] Fixed instances area:          844.007 um^2
   [INFO GPL-0019] Utilization:                  -757.397 %
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The 844 um2 are the die's 5,282 tap cells, all counted as fixed area inside the region. The
place stage therefore moves the ingress after global placement instead
(``ingress_guide.tcl``): each ingress cell goes into a box at the west end of the band, at its
relative place in the ingress as placed, the ingress is held there, and the rest is placed again
from where it stands (``global_placement -skip_initial_place``; ``-incremental`` places only
unplaced cells and skipped every one). On a copy of ``r64``'s global placement this took 218 s
and raised the wire length from 3.87e5 to 4.30e5 um, about what 512 bits over 70 um add. Placed
centres (10th, 50th and 90th percentile of the cells, um):

================ ============================= =============================
Unit             ``r64-place`` x / y            ``r65-place`` x / y
================ ============================= =============================
ingress          31.6, 84.2, 95.5 / 70.2,       4.0, 12.7, 21.0 / 27.0, 38.9,
                 85.6, 98.8                     48.9
sequencer        27.6, 89.0, 197.5 / 64.3,      16.4, 32.7, 197.6 / 19.7,
                 77.5, 90.7                     69.4, 89.6
lane 0           9.4, 25.1, 41.7 / 7.0, 29.7,   23.0, 39.2, 60.4 / 5.4, 22.1,
                 53.5                           64.8
================ ============================= =============================

Lane 0 gave the box the west end of its foot and spread east and up into its channel.

Drop estimate
-------------

The place stage's estimate now takes the idle logic's run off each SRAM run and feeds each
sign-off feed point as a source of its own (``drop-estimate.rst``). On ``r65-place``::

   Logic 87.5 mW at activity 0.065
   Static drop VDD 16.0 mV, 2.28% of 0.70 V, worst at u_llr_egress/skid_data\[38\]$_DFF_P_/VDD (263.1150, 39.1500)
   Static drop VSS 25.4 mV, 3.63% of 0.70 V, worst at u_llr_gen/u_capture_gate/u_icg/VSS (263.5200, 12.4200)

where ``r64-place`` read 3.22% and 3.94% with the recount.

r65: the release run stopped in detailed route
-----------------------------------------------

``make release-2.0`` in a fresh clone of ``bbbe866`` with an empty build folder started at 21:40
and gave, stage by stage, the same figures as ``r65-trial``: placement +15.6 ps at SS after the
repair (``r64``: +14.7), the tree +0.7 ps on a lane 0 multiplier path with hold met at both
corners, and the global route's repair -11.3 ps (15 endpoints, -27.1 ps in all, ``r64``: +6.1)
with no overflow. The tree's estimate put the port registers at 368.4 to 407.9 ps against a mean
of 394.6 ps, 26.2 ps at worst (``r64``'s tree: 54.3 ps).

The worst setup paths at the tree and at global route are inside lane 0
(``weight_q`` into ``nibble_product`` and ``imag_part``). Lane 0 gave the ingress the west end of
its foot, and its launch and capture registers now hang on branches 59 ps apart at SS below a
common point at the tree's first level.

The detailed route did not converge. Router markers after each pass::

   29135  3919  2879  289  83  66  65  65

Every marker of the last report lies in the ingress box, at x = 6 to 19 um and y = 33 to 48 um,
between the ingress's own nets (shorts, end-of-line keep-out and spacing on M2 to M4)::

   violation type: Short
	srcs: net:u_smp_ingress/_0939_ net:u_smp_ingress/net14994
	bbox = (10.2240, 47.8570) - (10.2420, 47.8850) on Layer M3

Cell density in the box, measured on the stage databases of ``r65`` and ``r64``:

=================================== ============ ============ ============
Window (um)                         r65 placed   r65 global   r64 global
                                                 route        route
=================================== ============ ============ ============
box, x 2.1 to 27.8, y 22.6 to 52.6  53.4%        63.5%        54.2%
core, x 5 to 20, y 32 to 49         76.8%        94.1%        57.6%
=================================== ============ ============ ============

Scaled by position, the ingress kept the dense middle that the placer had given it in channel 1,
and the ingress was held there while the rest was placed around it, so nothing spread it. The
tree's and the hold repair's buffers then filled the core to 94%, where the router ran out of
tracks. We stopped the run at 00:16, after three passes at 65 markers (about 5 min each, of up
to 64), since it could not have reached sign-off in the hours left for it. The route peaked at
37.6 GB on 8 threads (``r65-trial``: 38.0 GB), 41.9 GB on the machine with the other stages.

Fix. The box is 36 um tall and sized for 45% of its rows (x = 2.1 to 28.3 um, y = 16.6 to
52.6 um), and the cells are spread evenly over it. ``r66`` ranked the cells in x and in y and
spread the ranks over the box. Its legalized placement had the old core at 47.3%, but one
7.5 um window by the pins (x = 7.5 to 15 um, y = 45 to 52.5 um) held 78%, all of it ingress,
because the ranks even out each direction and not the two together. We stopped it in its
placement repair. ``r67`` cuts the cells by x into 13 columns of equal count, about 2 um wide,
and spreads each column over the box's height by y. On a copy of ``r64``'s global placement this
step and the placement around it took 199 s, and no 7.5 um window of the box passed 47% (the
box as a whole 47.2%).

``r67`` in the working checkout at ``32dc7c5`` ran placement, the tree and global route. Its
legalized placement held the box at 47.9% and the old core at 46.2%, and no 7.5 um window of
the west band passed 59% (those at 59% are lane 0's, east of the box). After the repair it read
+6.7 ps at SS, on a lane 0 path (``product[2][0]`` into ``imag_part[29]``), against +15.6 ps in
``r65`` and +14.7 ps in ``r64``. The region densities stayed under 57% (channel 1 56.5%, south
band 55.3%).

Worst slack of each port group and of the broadcast stages at placement, SS, mode func
(``scripts/port_paths.tcl`` with placement parasitics and ideal clocks, ps):

====================== =============== ===============
Paths                  ``r64-place``   ``r67-place``
====================== =============== ===============
``smp`` inputs         +19.5           +47.1
``smp`` outputs        +259.0          +334.9
``wgt`` inputs         +29.4           +44.5
``wgt`` outputs        +176.4          +176.1
``llr`` inputs         +151.7          +116.6
``llr`` outputs        +234.8          +225.5
``axil`` inputs        +240.3          +280.1
``axil`` outputs       +615.3          +587.6
``ctl`` inputs         +749.0          +790.3
``scan`` inputs        +342.2          +327.9
``scan`` outputs       +261.1          +241.8
ingress to sequencer   +450.0          +478.8
sequencer to lanes     +476.1          +482.6
====================== =============== ===============

On the routed ``r64`` at SS with sign-off's parasitics the ``smp`` inputs read +7.5 ps (the
block's worst path) and the ``wgt`` inputs +34.1 ps; the broadcast stages +400.6 and +471.0 ps.

The tree (``r67-cts``) moved 17 branch buffers to their loads, and the stage's estimate put the
port registers at 374.5 to 414.2 ps against a mean of 394.0 ps, 20.2 ps from the mean at worst.
Hold is met at both corners, but setup at SS fell to -113.0 ps (TNS -32.9 ns), on the sample
port itself::

   355.60  776.41 v input external delay
   17.43  793.84 v smp_tuser[1] (in)
  125.28  919.12 v hold38986/Y (HB4xp67_ASAP7_75t_R)
   48.24  967.36 v input280/Y (BUFx2_ASAP7_75t_L)
   ...
  101.94 1278.59 v u_smp_ingress/_3421_/Y (NOR2x1_ASAP7_75t_R)
   45.13 1323.72 v u_smp_ingress/_3422_/Y (AO21x1_ASAP7_75t_R)
         1323.76   data arrival time
         1210.75   data required time

Three things add up there. With the ingress right by the pins, the path from ``smp_tuser`` to the
beat registers is short, and the hold repair put a 125 ps delay cell on the input to meet its hold
at FF, which the wire across the band gave for free in ``r64``. The beat registers' gated clock
reaches them at 368 ps, 52 ps before the register whose mean arrival the port delays are counted
from. And the write decode of the entry, spread over the 26 um wide box, drives its 64 registers
through a ``NOR2x1`` of 102 ps. The tree stage's setup repair came before the hold repair and
could not see the delay cell. Hold delay cells within three buffers of a ``smp_`` input pin, on
the tree stage's databases: 3 of 70 inputs in ``r64``, 7 in ``r65`` and 41 in ``r67``.

The repair after ``r67``'s global route (no overflow) began at -162.2 ps with 1,213 endpoints
failing, the ingress's beat registers worst. From round 463 to round 658, when we stopped it, it
stood with the sample port past lane 0 at -24.8 ps on ``g_lane[0].u_cmac_lane/imag_part[29]``
(TNS -2.3 ns), where ``r65``'s repair had ended at -11.3 ps on the same endpoint. The next cause
to take up is therefore the hold of the sample inputs by the pins (a delay in the input's own path
that the setup repair sees, or a placement that keeps some wire there), the ingress's gated
clock against the reference register, and the decode's drive.

The ingress by the pins costs lane 0. The box takes the west end of lane 0's foot, lane 0 spreads
east and up into its channel (its cells' 50th percentile moved from x = 25 to 39 um in ``r65``),
and its accumulator and multiplier paths lengthen. That is the reason the setup margin of the
first pass is not kept at placement. Whether the route and the swap rounds recover it has not
been seen.

The sample inputs' delay cells on ``r67``'s tree
------------------------------------------------

``four_lane/ingress_probe/run.sh`` reads a tree stage's database before its two hold rounds
(``4_1_cts.odb``, after the stage's own repair), one corner a session with placement parasitics
and the flow's clock wire model, and reports each sample input's hold slack, the worst hold and
setup path from the port with both clock paths, and what the tree stage's hold round at that
corner (``repair_timing_helper -hold``, the stage's margin of 10 ps) then adds. On ``r67``
(``results_r67.txt``):

=========================================== =================== ===================
``r67``, ``4_1_cts.odb``                     SS                  FF
=========================================== =================== ===================
sample inputs failing hold                   0 of 70 (+22.7 ps)  0 of 70 (+9.3 ps)
delay cells on the sample port nets          32                  32
the corner's hold round adds                 25 (none there)     93 (8 there)
worst setup from the sample inputs after it  +12.0 ps            +214.7 ps before,
                                                                 +200.7 ps after
=========================================== =================== ===================

So 32 of the delay cells on the sample port nets were in place before either hold round: the
stage's own repair, which runs with both corners loaded right after the tree, put them there,
on the port net itself and so ahead of the input buffer that drives the write decode as well as
the short paths into ``hold_user`` and the beat registers. The FF round then added 8 more where
the inputs stood under its 10 ps margin (+9.3 ps at worst). The SS round sees its setup cost and
adds none there. At SS the beat registers' gated clock reaches them at 368.0 ps against 420.8 ps
at the reference register (the early derate on the capture side, the late on the launch side,
with no common path below the root buffers), which leaves the decode path 12 ps. A delay cell of
up to 125 ps on ``smp_tuser[1]`` took that and more, and the tree stage ended at -113.0 ps.

What would take this up, not run: repair the sample inputs' hold behind the input buffer's fork
(the short paths only) or leave them out of the combined repair, and share more of the clock
path between the ingress's gated branches and the reference register. Each needs the ingress
box again, and with it lane 0's loss (above).

r68: the first pass's placement with the closure fixes
------------------------------------------------------

After ``r65`` to ``r67`` the ingress guide is off by default (``INGRESS_GUIDE = 1`` in the
derivative's ``config.mk`` turns it on), so that the derivative places as ``r64`` did, and every
other fix stays: the tree's taps at their loads, the clock swap round, the Liberty output arcs
measured at the port and the corrected drop estimate. ``r68`` is ``make four-lane-signoff`` in
the working checkout at ``cf1405e``. Its ECO stage stopped at first because the clock swap
round's run had no SDC path (``91c3ac2`` gives it one), and once more after its setup round,
aiming at the ECO's 3 ps, had ended at +2.7 ps: ``6a299b1`` aims that round at 10 ps. It then
swapped six cells and still ended at +2.7 ps, since every cell left on the worst path was SLVT
already. The stages before the ECO stood up to date both times.

========================= ================ ================ ================ ================
Stage (SS unless named)   setup (ps)       hold (ps)        cells            note
========================= ================ ================ ================ ================
placement                 +14.7            n/r              95,926           same as ``r64``
tree                      +13.9            +10.0 (FF)       101,276          17 taps moved
global route (repair)     -1.3             +15.0            103,485          no overflow
detailed route            n/r              n/r              103,485          0 markers, 66 min
ECO and final             +2.7             +3.3 (FF)        103,485          6 swaps
sign-off                  +2.1             +3.3 (FF)        103,635          see below
========================= ================ ================ ================ ================

The placement equals ``r64``'s to the last figure (95,926 cells, 12,558.3 um2, +14.7 ps), so
the run repeats at a fixed thread count. The detailed route took 1 h 6 min on 8 threads and
peaked at 37.8 GB (the machine at 38.2 GB). CI (``.ci/run`` in a fresh clone of ``cf1405e`` with
an empty HOME) ran beside the route's first passes and passed in 767 s (12 min 47 s); the
machine stood at 36.6 GB at most while it ran. Both peaks together, 37.8 GB and CI's 7.8 GB,
would be 45.6 GB of the 48 GB; they did not meet in this run.

Sign-off (``build/signoff/walnut_llr_4lane``)::

   SIGNOFF FAIL walnut_llr_4lane (not signed off): 27 passed; failed: ir, clocks, rebuilt; not applicable: frozen, antenna, levels, faults

``clocks`` failed only on the pending row of the port skew, which it asks to remove since
nothing fails under it any more, and ``rebuilt`` because the views were not yet committed when
it ran (they are now, from this run). With the views committed and the port-skew row removed,
``signoff run signoff/walnut_llr_4lane.toml --only rebuilt,clocks,ir`` on the same layout
(``r68-recheck``) passed ``rebuilt`` (5 of 5) and ``clocks`` (44 of 44) and left ``ir`` open under
the pending row that now stands for it. ``ir`` is a miss:

======== ========================= ========================= =========================
Rail     Sign-off, 1.25 x          Estimate at placement     ``r64`` sign-off, 1.25 x
======== ========================= ========================= =========================
VDD      2.37% (1.90% at 1 x)      2.19%                     2.49%
VSS      **3.21%** (2.57% at 1 x)  3.09%                     2.83%
======== ========================= ========================= =========================

Power-virus power 162.6 mW (``r64``: 162.8 mW). The corrected estimate came within 0.18 and
0.12 points of sign-off on the two rails; the first pass's estimate had read 3.94% for VSS.

Slack at sign-off, worst of each mode (ps):

========== ============= ============= ============= =============
Mode       setup SS      setup FF      hold SS       hold FF
========== ============= ============= ============= =============
func       +2.1          +148.8        +10.5         +3.3
mbist      +2.1          +148.8        +10.5         +3.3
capture    +2.1          +148.8        +10.5         +3.3
shift      +179.5        +481.9        +10.5         +3.3
========== ============= ============= ============= =============

Port skew, worst port register from the mean (limit 44.45 ps for ``clk``, 88.9 for
``ctl_clk``, 1 ns for ``tck``): ``clk`` 21.6 ps at SS and 19.9 at FF (``r64``: 59.7 and 53.8),
``ctl_clk`` 10.8 and 8.4, ``tck`` 12.9 and 9.8. The clock swap round found no port register
over and swapped nothing. Port-register arrivals by interface (``four_lane/port_arrivals``,
worst distance from the mean of all registers of the clock, ps):

========= ======== ===== ================= ================= =================
Interface Clock    Regs  ``r64`` SS / FF   ``r68`` SS / FF   ``r68`` SS spread
========= ======== ===== ================= ================= =================
smp       clk      608   22.0 / 17.8       18.7 / 13.5       27.2
wgt       clk      142   16.0 / 7.8        19.8 / 10.7       32.3
llr       clk      133   **59.7 / 53.8**   14.5 / 10.0       17.6
ctl       clk      1     3.2 / 0.0         3.6 / 0.1         0.0
scan      clk      32    14.3 / 15.4       21.6 / 19.9       34.6
axil      ctl_clk  64    9.8 / 7.5         10.8 / 8.4        17.4
jtag      tck      21    13.1 / 9.9        12.9 / 9.8        13.5
========= ======== ===== ================= ================= =================

The Liberty check passes at SS and FF: with the output arcs measured at the port, no group's
view differs from the block by more than 0.13 ps (``smp_out`` setup at FF, -0.13 ps; every other
group within 0.04 ps), where ``r64``'s views missed by up to 5.98 ps. The floorplan rules pass on
the final database (regions up to 62.0% in channel 2, 54.6% of the free rows, SLVT 4.9%), and
so do the scan shift through all 16 chains (782 shifts), the four-state check and the SINR
latency (15 cycles against 18). The control reset's sample flop settles in 570.4 ps at SS.
DRC and LVS pass.

Port paths at SS and FF with sign-off's parasitics (``make four-lane-port-paths``, worst slack,
ps):

====================== ============== ============== ============== ==============
Paths                  ``r64`` SS     ``r68`` SS     ``r68`` FF     ``r68`` hold
                                                                    SS / FF
====================== ============== ============== ============== ==============
``smp`` inputs         +7.5           +2.1           +148.8         +27.9 / +5.6
``wgt`` inputs         +34.1          +20.1          +181.1         +57.6 / +18.9
``llr`` outputs        n/r            +239.2         +361.0         +89.0 / +33.9
``axil`` inputs        n/r            +304.7         +570.2         +72.6 / +29.2
``scan`` inputs        n/r            +72.2          +248.2         +54.1 / +16.3
ingress to sequencer   +400.6         +290.5         +590.8         n/r
sequencer to lanes     +471.0         +460.0         +644.6         n/r
====================== ============== ============== ============== ==============

Two margins of the first pass are given away. Setup at SS fell from +7.5 to +2.1 ps on the same
path, ``smp_tuser[0]`` into a beat register of the ingress. Its data cells are unchanged and all
SLVT after the swap round; the write decode's ``NOR2x1``, which drives 64 registers' muxes, takes
101 ps, and the swap round does not resize. The beat registers' gated branch leaves the root at
``clkbuf_0_clk`` and shares nothing with the register tree but the two root buffers, so the late
derate on the reference register's 451.0 ps and the early one on the beat register's 398.4 ps
open 52.6 ps between them. The tree is the only stage input that differs from ``r64`` up to
global route (the tap step moved 17 branch buffers of the register tree, and with them the mean
from which the port delays count). Global route's repair ended at -1.3 ps (``r64``: +6.1 ps),
and the stage's summary after its hold repair read -3.9 ps on this path. How the 5.4 ps split
between the mean and the branch was not traced. The port skew
of the first pass (59.7 ps against 44.45 ps) was a miss, and this setup is what its fix cost
here. Hold at FF fell from +4.9 to +3.3 ps, on a scan shift path into
``u_ctl_regs/axil_rdata[0]``, above the ECO's hold margin of 2 ps; it was not traced either.

The VSS miss
------------

The worst VSS node of ``r68`` is ``clkbuf_6_43_0_clk_regs`` at (262.5, 11.9) um, 18.0 mV at the
workload, and the next is ``clkbuf_6_42_0_clk_regs`` at (262.5, 5.9) um, 17.7 mV. Both are
level-6 branch buffers that the tap step moved, by 59 and 62 um, to the centre of their loads.
That centre, (258.3, 6.2) and (258.7, 12.1) um, lay inside the halo of the first SINR table
(x = 251.6 to 259.9 um), because each net also drives one of the tree builder's dummy loads at
x = 200 um, and legalization put the buffers on the first sites of the rows east of the macro, at
the west end of their rails. Those two rails rose there from 14.0 mV in ``r64`` to 17.7 and 18.0
mV; the rest of the corner is as it was (``r64``: 15.8 mV at worst, at (248.6, 27.5) um). The
power near them hardly changed (0.638 against 0.603 mW within 20 um): the drop is the rail end's,
where a buffer of 22 to 24 uW draws its current along the whole M1 rail to the nearest via.

A fix of the tap step, run to the tree only in a scratch copy of ``r68``'s placement: leave the
dummy loads out of the centre and put the buffer at the load nearest that centre, which stands
in a row among cells. The same 17 taps moved; ``clkbuf_6_42_0`` came to (264.8, 4.5) um and
``clkbuf_6_43_0`` to (269.0, 15.3) um, 2.3 and 6.5 um further into their rows, and the tree's
estimate put the port registers 27.0 ps from the mean at SS, against 16.0 ps on ``r68``'s tree.
Whether that clears the rail ends has not been routed and signed off. It is not in the flow;
``four_lane/tap_fix/tap_fix.patch`` holds it. The place stage's drop estimate, run on both trees
(``four_lane/tap_fix/tree_drop_estimate.tcl``), reads VSS 2.61% at 1.25 x on both, worst at a
logic cell on the same rail ends (262.5, 16.2 um): it spreads one activity over all logic and
cannot judge one clock buffer. It does show that those rail ends beside the first SINR table are
the weakest VSS points of the floorplan, so a further fix lies in the grid there or in keeping
high-current cells off the rows' first sites beside that macro.

Two tests on ``r68``'s final database, in scratch copies:

* Moving the two buffers where the fix puts them and routing their three nets again in place
  (``global_route -start_incremental``, their wires destroyed, ``detailed_route``): the router
  walked the whole die in each pass, about 14 min a pass at 8 threads and 29 GB, and left 224 and
  then 204 markers after its first two passes. We stopped it in the third. As the ECO script
  records for 1.0, a routing ECO on this block does not converge in a session's time.
* The same move without routing (``four_lane/tap_fix/move_buffers.tcl``: each buffer legalized
  with every other cell held, to (264.9, 4.7) and (267.8, 15.3) um, the fill placed again, the
  old wires kept, so that extraction and power see the same nets), then the sign-off tool's
  ``ir`` group on that database alone: VSS 2.20% at the workload, 2.75% at 1.25 x, worst at SINR
  table 0 (15.4 mV), with the buffers at 15.3 and 14.9 mV; VDD 2.05%, 2.56% at 1.25 x. The tool
  asked to remove the pending row, since nothing failed under it. This database is not a layout
  (the buffers' pins are off their wires), so it only shows that the miss is the buffers' place
  at the rail ends and that the tap fix, or any placement that keeps them a few um into their
  rows, clears it. It has to be shown on a routed layout.

r69-tree and r70: the dummy loads left out of the tap step
----------------------------------------------------------

The cause of the miss is the tap step's centre, which counted the tree builder's dummy loads.
Those cells balance a branch's load, drive nothing and stand where the builder left them, not
among the branch's registers. The tap step in ``four_lane/clock.patch`` now leaves them out of
the centre and keeps everything else as it was, and ``four_lane/tap_fix/tap_fix.patch`` (the load
nearest the centre) is withdrawn. That proposal also moved ``clkbuf_4_14_0`` and
``clkbuf_6_20_0`` to other places, whose centres lie on no row: it moved them 3.3 and 24.1 um in
place of 45.8 and 44.2 um, and the clk port registers' latest arrival rose from 449.9 to 461.5 ps
at SS.

``r69-tree`` is the tree stage with the fix on ``r68``'s placement, in a scratch copy. The same 17
taps moved, nine of them with a dummy load fewer in their centre. ``clkbuf_6_42_0`` came to
(266.5, 5.5) um and ``clkbuf_6_43_0`` to (268.4, 12.6) um, 4.5 and 6.5 um into their rows, and
``clkbuf_6_20_0`` to the east end of a row at (35.2, 71.1) um, beside ``clkbuf_6_21_0`` where
``r68`` had it. The stage's summaries give the port registers' arrival (min / mean / max, ps):

=========== ====== ======================= =======================
Clock       Corner ``r68-cts``             ``r69-tree``
=========== ====== ======================= =======================
clk         SS     422.4 / 439.5 / 450.0   422.4 / 439.6 / 451.3
clk         FF     253.1 / 261.2 / 272.4   253.1 / 261.3 / 275.6
ctl_clk     SS     435.4 / 441.0 / 448.4   435.4 / 441.0 / 448.4
ctl_clk     FF     259.0 / 262.6 / 268.8   259.0 / 262.6 / 268.8
tck         SS     130.8 / 132.0 / 143.8   130.8 / 132.0 / 143.8
tck         FF     72.8 / 73.8 / 82.8      72.8 / 73.8 / 82.8
=========== ====== ======================= =======================

Its summary read setup +6.5 ps and hold +11.2 ps at SS and hold +10.0 ps at FF (``r68-cts``:
+13.9, +11.2 and +10.0 ps), with 101,258 cells (101,276). The worst setup path at the tree moved
into lane 0's multiplier, ``sample_q[6]`` into ``nibble_product[1][58]`` at +6.5 ps, whose clock
branches the tap step did not move (launch 464.8 ps through ``clkbuf_6_5_0``, capture 410.8 ps
through ``clkbuf_6_0_0``, as on ``r68``'s tree). The same path read +14.8 ps on ``r68``'s tree:
the tree stage's setup repair sized it otherwise (``place20261`` ``BUFx6f`` against ``BUFx12f``,
``_13411_`` LVT against SLVT), so the 7.4 ps are the repair's different course after nine taps
moved, not the taps' own wires. The global route's repair and the ECO stage work on them in
``r70``.

``r69-tree-ir`` moved the three buffers to those places on ``r68``'s final database without
routing (``four_lane/tap_fix/move_buffers.tcl`` with the three targets)
and ran the sign-off tool's ``ir`` group on it: VSS 2.20% at the workload (2.75% at 1.25 x),
worst at SINR table 0 (15.4 mV), and VDD 2.05% (2.56%), worst at ``clkbuf_6_61_0``. The buffer
at the row's east end by x = 35 um does not raise either rail's worst point.

``r70`` is ``make release-2.0`` in a fresh clone of ``cfe5e29`` with an empty build folder,
with the fix in the flow, the pending list empty and the views named ``r70-final``. The views it
compares against are still ``r68``'s, so its ``rebuilt`` check can only fail; it is the trial
whose views the release run has to rebuild.

Releases 1.0 and 1.1
--------------------

Their inputs stand as at ``c5068f5`` but for the lock's bench. ``git diff c5068f5`` on ``rtl``,
``tests``, ``flow``, ``macros``, ``eco``, ``model``, ``design.json``, the 1.0 and 1.1 views and
sign-off files is empty. It shows the bench change of the locked testbench in
``tb/walnut_llr_tb.sv`` (the modulations run's slots of one symbol of 24 + m REs), whose function
checks on 1.0 and on the 1.1 copy run in CI, the derivative's include and CI targets in the
top ``Makefile``, ``patch`` and ``rsync`` in ``.ci/run``'s packages, and in ``scripts`` the new
``port_paths.tcl`` and ``reset_sample_settling.tcl`` and two unit colours of the picture script,
none of them a stage input of 1.0 or 1.1. The derivative's committed views lie in a folder of
their own, ``views/four_lane``. 1.0 and 1.1 were not built again.

Tool fault of ``r62`` and ``r70``
--------------------------------

``r62``'s global route crashed in the router's pin access during its setup repair. Neither
``r65-trial`` nor ``r65`` met it: both global routes ended their repair and the detailed route
ran its pin access. ``r67``'s repair ran 658 rounds without it, and ``r68``'s global route and
detailed route ended normally.

It came back in ``r70``, on ``r68``'s placement with the tree of ``r69-tree``. The repair after
global route (``repair_timing -setup_margin 15 -hold_margin 15 -repair_tns 100``) legalized the
placement twice in its own course, after rounds 270 and 310 (``r68``'s repair did not), and the
pin access that followed the second stopped the stage 9 min 27 s in::

    Signal 11 received
     3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
     4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
     5# drt::FlexPA::genPatternsGC(...)
     6# drt::FlexPA::getEdgeCost(...)
     7# drt::FlexPA::genInstRowPatternPerform(...)
     8# drt::FlexPA::genInstRowPattern(std::vector<drt::frInst*> &)
    Command terminated by signal 11

Three runs of the stage alone on ``r70``'s tree, in scratch folders at 8 threads:

* ``r70-grt-again``, the stage as it was: signal 11 after the same round 310, and the rounds
  compared with ``r70``'s log (110, 140, 300 and 310) read the same figures, so the fault repeats.
  Its trace stops after two frames (signal 11 in two threads). The trace above was read from
  ``r70``'s stage log before ``r71`` overwrote it.
* ``r70-grt-noclone``, with ``SKIP_GATE_CLONING = 1``: it passed round 310 without a
  legalization and was stopped at round 3,240 (-8.4 ps, about 23 min into its repair). It avoids
  the crash only by taking another course, and it takes a move from the repair.
* ``r70-grt-nopa``, with the stage's ``pin_access`` call left out, so that global route takes the
  pins from the cells' pin shapes and no step of the stage runs the router's pin access: the
  repair ran its 2,744 setup rounds without a crash to -2.5 ps (the stage summary: setup -2.8 ps
  at SS, ``r68``: -3.9 ps), with 103,523 cells (103,485) and the same layer usage (19.58% of the
  resources against 19.57%, no overflow). The stage took 21 min 33 s against ``r68``'s 25 min 25 s.

The fix keeps every repair move and the detailed router's own pin access:
``four_lane/route.patch`` makes the derivative's global-route hook replace the stage's
``pin_access`` command for that session. ``r71`` is ``r70``'s clone brought to ``e9d3411`` with
this patch: ``make release-2.0`` again, with synthesis, placement and the tree up to date from
``r70``.

r71: the layout with the tap fix and the route fix
--------------------------------------------------

``r71`` ran ``make release-2.0`` in ``r70``'s clone at ``e9d3411`` (synthesis to the tree up to
date). Global route as ``r70-grt-nopa``; detailed route 47 min 54 s at 8 threads, peak 37.5 GB, 0
markers. The ECO stage's clock round found port skew 24.6 ps at SS and made no swap; its setup
round started at -1.3 ps and made 2 swaps, ending at -1.4 ps. The tool refused the target's
``--release --record`` ("CI and releases compare figures with the record; write it in a run of
your own"), so the target now runs ``--release`` alone. The views of ``r71-final`` were then
committed (``de5ead5``), and ``r71-record`` ran ``signoff run signoff/walnut_llr_4lane.toml
--record`` on the layout in the clone: ``SIGNOFF FAIL walnut_llr_4lane: 27 passed; failed:
slack; not applicable: lock, frozen, antenna, levels, faults, record``.

* Setup at SS: -1.6 ps in func, mbist and capture, on ``smp_tuser[1]`` into
  ``u_smp_ingress/g_entry[0].g_beat[1].beat_value[59]`` (1 of 22,488 endpoints); +103.9 ps at
  TT, +155.2 ps at FF. This is a miss (pending) and the first pass's +7.5 ps is not kept.
* Hold: +14.4 ps at SS, +2.8 ps at FF (a scan path into ``u_ctl_regs/axil_rdata[0]``).
* Port skew: ``clk`` 24.6 / 23.1 / 22.1 ps at SS / TT / FF against 44.45 ps; ``ctl_clk`` 8.1 /
  6.8 / 6.1 ps; ``tck`` 13.8 / 12.1 / 10.3 ps. Clock-pin slew 45.6 ps at TT.
* Drop at 1.25 x (162.6 mW): VDD 2.41%, VSS 2.75% (1.93% and 2.20% at 1 x); the VSS miss of
  ``r68`` is closed. The place stage's estimate is ``r68``'s (2.19% and 3.09%).
* Own checks: floorplan rules pass (regions up to 62.1%, channel 2; 54.7% of the free rows; SLVT
  5.7%; 103,673 cells, 13,692 um2 without fill); scan shift through 16 chains (782 shifts),
  four-state, SINR latency (15 cycles) pass; Liberty check passes at SS and FF (largest
  difference 0.31 ps, ``smp_out`` hold at FF); the reset sample settles in 567.3 ps at SS.
  ``port_paths`` and the pictures did not run, since ``r71``'s sign-off step had stopped.

The setup miss is traced and fixed in ``r72`` and ``r73`` below.

r72 and r73: the sample port's setup at its register's clock
------------------------------------------------------------

``r72`` is ``make release-2.0`` in a fresh clone of ``5c838de`` with an empty build folder, on
another machine of the same kind. Every stage it ran equals ``r71``'s to the last reported
figure: placement 95,926 cells, 12,558.3 um2, +14.7 ps, drop estimate 2.19% and 3.09%; tree
101,258 cells, +6.5 ps; global route 103,523 cells, -2.8 ps in the stage's summary; detailed
route 0 markers; ECO clock round port skew 24.6 ps with no swap, setup round -1.3 to -1.4 ps
with 2 swaps, FF hold +2.8 ps. It was stopped in the final stage, so that its build folder would
serve the fix. From synthesis to the end of detailed route it took 2 h 3 min at 8 threads; the
detailed router 55 min 55 s of it, with the route stage's peak at 37.4 GB (``r71``: 47 min 54 s).

The path, as a probe of the ECO's fast session reported it on a copy of ``r72``'s routed database
(FF, mode func, after the new round below)::

   smp_tuser[1] (in), input buffers, the ingress's write decode, a BUFx24 net of 54 loads
   (82.6 ps of wire to the farthest at FF), AO21x1 into g_entry[0].g_beat[1].beat_value[59]/D
   capture clock: clk, clkbuf_0_clk (not the register tree's clkbuf_regs_0_clk), two delay
   buffers, clkbuf_leaf_1_clk, two clock-gate delay buffers, the beat gate's ICGx1 (RVT), then
   three levels of BUFx12 (LVT) down to the register

Every data cell on the path is SLVT already, so the swap round of ``r68`` and ``r71`` had nothing
left there. The port delays count from the mean clock arrival of the ``clk`` registers, and the
beat registers' gated branch leaves the root apart from the register tree, so their capture edge
comes a few ps before the mean. ``four_lane/clock.patch`` (``fd4d45c``) adds a round to the ECO
stage's clock session: where a path under the ECO's 10 ps aim ends at a port register that stood
before the mean when the round began, the clock cells of its own branch (clock gate and
buffers, leaf first, each clocking at most 200 pins) go one threshold slower. A swap stays only
if the endpoint gains, the block's worst setup does not fall, the register stays within the
skew target (65% of 44.45 ps) and hold below the cell at SS keeps the 2 ps margin or does not
fall. A new session at FF sets back every such swap that takes hold below the cell under the
margin. Worst slack is read from each path group's worst path, since the timer's own worst slack
read -730.6 ps of setup at FF after a swap and its undo, where every group's worst path met by
160 ps (a trial on a copy of ``r72``'s routed database).

The same trial ran the whole ECO stage with the new round on ``r72``'s routed database (4
threads, 10 min): 4 swaps, all LVT to RVT in the branch of ``g_entry[0].g_beat[1]``
(``clkbuf_3_6__f``, ``clkbuf_3_2__f``, ``clkbuf_3_7__f`` and their parent ``clkbuf_2_3_0``),
setup at SS from -1.5 to +10.2 ps, the beat register 11.6 ps after the mean, hold below the four
buffers at FF 18.9 to 40.4 ps (at most 3.2 ps less than before), and the later rounds found
nothing to swap. ``r73`` is ``make four-lane-signoff SIGNOFF_FLAGS=--record`` in ``r72``'s clone
at ``fd4d45c``, where every stage up to detailed route stood up to date; its ECO stage made the
same four swaps and ended at +10.4 ps of setup at SS and +2.8 ps of hold at FF.
