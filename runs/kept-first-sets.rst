Kept first sets: the mask after resets before the loader opens a slot
=====================================================================

The locked testbench gained three cases at the end of its ``core_reset`` run. In each, a reset
finds the loader with one or two slots open ahead of the ingress, and further resets, core
resets and MBIST runs, come while the ingress holds each later start of slot, so the loader
stays unlocked throughout. On the RTL of ``b58c8f9`` (the mend of review row E9) the run fails
at two and four lanes (``r91-premend``)::

  fail run/test=core_reset: BENCH FAIL LLR beat 1093: got tlast 0 data 0f1f10ff161df7032031dff0181afc01,
      expected tlast 0 data 7f7f81811b18080b7f7f817f0d150cfc (core cycle 63137, test core_reset)
  fail run/test=core_reset: BENCH FAIL LLR beat 1088: ... (core cycle 54355, test core_reset)   [four lanes]

Cause
-----

At a reset, ``lost_clear`` named only the first sets that the loader still held: its current
slot when locked, a first-set header waiting for its decision, and one taken at the port. The
same reset clears the loader's lock, current slot and header, so at the next reset, before the
loader opened a slot, nothing named the held start whose first set had come before the earlier
reset. That number entered the lost-slot mask, stayed there while further resets kept the loader
unlocked, and the next slot with that number had its first set discarded as lost. The ingress
dropped that slot, and the LLRs of the slot after it came out in its place. The slot in the
loader's other open buffer was never named at all.

Fix (``74e932b``)
-----------------

The loader keeps the numbers of the last two first sets that came to its port, in flops that
only both resets together clear, and names them in ``lost_clear`` at every reset. The earlier
is named only where it is the slot just before the later, as in the case of review row E6 the
ingress may hold the start of the slot four after an open one whose next two first sets the
loader has taken. A kept number is forgotten when two later first sets have come or when its
slot's buffer is released. The second rule is not in the form of the mend that the bench was
written against: without it, after an idle core reset that reuses the last slot's number and a
second reset while the ingress holds the new slot's start, the stale number would keep the new
slot out of the mask, the loader would lock on a slot whose samples were lost, and both streams
would stop. The locked bench has no such case, so the project's own case in ``tests/resync``
(``make resync-check``, and at four lanes ``make four-lane-resync-check``, both in ``make
test``) covers it. The change adds six flops to the loader.

Checks
------

=====================  ===========================================================  ====================
Run                    What                                                         Result
=====================  ===========================================================  ====================
``r91-premend``        bench, locked testbench, RTL of ``b58c8f9``, 2 and 4 lanes    ``core_reset`` fails (above)
``r91-function``       lock, design, bench, coverage, mutants of every               pass in every configuration: bench 16 of 16,
                       configuration at ``74e932b``/``64e94e1``                      98.3% lines, 96.3% branches, mutants 28 of
                                                                                     30 and 18 of 20
``r91-resync``         ``tests/resync`` on the RTL, two and four lanes               PASS (core and MBIST second reset)
``r91-resync-bad``     ``tests/resync`` on a copy of the loader whose kept numbers   FAIL: both streams stop (core cycles 3,460
                       are not forgotten at the buffer release                       and 8,585)
=====================  ===========================================================  ====================

The survivors of the mutant check are the same four in every configuration: a bit of a divider
stage's subtractor, a bit of the SINR unit's queue, the LLR generator's table address enable and
a lane write's reset. The own case also passes on the RTL of ``b58c8f9``, since that RTL keeps
no number to go stale; it tells the mend apart from the mend without the release rule, not from
the RTL before it. It runs with ``llr_tready`` high and the sources without gaps, and only for
a reused number of 2.

Layouts
-------

Every layout made before this change lacks it, so each slice was laid out again from RTL with
its own flow, unchanged: ``r91`` (the 1.0 flow that ``make signoff`` builds), ``r92`` (two lanes,
``make two-lane-*``) and ``r93`` (four lanes, ``make four-lane-*``), each a fresh clone of
``64e94e1`` with an empty build folder, on 8 threads. The three global routes ran side by side,
the four-lane one at a lower priority, and the detailed routes one at a time, since each takes
31 to 37 GB. A sign-off run beside a detailed route was killed for memory twice (the kernel's
choice, since the sign-off runs were started as its first victims); each was run again.

================  ============  ============  ============  ==========================
Stage             r91 (1.0)     r92 (2 lanes) r93 (4 lanes) Note
================  ============  ============  ============  ==========================
placement setup   +12.1 ps      +14.5 ps      +16.1 ps      ideal clocks, SS
tree setup (SS)   -21.6 ps      -91.8 ps      +10.8 ps      one-corner report before
                                                            the global route's repair
global route      +12.3 ps      +11.3 ps      +11.9 ps      no overflow in any
final setup (SS)  +17.0 ps      +13.0 ps      +11.5 ps      final report
final hold (FF)   +3.3 ps       +6.5 ps       +6.5 ps       final report
================  ============  ============  ============  ==========================

r91, the 1.0 flow
-----------------

The detailed route took 44 min and left 0 markers. The sign-off run with ``--record`` passed
every check but ``rebuilt``, which compared the committed views of ``r90``; the views and the
record were committed at ``52de779``, and ``make signoff`` in the same clone there
(``r91-release``, every stage up to date) gave::

  SIGNOFF PASS walnut_llr: 29 passed; not applicable: lock, frozen, antenna, levels, faults

with the drop per rail (VDD 1.97%, VSS 2.29% at 1.25 x), the floorplan rules on the final
database, scan shift (16 chains, 659 shifts), four-state, SINR latency (15 cycles) and the
Liberty check (within 0.13 ps) passing. Setup is +17.0 ps at SS and hold +4.5 ps at FF; ``r90``
read +6.1 and +5.3 ps. An earlier try of that run beside ``r92``'s detailed route was killed
for memory in its sign-off command, and its own checks, which ran on, passed.

r93, four lanes (release 2.2)
-----------------------------

The global route ran at a lower priority beside the other two and took 1 h 19 min; its repair
left setup at +11.9 ps at SS with no overflow. The detailed route took 1 h 8 min at 37.1 GB
and left 0 markers. The ECO stage's clock rounds made 9 swaps, the worst port register then
28.1 ps from the mean at SS, and the final database reads setup +11.5 ps at SS and hold +6.5 ps
at FF. The rail-end step of ``7cda5a8`` is in this layout, and the clock-pin slew reads 47.7 ps
at TT (``r87``: 68.2 ps, release 2.1: 56.8 ps). With the views committed at ``43ebf5c``, the
sign-off command with ``--record`` (``r93-signoff``, ``make four-lane-signoff`` on 4 of the
tool's cores) gave::

  SIGNOFF PASS walnut_llr_4lane: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Setup is +12.2 ps at SS and hold +8.5 ps at FF. The drop is 2.29% on VSS at 1 x against 2.4%
(2.87% at 1.25 x against 3%), at a clock leaf buffer at (262.5, 13.0) um, the thinnest margin of
the layout. Every own check of ``make four-lane-signoff`` passed: the drop per rail, the floorplan rules (channels up to 63.8%), scan shift (16 chains, 793 shifts), four-state, SINR latency (15 cycles), the Liberty check (within 0.22 ps) and the reset sample's settling time (466.5 ps at SS). The run under ``--release`` (``make release-2.2``) was not made in this
session.

r92, two lanes (release 1.4)
----------------------------

The global route's repair left setup at +11.3 ps at SS with no overflow. The detailed route
took 1 h 16 min, beside the other layouts' ECO, view and sign-off runs, and left 0 markers, and
the final database reads setup +13.0 ps at SS and hold +6.5 ps at FF. With the views committed
at ``b551b82``, ``make two-lane-signoff SIGNOFF_FLAGS=--record`` (``r92-signoff``) gave::

  SIGNOFF PASS walnut_llr_v1_2: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Setup is +14.1 ps at SS and hold +5.4 ps at FF, the clock-pin slew 30.3 ps and the drop 1.98% and
2.29% at 1.25 x. Every own check of ``make two-lane-signoff`` passed: the drop per rail, the floorplan rules (channels up to 61.1%), scan shift (16 chains, 660 shifts), four-state, SINR latency (15 cycles) and the Liberty check (within 0.17 ps). The run under ``--release`` (``make release-1.4``) was not made in
this session.
