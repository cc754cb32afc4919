Stream mend and the control reset's timing
==========================================

The locked testbench gained five cases after release 1.1, each at the end of an existing run. On
the RTL of 1.0, of 1.1 and of the four-lane ``r73`` they fail, and the other seven runs pass
(``signoff run ... --only lock,design,bench,coverage,mutants`` for ``walnut_llr``, before the
mend, with the locked pending rows)::

  fail run/test=late_groups: BENCH FAIL LLR beat 1500: got tlast 0 data 7f7f817f0e0b13161313fd042f37f800,
       expected tlast 0 data 7f7f81267f7f7f7f2928f9080d0ffd00 (core cycle 15028, test late_groups)
  fail run/test=core_reset: BENCH FAIL LLR beat 464: got tlast 0 data 00000000000000000000000000000000,
       expected tlast 0 data 180c03f1120efef92b2f0df70e25cfe5 (core cycle 8995, test core_reset)
  fail run/test=framing: BENCH FAIL LLR beat 189: got tlast 1 data 5139d7417f7f7f7f7f7f8181110d00fb,
       expected tlast 0 data 5139d7417f7f7f7f7f7f8181110d00fb (core cycle 3430, test framing)
  fail run/test=mbist_axil: BENCH FAIL LLR beat 198: got tlast 0 data 00000000000000000000000000000000,
       expected tlast 0 data 3233f60909120cfc1b17ff04474819e8 (core cycle 14399, test mbist_axil)
  fail run/test=mbist_tap: BENCH FAIL watchdog: the run did not end within 29107 core cycles
       (core cycle 29108, test mbist_tap)

Causes and mends
----------------

The loader cleared its place in the weight stream (``in_index``, ``draining``) with every core
reset and MBIST start, so the rest of a set cut by the reset was decoded from a header onwards,
and a weight beat with bit 74 set counted as a first set. The estimator goes on with its set
through those resets, so we now clear the place only when the core and control resets are
asserted together, as at power-up (``stream_rst`` in ``wgt_loader``). The integration notes ask
for both pins low together at power-up.

The ingress resynchronizes on a start of slot with the loader's first slot number, but the
loader could take that number from a slot whose start the ingress had taken and lost in the
reset. The first form of the mend kept the number of the last start of slot that the ingress
took (``seen_slot``) and had the loader discard a first set of that number while unlocked. That
left two cases open: with two starts of slot ahead of the loader (slot C's one-beat set waiting
for A's buffer, the ingress holding D's RE and E's start), the loader locked on D, whose start was
lost too, and both streams stopped; and a slot that came wholly after an idle reset, with the
number of the last slot before it, was dropped. The ingress now captures, while the reset is
asserted, a mask by slot number of the starts of slot that it holds without having found their
slot open (``held_starts``: an RE entry whose slot was not yet grouped, the holding register, a
start taken at the port as the reset acts), into ``lost_slots``, and the loader discards a first
set whose number is in the mask while it is unlocked. Those slots give no LLRs. A start whose
slot the loader had opened is not in the mask; one whose first set the loader took but had not
opened yet may be, which costs nothing, since that first set does not come again and the slot
after the last one held has another number. Both resets together clear the mask.

A start of slot after a whole RE only ended the RE. The ingress now appends one RE of zero bytes
with the slot's end and a frame error, in an entry of its own, and holds the start of slot in
the holding register until the zero RE has its entry (``extra_needed``, ``extra_pending``).

A set's completion set its group valid even after a later header for the group had cleared it.
The loader now records the group and buffer of each set in flight by its start count
(``flight_group``, ``flight_buffer``), marks an earlier set of the same group replaced when a
later header is taken, and a replaced set no longer sets the valid bit. The layer-3 write carries
its set's index, so that a malformed set ending in between cannot shift the count.

From release 1.2 on, ``ctl_rst_n`` is launched by the chip from a flop on ``ctl_clk`` in func and
mbist, with a quarter of the period to the pin, in place of the false path to the five handshake
outputs (``eco/control-reset.patch``). The sign-off tool asks a port budget of every input that
the SDC times against a clock, and the locked limits have none for ``ctl_rst_n``, so each
configuration of 1.2 and 2.0 gives it one (``input_pct = [0.0, 25.0]`` in func and mbist). With
the pin timed, the bound of one core period from the reset pins would count the pin's input
delay, so in func and mbist that bound and the hold exception cover ``rst_n`` and ``trst_n``
only; in shift and capture they stay as they were. On ``r73-final`` with the new constraints
(``report_checks`` from the pin, extracted, mode func) the worst path to the outputs reads
+141.4 ps at SS and the worst hold +19.0 ps at FF; the early checks (``sdc``, ``constrained``,
``exceptions``) and the crossing check pass on the four-lane CI placement and on ``r73``'s
netlist.

``r74-function``
----------------

``make function eco-function four-lane-function`` on the mended RTL (the tree of ``c010644``):
every bench run passes at two and four lanes, and coverage stays above its bars. The mutant check
drops from 28 to 25 of 30::

  function           coverage lines 98.447 % (1268 of 1288), branches 96.344 % (527 of 547)
  function           mutants all 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
  function           mutants control 90 % (at least 70), 18 of 20 caught
  eco-function       mutants all 83.333 %, 25 of 30; control 90 %, 18 of 20
  four-lane-function mutants all 83.333 %, 25 of 30; control 90 %, 18 of 20 (1 set aside)

The three new survivors sit in the mended logic, and no run of the locked testbench reaches them:

* ``smp_ingress``: ``!extra_needed`` stuck at 1 in ``direct_first``. It matters only when the RE
  entry after the whole RE is already free at the early start of slot, and the ``framing`` case
  sends its REs back to back.
* ``wgt_loader``: ``target_buffer == b`` stuck at 0 in ``clear_group`` of group 14 in buffer 0.
  It matters only for a second set of that group, and ``late_groups`` sends second sets of
  group 0.
* ``smp_ingress``: the reset condition of ``extra_pending`` stuck at 0. It matters only for a
  reset while a zero RE waits for its entry.

The testbench is locked, so ``signoff/pending`` lists the mutant check with these three, and the
bench change that would kill them is kept as a patch of its own
(``proposed/testbench-mutants.patch``). The design is not changed for them. On a copy of the tree
with the patch applied, every bench run passes and the mutant check reads 28 of 30 and 18 of 20
(the four survivors of ``r53`` and ``r73`` again). Each of the three mutants, applied by hand to
the copy's RTL, fails one run:

======================================  ===============  ==============================================
Mutant                                  Run that fails   How
======================================  ===============  ==============================================
``!extra_needed`` stuck at 1            ``framing``      hangs until the 20,000-cycle watchdog
``target_buffer == b`` stuck at 0, 14   ``late_groups``  LLR beat 1692 differs in the layer-3 bytes
``extra_pending`` reset stuck at 0      ``core_reset``   a zero LLR beat with tlast at beat 622
======================================  ===============  ==============================================

The third case holds ``rst_n`` low at one edge only. With the bench's six-cycle reset the mutant
passes (seeds 1 to 3), because the reset frees the entries and the stuck flag clears itself in
its second cycle; under the integration notes' minimum of four ``clk`` cycles it changes no
output.

``r74`` and ``r75``, stopped after the tree
-------------------------------------------

``r74`` ran ``make four-lane-signoff SIGNOFF_FLAGS=--record`` in a fresh clone of ``ed3d049``,
and ``r75`` ran ``make two-lane-grt`` in a fresh clone of ``de3fb92``, side by side on 8 threads
each. Their placements stood where the last layouts had (four lanes +15.1 ps against ``r72``'s
+14.7 ps, with 96,823 cells in 12,694.1 um2 and regions up to 57.8%; two lanes +11.3 ps with
75,942 cells in 9,839.8 um2). After the tree both read the sample port well below the earlier
layouts before the stage's repair::

  r74-cts  slow   setup WNS   -30.5 TNS   -2278.2 ps   (r72-cts: +6.5)
           worst endpoint in repair: u_smp_ingress/g_entry[0].g_beat[1].beat_value[48]/D
  r75-cts  slow   setup WNS   -37.0 TNS  -10262.0 ps
           worst endpoint in repair: u_smp_ingress/hold_data[11]/D

The write of every beat register and of the holding register was selected by the write decode,
which the mend's start-of-slot check (``extra_needed``) made longer: ``smp_tuser[1]`` reached
the select of 64 D inputs a register through one more level. Since a register whose gate is open
either waits for that beat or holds nothing that counts, we let each take the port on every
opening (``21329d0``), so that the pins reach the D inputs through wire and buffers alone. The
bench, coverage and mutant figures stay those of ``r74-function``, and with
``proposed/testbench-mutants.patch`` applied the mutant check reads 28 of 30 again. ``r75``'s
tree stage finished with its repair at +14.3 ps of setup and +10.0 ps of hold before it was
stopped; ``r74`` was stopped inside its tree stage's repair. Both were started again from
``3d9cf51`` as ``r76`` (four lanes) and ``r77`` (two lanes).

``r76``: four lanes, mended RTL
-------------------------------

``make four-lane-signoff SIGNOFF_FLAGS=--record FOUR_LANE_VIEW_RUN=r76-final`` in a fresh clone of
``3d9cf51`` with an empty build folder, on 8 threads. Against ``r72``, the last build of the
derivative from RTL, the sample port no longer sets the tree's and the ECO's figures:

==============  ======================  ==============================================================
Stage           r72 (r73 from the ECO)  r76
==============  ======================  ==============================================================
placement       +14.7 ps                +14.8 ps, 96,479 cells, 12,665.4 um2, SLVT 3.3%
tree            +6.5 ps                 +13.4 ps, hold +10.0 ps (after the stage's repair)
global route    -2.8 ps                 +13.6 ps, 0 overflow
detailed route  0 markers, 56 min       0 markers, 1 h 14 min, 36.9 GB
ECO             +10.4 ps, hold +2.8 ps  +21.3 ps at SS, hold +3.2 ps at FF, port skew 21.0 ps at FF
==============  ======================  ==============================================================

The ECO stage's clock rounds found nothing to do: no port register lies more than 44.45 ps from
the mean, and no setup path under the aim ends at an early port register.

``r77``: two lanes, release 1.2
--------------------------------

``make two-lane-grt`` in a fresh clone of ``3d9cf51``, then ``make two-lane-signoff
SIGNOFF_FLAGS=--record`` in the same clone once ``r76``'s route had ended. Placement +16.0 ps
(the 1.0 flow's ``r53-place``: +16.1 ps); the tree read -30.2 ps before its repair, at
``u_wgt_loader/in_index[1]`` behind ``wgt_tvalid``, and +15.0 ps after it; global route -4.6 ps
(one endpoint) with 0 overflow, and its hold repair stopped at -8.1 ps on a scan input of the
loader (``group_bad[7]``), which the ECO stage's hold round is there to mend. The detailed router
was killed by the kernel's out-of-memory killer 38 minutes in, at 90% of its second pass with
30.3 GB, while ``r76``'s sign-off run shared the machine. We had taken ``r73``'s 10.8 GB for the
sign-off run, but its timing sessions run side by side, so a route beside a sign-off run does not
fit in 48 GB. A second try from the global route was killed 14 minutes in, at 23.5 GB, while
other sessions (about 20 GB) shared the machine. The third, alone, routed in 59 minutes to 0
violations at a peak of 31.8 GB on 8 threads. The ECO stage took setup from -34.0 ps (three slew
misses) to +3.4 ps at SS with 11 swaps, and hold at FF from -2.5 ps to +4.0 ps with 3.

The views and the sign-off run (``make two-lane-signoff SIGNOFF_FLAGS=--record``) ran in the same
clone at ``b1b96f4``, with every stage to the final one up to date. Verdict::

  SIGNOFF FAIL walnut_llr_v1_2 (not signed off): 25 passed; failed: gatesim, rebuilt; open: mutants;
  not applicable: lock, frozen, antenna, levels, faults, record

``gatesim`` passed its 24 simulations and failed on its pending row, which the run read before the
row was removed; ``rebuilt`` failed because the views were not yet committed. Both were run again
on the same layout (``r77-recheck``, at ``c79944a`` with the views written again and committed):
``signoff run signoff/walnut_llr_v1_2.toml --only gatesim`` passes 24 of 24 and ``--only rebuilt``
5 of 5, each with its own ``--out``. The Liberty check of those views passes at SS and FF: every
group within 0.04 ps of setup and 0.11 ps of hold. Figures:

* Setup +3.4 ps at SS in func, mbist and capture, +158.7 ps in shift; +124.2 ps at TT, +163.4 ps
  at FF. Hold +14.6 / +8.6 / +4.0 ps at SS / TT / FF in every mode.
* Worst port skew 41.9 ps against 44.45 ps; clock-pin slew 33.2 ps.
* 141.9 mW at the power virus; drop VDD 1.58% and VSS 1.83%, 1.98% and 2.29% at 1.25 times.
* 75,660 cells in the tool's count, 83,174 on the final database (10,907 um2), SLVT 4.0%. DRC,
  LVS and routing pass.

Own checks: drop per rail, scan shift (16 chains, 658 shifts), four-state and SINR latency (15
cycles) pass. The floorplan rules fail in channel 1: 66.1% against 65%, from 55.9% at placement.
The channel holds the ingress's, the SINR unit's and the sequencer's cells beside lane logic; the
tree and the hold buffers at the macros' pins add ten points after placement (on ``r76``, 827 hold
buffers and 283 clock cells in four-lane channel 1, from 56.3% at placement to 65.4%). Keeping those
units out of the channel is a floorplan change for a new run; none was made.

``r76``'s sign-off run and own checks
-------------------------------------

The final stage, the views, the sign-off run (``--record``) and the own checks took 57 minutes
after the ECO stage. The run's verdict::

  SIGNOFF FAIL walnut_llr_4lane (not signed off): 25 passed; failed: gatesim, rebuilt; open: mutants;
  not applicable: lock, frozen, antenna, levels, faults, record

``gatesim`` passed every simulation and failed only because its pending row had nothing under it,
so the row is narrowed to the configurations whose layouts predate the mend. ``rebuilt`` failed
because ``r76``'s views were not yet committed; they are now. Figures:

* Setup +21.7 ps at SS in func, mbist and capture (``wgt_tvalid`` into
  ``u_wgt_loader/beat_data[52]``), +217.3 ps in shift, +90.2 ps at TT, +123.9 ps at FF. Hold
  +10.0 / +10.2 / +3.2 ps at SS / TT / FF, the worst a scan link from lane 3 into
  ``u_ctl_regs/rvalid_reg``. Output hold at FF +29.5 ps from ``ctl_rst_n`` to ``axil_bvalid``, a
  path that the control reset's timing now checks.
* Port skew ``clk`` 23.7 / 21.8 / 21.0 ps, ``ctl_clk`` 11.5 / 10.2 / 9.1 ps, ``tck`` 12.4 / 8.0 /
  6.0 ps at SS / TT / FF; clock-pin slew 36.9 ps.
* 162.6 mW at the power virus. Drop VDD 1.78% and VSS 2.34%, 2.22% and 2.92% at 1.25 times.
* 89,851 cells in the tool's count, 104,788 on the final database (13,848 um2, 55.3% of the free
  rows), SLVT 6.0%. DRC, LVS and routing pass.

Own checks: scan shift (16 chains, 793 shifts), four-state and SINR latency (15 cycles) pass, and
the reset sample settles in 461.1 ps at SS. Two fail:

* The floorplan rules on the final database: channel 1 holds 65.4% against 65% (``r73``: 62.1%).
* The Liberty check: ``axil_out`` differs by 18.10 ps on setup (block 277.51 ps, view 295.61 ps)
  and 3.54 ps on hold at SS, and the same at FF; every other group is within 0.31 ps.

At ``9e43978``, with the views committed, ``signoff run signoff/walnut_llr_4lane.toml --only
rebuilt`` in ``r76``'s clone on its layout passes 5 of 5 (``r76-rebuilt``).

The Liberty check's miss at ``axil_out``
----------------------------------------

Traced on ``r76-final`` at SS, mode func, without derates, with ``report_checks`` in the block and
in the view session (``b1b96f4``). The worst path of the group in the block runs from ``ctl_rst_n``
through ``u_ctl_regs`` to ``axil_arready``. ``ctl_clk`` is generated at the clock gate, whose pin
the late and early clock paths reach 8.34 ps apart (261.63 and 253.29 ps). The block's timer
credits that spread (clock reconvergence pessimism) to a path that a register launches or
captures, and the check built the view's port delays on that assumption: each input delay less
the credit for setup, each output delay from the late arrival. A path from one port to another
has no register at either end and gets no credit in the block: its launch counts from the
reference pin's late arrival (815.59 ps) and its capture from the early one (362.75 ps). The view
therefore read the input 8.34 ps early and the required time 8.34 ps late, and its arc
1.42 ps fast: 18.10 ps in all. On hold the same credit was hidden behind the group's worst
register path; the through path itself read 21 ps better in the view, of which 4.41 ps came from
the early companion, which kept the model writer's late delays on the five combinational arcs.

Mended in the check and in the views of 1.2 and 2.0. The check now judges paths between two ports
in rows of their own (``axil_thru``), against view constraints that count each end as the block's
timer does, and keeps them out of the input and output rows; a port whose first ten paths all
come from input ports stops it. ``four_lane/views-through.patch`` measures the five arcs at the
port at the seven loads, as ``four_lane/views.patch`` measures the clocked arcs, late for the
model and early for its companion. (A first patch for release 1.2 that only moved the early arcs
by their early minus late delay gave ``r77``'s views; their check read ``axil_thru`` within 0.25
ps, but ``wgt_out`` 3.13 ps off at SS, the port wire's resistance that ``four_lane/views.patch``
was written for, so release 1.2 takes the derivative's two view patches since ``c79944a``.)
On ``r76-final`` with views written again
(same run name), every group is within 0.31 ps at SS and 0.04 ps at FF, ``axil_thru`` within
0.05 ps: PASS at both corners. The new check run on the views first committed from ``r76`` fails at
SS: ``axil_thru`` differs by 4.41 ps on hold. Views of 1.0 and 1.1 are written without the patches.
With ``r76``'s views written again and committed, ``signoff run signoff/walnut_llr_4lane.toml
--only rebuilt`` in ``r76``'s clone at ``ae6882d`` passes 5 of 5.


``r78-function``: the lost slots chosen from the starts that the ingress holds
------------------------------------------------------------------------------

The locked testbench gained two cases at the end of ``core_reset`` (a reset after the ingress took
the starts of slots D and E, whose first sets the loader had not taken, and a reset with both
streams idle followed by a slot that reuses the last slot's number), and the first two cases of
the former proposed bench patch at the ends of ``framing`` and ``late_groups``. On the RTL of
``c510542`` (``r76`` and ``r77``) the bench at two lanes fails ``core_reset`` on its watchdog at
core cycle 31,296 and passes the other fifteen runs.

A first try counted starts of slot against the loader's headers that start a slot and marked the
last k starts lost when the count stood k ahead. It failed ``core_reset`` on the watchdog: with
sets offered well ahead of their samples, and slots lost in the bench's earlier resets, the count
ran to its end of -4 and no longer matched the streams. It was not committed. The mend at
``dac4a37`` reads the ingress's own state while the reset is asserted: a mask by slot number of
the starts of slot in RE entries whose slot was not yet grouped (found open), in the holding
register, and taken at the port as the reset acts (``held_starts`` into ``lost_slots``); the
loader discards a first set whose number is in the mask while it is unlocked.

``signoff run --only lock,design,bench,coverage,mutants`` at ``dac4a37``'s sources, each with its
own ``--out``:

======================================  ===========  ========  ==============  ====================
Configuration                           Bench        Coverage  Mutants (all)   Mutants (control)
======================================  ===========  ========  ==============  ====================
``walnut_llr`` (mended sources)         16 of 16     pass      27 of 30        18 of 20
``walnut_llr_v1_2`` (release 1.2)       16 of 16     pass      27 of 30        18 of 20
``walnut_llr_4lane`` (release 2.0)      16 of 16     pass      27 of 30        18 of 20
======================================  ===========  ========  ==============  ====================

The survivors are the same in the three: a divider stage's subtractor bit
(``divider_stage.sv``, ``triple_in[1]``), bit 9 of the SINR unit's ``dterm_queue``, the reset of
the ingress's ``extra_pending``, the LLR generator's ``issue_valid`` enable of ``table_address``,
and a lane's reset of the loader's ``write_pending``. The mutant row leaves ``signoff/pending``.

``r78`` and ``r79``: both slices laid out again with the mend of row E6
-----------------------------------------------------------------------

Channel 1 missed the floorplan rules' 65% on ``r76`` (65.4%) and ``r77`` (66.1%). Measured on
those layouts, the ingress, the SINR unit and the sequencer spill into channel 1 at placement
(about 56%), and the tree, the repair buffers and the hold buffers at the weight macros' pins add
about ten points (``r76``: 827 hold buffers and 283 clock cells there on the final database,
183 um2 on top of placement's 1,131 um2).

Four lanes: the channels are 19, 30, 28 and 19 um (were 20, 28, 28 and 20), so that the same
additions weigh less in channel 1. ``r79-place`` read channel 1 at 55.2% of 2,182 um2,
``r79-cts`` 61.5% and ``r79-grt`` 63.0% (1,374 um2), and the final database 63.1%.

Two lanes: the channels are 16.0, 20.6, 20.2 and 16.0 um (were four of 18.2). With the widths
alone, ``r78-place`` read channel 1 at 56.2% of 1,388 um2: the placer filled the wider channel
to the same density (779 um2 against 665 um2 on ``r77``), which would have ended near 65% again.
``r78-strip-trial`` ran global placement alone, without timing or routability, on that floorplan
with a 6 um soft placement blockage down channel 1: 470.4 um2 of cells in the channel against
679.6 um2 without it, and 10.2 um2 inside the strip. The same trial with a partial blockage of
30% density gave 468.5 um2, so the placer treats both as full. ``two_lane/floorplan.patch`` puts
a 4 um soft blockage down channel 1 (``FLOORPLAN_CHANNEL_STRIP``); ``r78-place2`` read channel 1
at 43.1% and ``r78-grt`` at 49.1% (681 um2), with setup +14.1 ps after placement and +10.7 ps
after global route (``r77``: +16.0 and -4.6 ps).

The placement's drop estimate of ``r78-place2`` reads VDD 4.06% and VSS 3.27% at 1.25 times,
worst at the loader's layer-3 write gate in channel 3, against 3.30% and 2.62% on ``r77``, whose
sign-off read 1.98% and 2.29%. The estimate superposes the weight macros' currents, which stand
closer across the narrower outer channels; the sign-off drop of ``r78`` is below.

``r79``: detailed route 1 h 6 min at 37.7 GB on 8 threads, 0 markers. ECO stage: setup +10.5 ps
at SS, hold +3.6 ps at FF. The sign-off run of ``make four-lane-signoff`` was killed by the
out-of-memory killer while ``r78`` routed (it had been given the higher score, so that the route
survived); the own checks ran on and passed. Run again alone in the clone (``signoff run
signoff/walnut_llr_4lane.toml --record``): ``SIGNOFF FAIL walnut_llr_4lane: 27 passed; failed:
rebuilt``, the views not yet committed. Setup +18.4 ps at SS (func, mbist, capture), +228.0 ps
in shift, +91.6 ps at TT, +129.6 ps at FF; hold +21.2 / +12.9 / +3.6 ps at SS / TT / FF; port
skew ``clk`` 20.2 / 15.0 / 12.3 ps; clock-pin slew 34.1 ps; drop VDD 2.41% and VSS 2.91% at 1.25
times (162.4 mW); 90,310 cells in the tool's count, 104,778 on the final database; SLVT 3.6%;
DRC and LVS pass; mutants 27 of 30 and 18 of 20; floorplan rules pass (channels 39.3%, 63.1%,
62.5%, 52.2%); scan shift 16 chains and 788 shifts, four-state, SINR latency 15 cycles, reset
sample settling 512.3 ps; Liberty check PASS at SS and FF (within 0.17 ps of setup and 0.04 ps
of hold, ``axil_thru`` within 0.01 ps). With the views committed, ``--only rebuilt`` passes 5 of
5 (``r79-recheck``).

``r78``: detailed route 56 min at 31.4 GB on 8 threads, 0 markers, once ``r79``'s route had
ended. ECO stage: setup +2.5 ps to +3.3 ps at SS, hold at FF -2.3 ps to +5.3 ps. Sign-off run of
``make two-lane-signoff SIGNOFF_FLAGS=--record``: ``SIGNOFF FAIL walnut_llr_v1_2: 27 passed;
failed: rebuilt``, the views not yet committed. Setup +3.3 ps at SS (func, mbist, capture),
+209.4 ps in shift, +97.2 ps at TT, +132.5 ps at FF; hold +22.3 / +12.9 / +5.3 ps; port skew
``clk`` 28.8 / 24.6 / 21.7 ps; clock-pin slew 31.4 ps; drop VDD 1.99% and VSS 2.28% at 1.25 times
(141.5 mW), at the SINR tables (the placement estimate's 4.06% did not hold); 70,512 cells in
the tool's count, 82,218 on the final database; SLVT 2.9%; DRC and LVS pass; scan shift 16
chains and 663 shifts, four-state, SINR latency 15 cycles; Liberty check PASS at SS and FF
(within 0.05 ps of setup and 0.04 ps of hold). With the views committed, ``--only rebuilt``
passes 5 of 5 (``r78-recheck``), and ``signoff run --release`` gives ``SIGNOFF PASS
walnut_llr_v1_2: 29 passed; not applicable: lock, frozen, antenna, levels, faults``
(``r78-release``). ``r79-release`` likewise gives ``SIGNOFF PASS walnut_llr_4lane: 29 passed``.

The floorplan rules on ``r78-final`` pass every density (channels 42.3%, 49.2%, 60.9% and 57.4%)
but fail the row rule: 654 rows under 14 um. The outer channels of 16.0 um leave 12 um between
the 2 um halos, and the architecture leaves no row narrower than 14 um beside a macro. The
widths were chosen from the densities alone, and the rule was not checked on the floorplan
before the run went on. ``two_lane/floorplan.patch`` now keeps four channels of 18.2 um with the
4 um strip (``b8ad4ef``). ``r80``, a fresh clone of that commit, passes every floorplan rule
after placement, with channel 1 at 39.1% (465 um2, against 665 um2 on ``r77``) and setup
+16.3 ps.

``r81-release``: ``make release-2.0`` in ``r79``'s clone at ``ef41d3d``, with the views of
``r79-final`` committed. Every stage stood up to date (built from an empty build folder at
``205c89e``, whose four-lane stage inputs equal ``ef41d3d``'s); the views were written again and
equal the committed ones; the sign-off run under ``--release`` gave ``SIGNOFF PASS
walnut_llr_4lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults``; the own
checks, the port-path report and the pictures ran, the pictures and the scan chain table equal
to the committed ones; the target exited 0 after 32 min. This is release 2.0.
``r80-grt``: setup +9.9 ps at SS after the global route's repair, no overflow, 82,303 cells.
The floorplan rules on its global-route database pass the rows (none under 14 um) and every
density (channels 41.6%, 45.4%, 59.9% and 50.6%, south 61.7%, east 56.8%). The supply rule fails
there (14,210 pins of tree and repair cells off VDD and VSS). Traced: the stock flow connects
the supply pins of cells added after the power grid (tree and repair buffers) only in its final
report step (``global_connect`` in its ``final_report.tcl``); the global-route database of
``r80`` after a ``global_connect`` in a scratch session passes the rule with 0 pins off VDD and
VSS, and every other floorplan rule reads as before.

r80: detailed route, a hold miss after the ECO, and hold buffers
-----------------------------------------------------------------

``r80-route``: ``make two-lane-final`` in ``r80``'s clone, pulled to ``3a67c8b`` (the views'
run name only; no stage input changed). The detailed route took 3,353 s (56 min) on 8 threads
and ended with 0 violations.

``r80-eco1``: the ECO stage of that commit (threshold swaps only) and the final stage. The slow
round took setup at SS from -6.1 to +11.7 ps with one swap; the fast round took hold at FF from
-13.8 to -1.2 ps with 11 swaps to RVT; the check at SS took back 2 of them for setup and ended at
setup +11.0 ps. The final report then read hold -12.4 ps at FF on one endpoint, the loader's
beat register of bit 64, from the port ``wgt_tvalid``::

   wgt_tvalid (in)                      228.8 ps   external delay 0 against the port reference 219.2 ps
   input416/Y (BUFx12f, SLVT)           241.9
   u_wgt_loader/place16488/Y (BUFx6f, SLVT)  256.7
   u_wgt_loader/_08274_/Y (AO21x1, RVT) 290.6   the register's enable
   beat_data[64] clock                  299.9   + 8.0 uncertainty - 4.9 hold = 303.0 required

Cause: the register's clock came 80 ps after the port reference. The tree step's leaf split
(``cts_post.tcl``) gave it a buffer of its own 70.2 um from its leaf driver
(``clock_leaf_12_buf``), and the long branch to it made it the latest register of ``clk`` at FF.
The two buffers in front of its enable also drive endpoints 11 ps from their setup limit at SS
(the ``wgt_tvalid`` paths into the beat register's other bits). The global route's repair had
stood on this endpoint for 1,650 iterations (20 min) at -23.9 ps against its 15 ps margin and
ended with ``RSZ-0064``.

``r80-signoff1``: ``make two-lane-signoff SIGNOFF_FLAGS=--record`` on that layout. The tool's
``slack`` failed on that endpoint alone, in every mode: hold -7.2 ps at FF and -0.6 ps at TT
(1 of 18,444 endpoints). ``rebuilt`` failed (views not committed). Placement, size, structure,
grid, design, bench (16 of 16), equiv, coverage, crossings, LVS, macros, gatesim (24 of 24),
electrical, parasitics, corners and power passed. The run was then killed by the out-of-memory
killer (its score 800, by design) beside the trial below, before its drop, DRC, mutant and later
checks; those were not read on this layout.

``r80-eco-trials`` (scratch sessions on the ECO's output, with extracted parasitics, one corner
each; not committed):

=====================================================  ==============  ============
Change                                                 setup SS (ps)   hold FF (ps)
=====================================================  ==============  ============
none                                                   +11.0           -12.4
``input416`` to LVT                                    +4.5            -10.6
``place16488`` to LVT                                  +3.8            -10.2
``place16488`` to RVT                                  -8.4            -6.6
``input416`` to LVT, ``place16488`` to RVT             -15.3           -4.7
both to RVT                                            -27.6           -1.2
``clock_leaf_12_buf`` to SLVT (earlier capture clock)  +11.0           -9.2
=====================================================  ==============  ============

No threshold swap meets both. The register's own setup slack at SS is 125.3 ps, so a delay cell
in front of its D pin delays that endpoint alone. One ``HB1xp67`` inserted there in a scratch
session, legalized with every other cell fixed (moved 0.2 um), and routed in that session: the
router's first pass stood at 118 violations at 30% of the die and 181 at 60%, when it was
stopped to free memory for the flow's own run.

``two_lane/hold-buffers.patch`` adds that step to the ECO stage of release 1.2 alone
(``flow/scripts/eco_buffer.tcl``): a plan at FF (each endpoint under 2 ps of hold, with at least
100 ps of setup at FF, gets the smallest of ``HB1xp67`` to ``HB4xp67`` that lifts it over 2 ps),
then at SS the insertion of each planned cell whose endpoint keeps 3 ps of setup, legalization
of the new cells alone, and routing of the changed nets. Without a planned cell the step copies
its input, and the four-lane flow does not apply the patch. On ``r80`` the plan is::

   beat_data[64]   -12.4 ps  setup 266.5 ps at FF  HB2xp67  +5.6 ps after;  setup 72.1 ps at SS
   beat_data[125]   +0.3 ps  setup 193.7 ps at FF  HB1xp67  +11.6 ps after; setup 22.9 ps at SS
   beat_data[69]    +0.4 ps  setup 234.7 ps at FF  HB1xp67  +11.6 ps after; setup 21.2 ps at SS
   beat_data[70]    +0.5 ps  setup 233.4 ps at FF  HB1xp67  +11.6 ps after; setup 18.7 ps at SS

The four cells were legalized within 1.0 um of their registers. The check that every net of two
or more pins has a wire was seen to fail on a run with the router replaced by a stub (8 nets
without wires, ``FLW-0932``).

The routing in that session took four tries (``r80-hold1`` to ``r80-hold4``), each a run of
``make two-lane-final`` in ``r80``'s clone at the commit named; each ran the ECO stage again from
its start, and the threshold swaps and the plan came out the same each time. The check that the
router leaves no violation (``FLW-0934``) was never reached:

* ``dbc2c93``: the session extracted parasitics before routing. The router's first pass stood at
  827,572 violations at 30% of the die and 1,342,507 at 60%, on wire ends of nets that it was not
  routing; stopped. This is the count that ``r25-eco`` and ``r30-eco-trials`` met (857,437), and
  the one difference from the trial above was the extraction.
* ``b2a089f``: the routing session reads the plan's parasitics and extracts none. The first pass
  stood at 117 violations at 30% and 251 at 80%, and stopped at 90% on ``DRT-1231``: the scan
  enable pin of ``u_sinr_unit/corr[55]``, a net that the ECO did not touch, had no access point.
* ``a860065``: pin access run once before the router, and the router on those access points
  (every pin of the block had a preferred access point after it, in a scratch session). It
  stopped at the same pin and the same point.
* ``61b0d2a``: a net whose pin stops the router on ``DRT-1231`` loses its wire, gets guides from
  a global route of the unwired nets, and the router runs again, up to four times. The first
  attempt stopped on the same pin; its net (``net16778``, 80 guides against 33 before) lost its
  wire, and the second attempt ran through its first pass to 537 violations; the next three
  passes ended at 525, 527 and 525, and the run was stopped in the fifth. The markers stay
  while the router rips up and reroutes only the nets that it has guides for, so they lie on or
  against the other nets' wires, which it reads back from the database and does not move; which
  rule they break was not read, since the router writes its report only at its end.

Release 1.2 is therefore not made in this stop. ``two_lane/hold-buffers.patch`` stays in the tree
and is not applied (``two_lane/two_lane.mk``): with it the flow stops in the ECO stage, and
without it the flow builds ``r80-eco1``'s layout with its hold miss. The ways on from here, not
tried:

* route the block again from its guides with the four cells in place: every signal wire
  destroyed in the ECO session and no guide cleared (the router's whole job again, 56 min on
  ``r80-route``), followed by the threshold-swap rounds on the new wires;
* keep the register off a branch of its own at the tree step: the leaf split of ``cts_post.tcl``
  hung one register 70.2 um from its leaf driver on a buffer of its own, which put its clock
  80 ps after the port reference; the port paths into it then need more hold delay than the
  global route's repair found room for;
* give the global route's hold repair the endpoint: it stood 1,650 iterations on it, although a
  delay cell in front of the D pin costs only that register's setup (125 ps at SS).

``r82`` and ``r83``: the mask kept through a second reset, laid out in both slices
---------------------------------------------------------------------------------

The lost-slot mask of ``dac4a37`` was replaced at the first cycle of every core reset or MBIST
run by the starts of slot that the ingress held then. A second reset before the first set of a
slot whose start the first reset lost dropped that slot's number; the loader resynchronized on
its first set, and both streams stopped (review row E8). The mend (``763daeb``,
``smp_ingress``) adds the starts held at a reset to the mask while the loader has not locked on a
slot since the reset before (``loader_locked`` low), and replaces the mask once it has::

   lost_slots <= (rst_seen || !loader_locked ? lost_slots : 4'b0000) | held_starts;

``r82-premend``: ``signoff run signoff/walnut_llr.toml --only lock,design,bench`` in a clone of
``763daeb`` with ``rtl/smp_ingress.sv`` of ``da54dac`` (the RTL before the mend) and the locked
bench with the two-reset cases: bench 15 of 16; ``core_reset`` ends on its watchdog at core cycle
43,538, and every other run passes.

``r82-function``: ``make function eco-function two-lane-function four-lane-function`` at
``763daeb``, each with its own ``--out``:

======================================  ===========  ========  ==============  ====================
Configuration                           Bench        Coverage  Mutants (all)   Mutants (control)
======================================  ===========  ========  ==============  ====================
``walnut_llr`` (mended sources)         16 of 16     pass      27 of 30        18 of 20
``walnut_llr_eco`` (release 1.1 patch)  16 of 16     pass      27 of 30        18 of 20
``walnut_llr_v1_2`` (release 1.2)       16 of 16     pass      27 of 30        18 of 20
``walnut_llr_4lane`` (release 2.0)      16 of 16     pass      27 of 30        18 of 20
======================================  ===========  ========  ==============  ====================

Hold cells before the detailed route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``r80``'s hold miss (above) came from a register whose capture clock was 80 ps late and whose
enable shares its buffers with endpoints near their setup limit. A delay cell in front of the
register's D pin delays that endpoint alone, and on the routed database such cells could not be
routed (``r80-hold1`` to ``r80-hold4``). ``flow/scripts/grt_hold.tcl`` puts them in after the
global route and before the detailed route, which then routes every net from guides
(``two_lane/grt-hold.patch``, release 1.2 alone): a plan at FF with the global-route estimate
(each endpoint under 15 ps of hold, the global route's own repair margin, gets the smallest of
``HB1xp67`` to ``HB4xp67``, or ``HB4xp67`` and one of them in series, that lifts it over 15 ps),
then at SS the insertion of each planned choice whose endpoint keeps 15 ps of setup, or else the
largest smaller choice that keeps it; the new cells are placed with every other cell fixed, and
an incremental global route gives the changed and new nets guides. The step fails when a net of
two or more pins is left without guides (``FLW-0944``) and when the plan has a line it cannot
read (``FLW-0941``); the second was seen to fail on a plan with one line added that is no entry.

``r80-grt-hold`` (a scratch build on ``r80``'s global-route database, not committed): the plan
found 42 endpoints under 15 ps at FF, the worst the beat register's bit 64 at -24.2 ps
(``HB4xp67`` and ``HB1xp67`` lift it to +23.1 ps), and planned 42 choices. At SS 37 went in:
``HB4xp67`` and ``HB1xp67`` would have left bit 64 at -25.1 ps of setup and ``HB4xp67`` alone at
+5.5 ps, so it got ``HB3xp67`` (+33.0 ps); bits 66, 68, 69, 70 and 125, with 6.9 to 14.4 ps of
setup at SS even behind ``HB1xp67``, got none. Every net had guides afterwards, and setup stayed
at +9.9 ps at SS. At global route the beat register's setup at SS is far tighter than the
125.3 ps that ``r80``'s extraction gave bit 64 after the ECO, so the step could only lift that
endpoint part of the way.

``r82`` and ``r83``: from an empty build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both are fresh clones of ``fbde7ca`` with empty build folders on a machine started empty, on 8
threads each: ``make two-lane-grt`` and ``make four-lane-grt`` side by side (``r82`` 50 min,
``r83`` 55 min), then ``make two-lane-final`` and ``make four-lane-final`` one after the other, so
that one detailed route ran at a time.

``r82-grt``: setup +9.4 ps at SS after the global route's repair, no overflow. The hold-cell step
planned 31 endpoints under 15 ps at FF (none of them the loader's beat register) and inserted all
31; hold rose from +10.9 ps to +27.0 ps at SS with the global-route estimate, setup stayed at
+9.4 ps, and every net had guides.

``r82-route``: 47 min 23 s at 31.3 GB, 0 markers. ``r82-eco``: setup +4.4 ps at SS, hold +7.7 ps
at FF in the final report, and one net over the slew limit that threshold swaps could not mend:
``g_lane[1].u_cmac_lane/net13512``, 107 loads (the B and A1 pins of NOR2 and AO21 cells) behind
one ``BUFx10_ASAP7_75t_L`` placement buffer, 332.7 ps at its farthest load at SS with 131 ps at the
driver, 322.9 ps at best after the swaps. The global-route estimate had read 180 ps on it.

``r82-signoff1``: the sign-off command with ``--record`` in groups (``--only function``,
``logic``, ``layout``, then the rest), the first three beside ``r83``'s detailed route. Every
check passed but two: ``electrical`` failed on that net (20 pins over 0.32 ns at SS, 17 at TT,
34 at FF, worst 0.3422 ns at FF), and the ``routing`` run of the layout group was killed by the
out-of-memory killer beside the route, then passed in the last group. Setup +4.4 ps at SS (func,
mbist, capture) and +210.6 ps in shift, hold +7.7 ps at FF, +14.6 ps at TT, +18.1 ps at SS; port
skew 24.3 ps; bench 16 of 16, gate simulations 24 of 24; drop 1.83% at 1 x. A timing group run
beside the route had also been killed for memory and is not counted.

The hold-cell step now also splits every signal net of more than 100 loads before the hold
cells: the farther half of the loads, by distance from the driver, goes behind a buffer of the
driver's own cell placed at their centroid and legalized with the hold cells. On ``r82``'s
global-route database that net alone qualifies (the next has 88 loads); after the split setup
read +9.4 ps and hold +10.9 ps at SS, as before it. The step's count of inserted cells includes
the split buffer ("32 of 31 planned"). The route and every later stage of ``r82`` ran again from
the global route (``a3317bb``).

``r83-grt``: setup +12.1 ps at SS after the global route's repair, no overflow. ``r83-route``:
55 min 44 s at 36.7 GB, 0 markers. ``r83-eco``: setup +23.1 ps at SS, hold +9.5 ps at SS and
+5.1 ps at FF before the clock rounds; the clock rounds brought the port skew at SS from 29.3 ps
to 25.9 ps, with hold at FF +2.4 ps in their own session, and no pin over the slew limit.

``r83-signoff1``: the sign-off command with ``--record`` in groups, beside ``r82``'s second
detailed route. ``function`` and ``logic`` pass (bench 16 of 16, gate simulations 24 of 24,
equivalence, RTL match, structure and crossings); ``placement``, ``grid``, ``macros`` and
``power`` pass (162.5 mW). ``ir`` fails on VSS: 2.4247% at 1 x against 2.4% (3% at 1.25 x), 17.0
mV at ``macro_clock_4_buf`` (248.6, 27.5 um), a ``BUFx12_ASAP7_75t_L`` of the macro clock tree
at the east end of row 97 beside the first SINR table. Along that row's M1 rail the drop rises
from 15.1 mV at 246.4 um to 17.0 mV at 248.6 um, over the macro clock buffer (20.9 uW, two thirds
of it switching) and the register tree's ``clkbuf_4_11_0_clk_regs`` (15.0 uW) beside it, at the
end of the rail by the macro's halo. ``r79`` read 2.33% at 1 x at a clock buffer beside the SINR
tables. A threshold swap changes only a buffer's internal power (6.4 uW of the 20.9), which is
far too little for the 0.17 mV over the limit; moving the buffers off the end of the rail needs
their nets routed again. A first run of the routing, deck and timing groups was stopped for
memory beside ``r82``'s route; run again after it (``--only routing,decks,timing``), every check
passed: setup +23.1 ps at SS (func, mbist, capture) and +168.5 ps in shift, hold +2.4 ps at FF,
+9.9 ps at TT and +9.5 ps at SS, clock-pin slew 40.9 ps, port skew 25.9 ps, 0 router markers,
DRC and LVS clean. The project group (``rebuilt``, ``goals``) was not run, since the views are
not committed.

``r82-route2``: ``make two-lane-final`` in ``r82``'s clone at ``a3317bb``; the route stage ran
again from the global route: the split of that one net (54 of its 107 loads behind
``grt_split_1``), the same 31 hold cells, every net with guides, setup +9.4 ps and hold +27.0 ps
at SS with the estimate. The detailed route took 1 h 1 min at 31.9 GB on 8 threads, beside
``r83``'s sign-off groups, and left 0 markers. ``r82-eco2``: setup +13.7 ps at SS, hold +18.8 ps
at SS and +7.0 ps at FF, no pin over the slew limit, so the ECO stage changed nothing.

``r82-signoff2``: the sign-off command with ``--record`` in groups in the same clone
(``--only function,logic``, then every other group but the project group; the mutant check of
the first group stopped on a bench script that the tool had just written, "Text file busy", and
passed in the second). Every check passed: setup +13.7 ps at SS (func, mbist, capture), +210.8 ps
in shift, +113.5 ps at TT and +155.1 ps at FF; hold +16.6 / +14.8 / +7.0 ps at SS / TT / FF;
clock-pin slew 27.6 ps; port skew ``clk`` 24.0 ps at SS; drop 1.63% on VDD and 1.83% on VSS at
1 x; 141.3 mW; 0 router markers, DRC and LVS clean; bench 16 of 16, gate simulations 24 of 24,
coverage 98.5% of lines and 96.4% of branches, mutants 27 of 30 and 18 of 20. Its figures are the
release 1.2 rows of ``runs/signoff.csv``.

``r82-release``: ``make release-1.2`` in ``r82``'s clone at ``d82a1b8``, with the views of the
second ``r82-final`` and the record of ``r82-signoff2`` committed, 25 min with every stage up to
date: ``SIGNOFF PASS walnut_llr_v1_2: 29 passed; not applicable: lock, frozen, antenna, levels,
faults`` under ``--release``, and every own check passed: drop per rail 2.04% on VDD and 2.29% on
VSS at 1.25 x, the floorplan rules on the final database (no row under 14 um, channels 42.6%,
46.7%, 58.6% and 48.6%), scan shift (16 chains, 660 shifts), four-state, SINR latency (15
cycles) and the Liberty check (every group within 0.07 ps of setup and 0.04 ps of hold at SS
and FF). ``make two-lane-figures`` then drew the unit picture and the drop maps. Release 1.2 is
``d82a1b8``.

``r84-2p0-bench``: the design and bench checks of the four-lane configuration on release 2.0's
RTL (a clone of ``d58f2f2`` with ``rtl/`` of ``ef41d3d``, which differs from it in
``rtl/smp_ingress.sv`` alone) against the present locked bench: bench 15 of 16; ``core_reset``
ends on its watchdog at core cycle 37,834, at the two-reset cases, and every other run passes.

``r85``: clock cells off the rails' ends
----------------------------------------

A row's M1 and M2 rails reach the grid only where an M5 strap crosses them, every 5.4 um. On
``r83``'s final database the core straps nearest the miss stand at 244.38 um (VSS) and 244.57 um
(VDD), and row 97 ends at 249.48 um by the first SINR table's halo: the last 5.1 um of its rails
hang from one strap. The sign-off tool's currents (``ir/VSS.current.csv``) put 40 uA into that
end, about half from ``macro_clock_4_buf`` and half from ``clkbuf_4_11_0_clk_regs``, and the drop
rises from 13.0 mV at the strap to 17.0 mV at the end of the row.

``r85-ir-trial``: the sign-off tool's ``power`` and ``ir`` checks (``--only power,ir``) on a
copy of ``r83``'s final database in which only those two buffers were moved to the strap
(``macro_clock_4_buf`` to 243.70 um, ``clkbuf_4_11_0_clk_regs`` to 242.84 um), not legalized and
not routed again, in a scratch tree with ``r83``'s netlist and GDS: VSS 2.1999% at 1 x (15.4 mV
at the first SINR table's own supply pins), VDD 1.7089% as before, 162.47 mW. It is a trial of
the cause on a database that is no layout, not a sign-off result.

``four_lane/rail-ends.patch`` therefore sets every clock cell (every cell that drives a clock
net) whose centre lies more than 1 um beyond the outermost strap of its row beside that strap,
holds it there while detailed placement legalizes the row around it, and releases it. It runs in
the tree stage after the macro clock buffers are placed and again before the stage's last
legalization, which catches the clock gates' delay buffers. On ``r83``'s tree database it moved
110 cells, with a largest displacement of 1.4 um among the cells legalized around them.
