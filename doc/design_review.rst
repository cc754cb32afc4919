=============
Design review
=============

The plan was reviewed twice against the requirements, by reviewers who had no part in it. Each
row is a fault shown on a concrete case, with the fix now in the design and the bench run or flow
step that covers it. R1 to R11 come from the first review of the plan, and S1 to S6 from the
second, which read the plan after the first fixes. C1 came back from chip integration after
release 1.0 and is fixed in release 1.1. D1 to D6 come from the review of the four-lane
derivative's plan (the specification's section Four-lane derivative), by a reviewer who had only
the requirements and that plan. E1 to E6 were found by cases that the locked testbench gained
after release 1.1, and by the constraint reasons of release 1.1; releases 1.2 and 2.0 carry their
mends. E7 is a limit of the resynchronization that the documents state, with no mend. E8 was found by a case that the locked testbench gained after release 2.0; releases 1.2 and 2.1 carry its mend, and release 2.0 does not. E9 was found by cases that the locked testbench gained after releases 1.2 and 2.1, and E10 by cases that it gained after release 1.3; release 1.3 carries the mend of E9, and releases 1.4 and 2.2 carry both. The result column gives the runs' results.
Bench results are from the RTL with assertions on;
sign-off's gatesim check runs every bench run again on the synthesized and on the final netlist,
from three random starts and from all ones (all 24 items pass in run ``r28-signoff``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 31 14 10

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - A slot's last groups arrive while the slot streams from its own buffer. The loader held
       every set for a buffer in use, so the late group was refused, the ingress waited for it,
       the buffer was never released and both inputs stopped.
     - high
     - A set with the same slot number as the previous set belongs to the current slot and is
       always taken. A set with a new number opens a new slot and waits for the release. Sets
       arrive in slot order.
     - ``late_groups``
     - pass, bench run ``late_groups``
   * - R2
     - A core reset during slot 6 left the loader writing slot 6's late sets into buffer 0 while
       the ingress took slot 7 as buffer 0. The first RE waited forever or used the wrong slot's
       weights.
     - high
     - The samples carry the slot number on every RE, and after a core reset the ingress discards
       REs up to a start of slot. S3 completes the fix.
     - ``core_reset``
     - pass, bench run ``core_reset``
   * - R3
     - ``wgt_tready`` from ``wgt_tdata`` needs 489 + 489 + 27 ps, more than 889 ps, so a header is
       always taken. Taking it copied the next slot's settings into a busy buffer and started the
       SINR unit on its table while the old slot drained behind a full FIFO.
     - medium
     - The header goes to a holding register with no side effect. The settings copy, the bitmap
       clear and the SINR start wait for the release, and ``wgt_tready`` is registered.
     - ``fifo_full``
     - pass, bench run ``fifo_full``
   * - R4
     - A set with ``wgt_tlast`` on beat 7 was dropped, so its group never became valid and the
       ingress stalled for good. A missing ``wgt_tlast`` swallowed the next set, and a dropped RE
       shifted the decoder's framing by up to 32 LLRs.
     - high
     - A set ends at ``wgt_tlast`` or its ninth beat and its group is bad. Bad groups, malformed
       REs and group indices of 128 or more give zero LLRs and are counted, so slot lengths hold.
     - ``framing``
     - pass, bench run ``framing``
   * - R5
     - MBIST started with 128 groups valid and 40 beats in the FIFO. The ports kept running, the
       march overwrote the macros, and the egress then sent the march background as LLRs. Both
       AXI4-Lite and the TAP could start or stop the engine.
     - high
     - The stream ports are held not ready during a run, and the datapath ends in its post-reset
       state. One side owns a run, and the other reads busy.
     - ``mbist_axil``, ``mbist_tap``
     - pass, bench runs ``mbist_axil`` and ``mbist_tap``
   * - R6
     - In mission mode ``tck`` is stopped and ``trst_n`` is low, so a reset clocked by ``tck``
       never happened and a random MBIST start could leave the TAP. A synchronizer on ``trst_n``
       also swallowed the first ``tck`` edges after release.
     - high
     - The TAP flops, which are outside scan, reset asynchronously on ``trst_n`` without a
       synchronizer.
     - ``tap``
     - pass, bench run ``tap``
   * - R7
     - Noise variance and modulation written in two writes with a slot start between them ran the
       slot with mixed settings. A control reset gave a noise variance of 0 and a division by
       zero. 2-PRB groups over 273 PRBs gave 137 groups, and groups 128 to 136 used the weights
       of groups 0 to 8.
     - medium
     - Settings take effect through a commit register at a slot start. An MSE of 0, or of 1 and
       more, saturates instead of dividing. Group indices of 128 and more give zero LLRs and are
       counted.
     - ``ctl_reset``, ``group_limits``
     - pass, bench runs ``ctl_reset`` and ``group_limits``
   * - R8
     - At 92 mW on 244 x 122 um (3.1 W/mm2) with bumps at (25 + 50i, 25 + 50j), only two bump
       rows fell on the block, and its top 47 um was fed along one 2 um M9 strap. That leg alone
       dropped about 49 mV against 16.8 mV.
     - high
     - The bump array is centred on the block, which the chip must provide. Each bump feeds the
       straps under its pad, M8 and M9 are covered with alternating straps, and the drop is
       estimated on the trial floorplan before the outline is fixed.
     - drop estimate at placement, grid variants on the placed design, then sign-off's drop on
       the final layout at the power-virus power and ``scripts/ir_per_rail.py``
     - pass: at 1.25 times the power-virus power VDD 2.04% and VSS 2.29% against 3% on the third
       layout (run ``r37-signoff``, ``scripts/drop_map.py``), and 2.05% and 2.29% on the second
       (``r28-signoff``), after the SINR tables moved next to the bump column and M8, M9 and the
       tables' M5 were strengthened (``runs/second-pass.rst``). The first layout failed at the tables (VSS 3.33%, run
       ``r19-signoff``). The placement estimate of ``r21-place`` reads VDD 3.10% at 1.25 times on
       the loader's north strip, where it spreads the logic power at one activity
   * - R9
     - With the lanes below the macro row, the 26 um south band had to hold about 4,800 of the
       6,000 um2 of cells, 93% before scan and routing growth, while the channels stood at 25%.
     - high
     - Each layer's read path and lane logic sit in the channel between its macros. Every region
       has an area budget from trial synthesis that placement checks, no row narrower than 14 um
       is left beside a macro, and the floorplan is redrawn when a region passes about 65%.
     - region density report at placement, and ``scripts/check_floorplan.tcl`` on the final
       database
     - pass at placement (run ``r50-place``: south band 56.8%, east 51.3%, channels 29.2% to
       54.4%) and on the final database of ``r50-final`` (channel 1 61.4%, south band 60.4%, east
       55.7%, other channels 33.5% to 60.4%). The third layout (``r36-final``) had failed in
       channel 1 at 67.2% after 2,018 hold buffers of the repair after global route, which the
       delay cells of the fourth pass replaced
   * - R10
     - ``clk`` and ``ctl_clk`` came in on separate pins with separate trees, about 200 ps apart, so
       every crossing bit needed hold delay and the skew at the pins was unbudgeted. A one-cycle
       error pulse on ``clk`` reached a counter on ``ctl_clk`` only half the time.
     - medium
     - The block takes the divided clock's phase on ``ctl_phase`` and gates ``clk`` with an ICG,
       so ``ctl_clk`` is on the same tree. The error counters live in the ``clk`` domain.
     - ``events_phase``
     - pass, bench run ``events_phase``
   * - R11
     - The requirements' power virus accesses every SRAM in every cycle, which no function does.
       The active weight macros, for instance, are read in only 2 of every 8 cycles at four lanes.
     - medium
     - None in the design, because accesses that serve no function are not added. The virus
       reports the access rate of each macro, the IR analysis charges the SRAM at the full
       estimates, and the README states the difference.
     - ``power_virus`` with the access rate of each macro
     - pass, bench run ``power_virus``
   * - S1
     - A released weight buffer kept its valid bits. When the estimator was late, a new slot's
       first RE found its group valid and was combined with the old slot's weights.
     - high
     - Valid, bad and closed bits are cleared at the release and at reset.
     - ``core_reset``
     - pass, bench run ``core_reset``
   * - S2
     - With layer-major beats, two consecutive beats went to one weight macro. Its single write
       register could still hold the first beat after it met a lane read, so the second write had
       nowhere to go.
     - high
     - Beats 1 to 8 are word-major, so writes to one macro are four beats apart.
     - ``late_groups``
     - pass, bench run ``late_groups``
   * - S3
     - After a core reset or an MBIST run in mid-traffic, the weight and sample streams fell out
       of step, and the ingress waited forever for a group whose set had been lost.
     - high
     - The header carries a two-bit slot number and a first-set flag, and ``smp_tuser`` the slot
       number. Loader and ingress resynchronize on a slot's first set. From releases 1.2 and 2.0
       the loader keeps its place in the weight stream through the reset and skips the slot whose
       start the ingress lost (E1, E2).
     - ``core_reset``, ``mbist_axil``, ``mbist_tap``
     - fails on the RTL of 1.0, 1.1 and the four-lane ``r73`` in the cases of E1 and E2; passes on
       the mended RTL (``r74-function``)
   * - S4
     - The tail of an overlong set was taken as the header of a new set, which could deadlock
       both streams.
     - high
     - The loader discards beats up to and including the next ``wgt_tlast``. Missing groups of a
       closed slot are bad.
     - ``framing``
     - pass, bench run ``framing``
   * - S5
     - The meaning of ``ctl_phase`` was open, and one reading put ``ctl_clk`` one core cycle off
       the chip's divided clock.
     - high
     - ``ctl_phase`` is high in the core cycle after each rising edge of the divided clock. The
       testbench checks that ``ctl_clk`` rises with the divided clock.
     - ``events_phase``
     - pass, bench run ``events_phase``
   * - S6
     - Reset pins asserted asynchronously drove the synchronous reset logic inside the setup
       window of the domain that kept running.
     - medium
     - Assertion and release both pass plain two-flop synchronizers on the running clock. From
       release 1.1 on, the control reset is asserted from a flop of its own that samples the pin
       (C1), and its release still passes the synchronizer.
     - ``ctl_reset``, and the reset synchronizers in sign-off's crossing check
     - pass: bench run ``ctl_reset``; sign-off's crossing check finds both reset synchronizers
       with their structure in func and mbist (run ``r28-signoff``)
   * - C1
     - An AXI4-Lite master that is not reset with ``ctl_rst_n`` keeps offering a write across the
       fall. Inside the block the handshake used the ready flop, which cleared only once the
       synchronized reset arrived, so a write taken at edge 1 acted at edge 2: ``MBIST_CTRL``
       started a run, ``ERR_CLEAR`` cleared the counters, a ``COMMIT`` reached a slot opening in
       those cycles, and the write was taken again after the release.
     - high
     - Release 1.1 asserts the control reset from a flop that samples the pin at edge 1, so
       every control flop is reset at edge 2 and only writes that the port took before the fall
       act. A reset gated by the pin itself was rejected: a fall inside the spread of the reset
       paths could reset part of the committed set at one edge and the rest at the next.
     - ``ctl_reset`` (twelve held-request cases), sign-off of the release 1.1 ECO
     - fails on the 1.0 RTL in seven of the twelve cases, every edge-1 case among them; passes
       on the patched RTL and on the ECO's synthesized and final netlists (bench run
       ``ctl_reset``; sign-off runs ``r56-record`` and ``r57-eco-signoff`` on the ECO that routed
       every net again, and ``r61-eco-signoff`` and ``r60`` on the release 1.1 ECO)
   * - E1
     - A core reset or the start of an MBIST run inside a set cleared the loader's place in the
       weight stream. The rest of the set came afterwards, and its beat 3, whose bit 74 happened to
       be set, was taken as a first set of another slot. The loader locked on that slot, the
       ingress dropped the next one, and the following slot gave zero bytes; with other weights
       both streams stopped.
     - high
     - The loader's beat index and drain flag are cleared only by the core and control resets
       together, as at power-up, so a core reset or an MBIST run leaves them where the estimator
       stands. The rest of the cut set is discarded up to its ``wgt_tlast``.
     - ``core_reset``, ``mbist_axil``
     - fails on the RTL of 1.0, 1.1 and ``r73`` (``core_reset``: LLR beat 464 all zero;
       ``mbist_axil``: LLR beat 198 all zero); passes on the mended RTL at two and four lanes
       (``r74-function``)
   * - E2
     - The ingress took the start of slot D while D's first set waited behind a header that
       waited for its buffer. A reset then lost D's start, the loader took D's set as the first
       set after the reset, and the ingress dropped every later slot while the loader waited for
       D's buffer: both streams stopped.
     - high
     - While a core reset or an MBIST run is asserted, the ingress records the slot numbers of
       the starts of slot that it holds without having found their slot open, and the loader
       does not resynchronize on a first set of those slots (row E6). D gives no LLRs, and the
       next slot comes out whole.
     - ``core_reset``, ``mbist_tap``
     - fails on the RTL of 1.0, 1.1 and ``r73`` (``mbist_tap`` ends on its watchdog at core cycle
       29,108); passes on the mended RTL (``r74-function``, and with the mend of row E6
       ``r78-function``)
   * - E3
     - A start of slot after a whole RE and before ``smp_tlast`` gave the whole RE the slot's end,
       with no extra RE of zero bytes and no ``ERR_RE_FRAME`` count.
     - medium
     - The ingress appends one RE of zero bytes that carries the slot's end and counts in
       ``ERR_RE_FRAME``. It takes an RE buffer entry of its own, and the start of slot waits in
       the holding register behind it. A cut RE still carries the end itself.
     - ``framing``
     - fails on the RTL of 1.0, 1.1 and ``r73`` (LLR beat 189 with ``llr_tlast`` one RE early);
       passes on the mended RTL (``r74-function``). The bench's second case, a start of slot
       after a pause in which the entry for the zero RE is free, passes too (``r78-function``).
       One mutant of this logic survives the locked bench (a reset while the zero RE waits): the
       mutant check reads 27 of 30 and 18 of 20 (``r78-function``)
   * - E4
     - A second set for a group right behind the first let REs waiting for the group through with
       the first set's SINR entries, and with about 12 cycles between them one layer's entry was
       read while it was written.
     - medium
     - The loader records the group and buffer of each set in flight. A later header for the group
       marks the earlier set replaced, and a replaced set's completion no longer marks the group
       valid.
     - ``late_groups``
     - fails on the RTL of 1.0, 1.1 and ``r73`` (LLR beat 1500); passes on the mended RTL
       (``r74-function``). The bench's second case, a second set for group 14 of buffer 0 whose
       last beat is held back until the group's REs stall, passes too (``r78-function``)
   * - E5
     - Release 1.1 lets the chip's AXI4-Lite master run on through a control reset, but the
       constraints gave the paths from ``ctl_rst_n`` to the five handshake outputs no check, with
       the reason that the fall takes them low ahead of any edge. A fall just before a
       ``ctl_clk`` edge reached the master's ``awready`` and ``wready`` inputs inside their setup
       window as two untimed paths.
     - medium
     - From releases 1.2 and 2.0 the chip launches ``ctl_rst_n`` from a flop on ``ctl_clk`` in
       mission and MBIST modes, with a quarter of the period to the pin, and the paths to the
       outputs are timed against the outputs' budget (``eco/control-reset.patch``).
     - sign-off's sdc, constrained and slack checks of ``r76`` and ``r77``
     - early checks pass on the four-lane CI placement. On ``r73-final`` with the new constraints
       the pin's worst path reads +141.4 ps of setup at SS and +19.0 ps of hold at FF. ``r76``'s
       sign-off passes ``sdc``, ``constrained``, ``exceptions`` and ``slack``, the pin's output
       hold +29.5 ps at FF; the Liberty check judges the paths from the pin to the outputs apart
       (``axil_thru``) and passes on ``r76``. ``r77`` passes ``sdc``, ``constrained``,
       ``exceptions`` and ``slack`` (setup +3.4 ps, hold +4.0 ps)
   * - E6
     - The mend of E2 chose the slot to skip after a reset by the number of the last start of slot
       that the ingress took. With slot C's one-beat set waiting for A's buffer, the ingress took
       the starts of D and E, whose first sets the loader had not taken, and a reset then lost
       both: the loader locked on D and both streams stopped. A slot that came wholly after an
       idle reset, with the number of the last slot before it, was dropped.
     - high
     - While the reset is asserted, the ingress captures a mask by slot number of the starts of
       slot that it holds without having found their slot open: an RE entry whose slot was not
       yet grouped, the holding register, and a start taken at the port as the reset acts. The
       loader skips a first set whose number is in the mask while it is unlocked. A start whose
       first set the loader took but had not opened may stand in the mask, which costs nothing:
       that first set does not come again, and the slot after the last one held has another
       number.
     - ``core_reset`` (a reset after two starts of slot ahead of the loader, then a reset with
       both streams idle and the slot number reused)
     - fails on the RTL of ``r76`` and ``r77`` at two lanes (``core_reset`` ends on its watchdog
       at core cycle 31,296; the second case was not run alone here); passes on the mended RTL at
       two and four lanes, with every other run (``r78-function``), and on the synthesized and
       final netlists of ``r78`` and ``r79`` (gate simulation 24 of 24 in each sign-off run)
   * - E7
     - With ``rst_n`` and ``ctl_rst_n`` low at the same time the block cannot tell the reset from
       power-up, so it clears its place in the weight stream and the slot numbers that the
       ingress holds. Inside a set, or after a start of slot ahead of the loader, both streams
       then stop, as in E1 and E2.
     - medium
     - Not mended: the design cannot know power-up from a reset in mid-traffic. The integration
       notes (Resets) and the interface document (Slots and buffers) state that both streams
       must then start again, with a slot's first set and its start of slot, and that a reset
       in mid-traffic resets one domain at a time.
     - none; documents only
     - no bench case or run: the documents state the limit
   * - E8
     - The lost-slot mask of E6 was replaced at the first cycle of every core reset or MBIST run.
       A second reset before the first set of a slot whose start of slot the first reset lost
       dropped that slot's number, the loader resynchronized on its first set, and both streams
       stopped.
     - high
     - At a core reset or MBIST run the ingress adds the starts it holds to the mask while the
       loader has not opened a slot since the reset before, and replaces the mask once it has
       (``smp_ingress``). The interface document (Slots and buffers) states the rule, and the
       slot numbering that the design relies on.
     - ``core_reset`` (a second core reset, and an MBIST run, after a reset that lost the start of
       a slot whose first set comes later)
     - fails on the RTL before the mend at two lanes (``core_reset`` ends on its watchdog at core
       cycle 43,538, run ``r82-premend``); passes on the mended RTL with every other run at two
       lanes, in the release 1.1 patch and at four lanes, coverage passing and mutants at 90% and
       90% (``r82-function``), and on the synthesized and final netlists of ``r82`` (release 1.2)
       and ``r85`` (release 2.1), gate simulation 24 of 24 in ``r82-signoff2`` and
       ``r85-signoff``
   * - E9
     - The mask of E8 kept two kinds of number whose first set would never come: a slot whose
       first set the loader had discarded as lost, and a held start whose first set the loader
       had taken before the reset (its open slot, or a first-set header waiting for a buffer).
       Four resets in a row, each while the ingress held a start before its first set, filled
       the mask with all four numbers, the loader discarded every first set and both streams
       stopped for good; after three held starts and a second reset, the slot with the number
       of the waiting header was dropped.
     - high
     - The loader tells the ingress which numbers to take out of the mask (``lost_clear``, one
       cycle later): a number whose first set it discards as lost while unlocked, and at a reset
       its current slot when locked, a first-set header that it holds, and a first-set header
       taken at the port as the reset acts (``wgt_loader``, ``smp_ingress``). The slot of the
       other open buffer is not taken out for being open, since the ingress may hold the start of
       the slot four after it (row E10 adds the last two first sets). The interface document
       (Slots and buffers) states the rule.
     - ``core_reset`` (four resets in a row, core resets and MBIST runs alternating, starting
       with each; three held starts and the loader holding the first one's header, then a second
       core reset or an MBIST run)
     - fails on the RTL before the mend at two and four lanes (``core_reset`` ends on its
       watchdog at core cycles 60,724 and 54,250, run ``r86-premend``). A first form of the mend
       that also took out the numbers of both open buffers failed the case of E6 at four lanes
       (watchdog at core cycle 26,483): there the ingress held the start of slot E, numbered as
       the open slot A. The mend passes with every other run at two lanes, in the release 1.1
       patch and at four lanes (``r86-function``), and on the synthesized and final netlists of
       ``r86`` (release 1.3, gate simulation 24 of 24 in ``r86-signoff`` and ``r86-release``) and
       of ``r87`` (four lanes, 24 of 24 in ``r87-signoff``; that layout fails sign-off's
       clock-pin slew and is not released)
   * - E10
     - The mend of E9 named at a reset only the first sets that the loader still held, and a core
       reset or MBIST run clears the loader's lock, current slot and header. A held start whose
       first set the loader had taken before an earlier reset, or the slot of its other open
       buffer, then entered the mask at a later reset before the loader opened a slot, stayed
       while further resets kept the loader unlocked, and the next slot with that number was
       dropped, its place taken by the slot after it.
     - high
     - The loader keeps the numbers of the last two first sets taken at the port, through core
       resets and MBIST runs, until two later first sets come or the slot's buffer is released,
       and names them in ``lost_clear`` at every reset, the earlier only where it is the slot just
       before the later (``wgt_loader``). The interface document (Slots and buffers) states the
       rule.
     - ``core_reset`` (one slot open ahead of the ingress at the first reset, then a reset at each
       held start, core resets and MBIST runs alternating, starting with each; the same with two
       slots open; a core reset as the ingress takes the start of the other open slot, at offsets
       of 0 to 6 cycles)
     - fails on the RTL before the mend at two and four lanes (``core_reset``: a wrong LLR beat at
       core cycles 63,137 and 54,355, run ``r91-premend``). The mend passes with every other run
       at two lanes, in the release 1.1 patch, in the two-lane copy and at four lanes, coverage
       passing and mutants at 28 of 30 and 18 of 20 (``r91-function``), and on the synthesized
       and final netlists of ``r91``, ``r92`` (release 1.4) and ``r93`` (release 2.2), gate
       simulation 24 of 24 in each sign-off run. The rule that forgets a number
       at its slot's buffer release is not in the locked bench: the project's own case
       (``tests/resync``, a reused slot number after an idle reset and a second reset while its
       start waits) passes at two and four lanes and fails on a loader without that rule, where
       both streams stop
   * - D1
     - The SINR tables stood 19.9 to 28.3 um east of the last bump column, 24.6 to 60.1 um from
       their nearest bumps, the geometry of 1.0's first layout (31.5 to 59.3 um), whose drop
       failed at the tables (VSS 3.33% at the power virus). Their share there, about 1.5 points,
       on top of the scaled 2.09% gives about 3.6% against 2.4%.
     - high
     - The tables stand against the LLR FIFO's halo, 5.4 to 13.8 um east of the column, with
       29.3 um of rows east of them (``four_lane/floorplan.patch``).
     - sign-off drop of ``r64`` and ``r73``, and of ``r62`` with the tables where they were
     - pass: ``r64-signoff`` reads VSS 2.26% at the power virus and 2.83% at 1.25 times, against
       2.4% and 3%, its worst point the buffer of a FIFO macro's clock beside the tables. ``r62``
       stopped before routing, and the corrected estimate put its table 0 at VSS 2.99%. Fail on
       ``r68-signoff``: VSS 2.57% and 3.21% at 1.25 times, at two branch buffers of the clock tree
       that its tap step put on the first sites east of table 0, at the ends of their rows' rails
       (``four-lane-closure.rst``). Pass again on ``r71`` and ``r73``, with the tap step fixed:
       VSS 2.20% at the power virus and 2.75% at 1.25 times, VDD 1.93% and 2.41%
   * - D2
     - The logic power doubled only the lanes and the LLR generator, though the loader, SINR unit,
       ingress, sequencer, FIFO and egress also do twice the work per cycle: about 69 mW of logic
       and 175 mW in all, not 55 and 161.
     - medium
     - The drop estimate takes 70 mW of logic. The sign-off power replaces every estimate.
     - drop estimate of ``r64-place``, power of ``r64-signoff``
     - ``r64-signoff`` measured 162.8 mW, 56.5 mW of it logic, below both estimates
   * - D3
     - Channel 1 holds the ingress, the SINR unit and the sequencer as well as its lane, and 1.0's
       growth from placement to the final database (1.129 times) takes it from 57.8% to 65.2%.
       The tree alone took it to 66.7% (``r62-cts``).
     - medium
     - Channels of 20, 28, 28 and 20 um from the west in place of four of 24 um, so that the two
       inner channels, which draw the shared units, have a fifth more rows (24 um against 20).
     - region densities of ``r64-place`` and ``r64-cts``, floorplan rules on the final databases
     - pass: on ``r64-final`` channel 1 reads 61.1% and channel 2 63.0%, every region under 65%
       (``r62-cts`` had channel 1 at 66.7%); on ``r68-final`` 60.8% and 62.0%, on ``r73-final``
       61.0% and 62.1%. The mended RTL took channel 1 to 65.4% on ``r76-final`` (56.3% after
       placement); with 19, 30, 28 and 19 um, ``r79-final`` reads 63.1% and 62.5%
   * - D4
     - The north pins may spread over 261 um against 1.0's 242 um, and ``wgt_tvalid`` selects the
       beat in every beat register, on the path that closed 1.0 at +4.5 ps.
     - low
     - None in the first pass: the pins keep 1.0's rule, and the path is timed in every mode and
       corner at sign-off. If it fails there, the pins are confined over the loader.
     - setup of the ``wgt_*`` paths in ``r64-signoff``, ``r68`` and ``r73`` (port-path report)
     - pass: the weight port's paths are not among the five worst ``clk`` paths at SS in
       ``r64-signoff`` (the fifth is +17.8 ps); the worst is the sample port at +7.5 ps. On
       ``r68-signoff`` the ``wgt`` inputs read +20.1 ps at SS and the sample port +2.1 ps; on
       ``r73`` +28.2 ps and +10.7 ps. Hold on the same fan-out is a miss on release 1.2's ``r80``: ``wgt_tvalid``
       into the beat register of bit 64 reads -7.2 ps at FF and -0.6 ps at TT
       (``r80-signoff1``), where the register's clock comes 80 ps after the port reference on a
       leaf buffer of its own and the shared buffers in front of its enable have 11 ps of setup
       at SS; not mended (``runs/stream-mend.rst``)
   * - D5
     - Read as written, the rule that an RE is issued when the FIFO has room for three beats lets
       three REs still in flight add six beats to a FIFO with three places left at 256QAM.
     - low
     - The plan's sentence was wrong, not the RTL. The sequencer holds a credit for every FIFO
       entry and takes all of an RE's beats at its issue (``beat_credit`` in ``combiner_seq``),
       so beats in flight are counted. The specification now says so. A bench case that starts
       from 253 entries in use is not added, because the testbench is locked.
     - ``fifo_full``
     - pass at four lanes (``r62-function``)
   * - D6
     - The outline was sized from the area of every flop of the synthesized netlist, but the
       floorplan stage drops 1,122 cells without loads, 347 of them flops, so the cells stand at
       about 51.4% of the free area, not 52.1%. The plan also named 1.0's limits for the
       derivative.
     - low
     - None for the outline: it follows 1.0's rule and method, and the rule sets where
       utilization starts. The derivative's locked limits have no outline goal yet and set its
       own size ceiling, and the specification now says so.
     - the placement report of ``r64-place``
     - ``r64-place``: 95,926 cells in 12,558.3 um2 before the tree; the outline stands
