======================
Walnut-LLR integration
======================

Walnut-LLR is placed twice per carrier, sixteen times for the chip's eight carriers, as a hard
macro with its own power grid up to M9. Its four-lane derivative is placed once per carrier
instead (see Two-lane and four-lane slices below). This note lists what the chip has to do for
it. Port timing and behaviour are in ``interface.rst``, and the block's own budgets in
``spec.rst``.


Placement and bumps
===================

The chip's bumps sit on a 50 um grid, VDD and VSS alternating as a checkerboard. The block's grid
assumes that the bump array is centred on the block, with a bump column on the block's vertical
centre line and a bump row on its horizontal centre line. For an outline of W x H um the columns
are at x = W / 2 + 50i and the rows at y = H / 2 + 50j, measured from the block's south-west
corner, for every i and j that fall on the block. The first-estimate outline of 244 x 122 um gave
columns at x = 22 + 50i and rows at y = 11 + 50j. The outline frozen at RTL freeze, 273.186 x 136.350 um,
gives:

========= ===================================
Index     Position (um)
========= ===================================
column i  x = 36.593 + 50i, i = 0 to 4
row j     y = 18.175 + 50j, j = 0 to 2
========= ===================================

Bump (i, j) is VDD when i + j is even and VSS when it is odd, so the four corner bumps are VDD and
the block has 8 VDD and 7 VSS bumps. If the chip's checkerboard falls the other way over the
block, the strap polarity in the grid script must be swapped before the grid is built. The
block's M9 straps run under every pad (16 um square). The bump at (236.6, 118.2) stands over the
keep-out, where only M8 and M9 are present. These positions follow the frozen outline;
``signoff/bump_sources.toml`` gives the sign-off drop analysis the same bumps.

The 30 x 30 um keep-out at the block's north-east corner is reserved for the chip's process and
thermal monitor and its analog routes. The block puts no cells and no M1 to M7 routing there, and
its M8 and M9 power straps cross it. The chip routes no signals over the block, because M1 to M7
carry the block's own signals and M8 and M9 its power.


Pins and budgets
================

The ports stand on the edge that faces their neighbour. Each budget is the share of the port's
clock period that the chip may use outside the block. The block's constraints assume that every
input is driven by ``BUFx2_ASAP7_75t_L``, that every output drives 5 fF, and that the external
minimum delay is zero, so the chip must close hold across the boundary with its own delay.

.. list-table::
   :header-rows: 1
   :widths: 9 35 8 28 20

   * - Edge
     - Ports
     - Pins
     - External budget
     - Neighbour
   * - West
     - ``smp_*``
     - 71
     - 40% of ``clk``, 356 ps
     - beamformer, abutting
   * - North
     - ``wgt_*``, west of the keep-out
     - 131
     - 55% of ``clk``, 489 ps
     - channel estimator, across the die
   * - East
     - ``llr_*``, below the keep-out
     - 131
     - 45% of ``clk``, 400 ps
     - LDPC decoder
   * - South
     - ``axil_*``
     - 106
     - 50% of ``ctl_clk``, 889 ps
     - chip control bus
   * - South
     - ``ctl_phase``
     - 1
     - 50% of ``clk``, 444 ps
     - chip clock divider
   * - South
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 5
     - ``tms`` and ``tdi`` 50% of ``tck``, ``tdo`` 25% after the falling edge
     - chip TAP chain
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 34
     - 50% of the 10 ns shift clock
     - chip test controller
   * - South
     - ``clk``, ``rst_n``, ``ctl_rst_n``
     - 3
     - none, resets reach their synchronizers within 889 ps
     - chip clock and reset

In functional and MBIST operation ``scan_en`` and ``test_mode`` must be 0. The 16 scan chains are
stitched in the block's layout, and the chip connects ``scan_in`` and ``scan_out`` to its test
controller. The chains of the final netlist of ``r50-final`` (the same in ``r53-final``), traced by ``scripts/chain_table.py``
(``make figures``):

.. include:: scan_chains.rst


Clocks
======

``clk`` is the core clock, 1.125 GHz (889 ps), and the block balances its own tree from the pin.
The AXI4-Lite master runs on the chip's divided clock at 562.5 MHz, which must come from the same
core clock. The block does not take that clock. It takes its phase on ``ctl_phase`` and makes
``ctl_clk`` from ``clk`` with an ICG.

``ctl_phase`` is high in the core cycle after each rising edge of the divided clock and low in
the other cycle. In other words, it is a copy of the divider's output taken as a data signal
launched by ``clk``, and the chip may drive it from the divider flop or from a flop that follows
it. The block registers ``ctl_phase`` on the next core edge and lets the following core edge
through the ICG, so ``ctl_clk`` rises on the same core edges as the divided clock. The table
shows six core edges, with the divided clock rising on edges 0, 2 and 4.

=================================== ===== ===== ===== ===== ===== =====
Core edge                           0     1     2     3     4     5
=================================== ===== ===== ===== ===== ===== =====
divided clock after the edge        1     0     1     0     1     0
``ctl_phase`` after the edge        1     0     1     0     1     0
block's phase register after it     0     1     0     1     0     1
``ctl_clk`` rising edge             yes   no    yes   no    yes   no
=================================== ===== ===== ===== ===== ===== =====

If ``ctl_phase`` came one core cycle late, ``ctl_clk`` would rise on the odd edges, one core
cycle off the divided clock, and every AXI4-Lite path across the boundary would lose a core
period. ``ctl_clk`` is high for half a core period only, and the block uses its rising edges
only. The chip must budget the skew between its divided clock at the AXI4-Lite master and the
block's ``clk`` pin, because the block's ``ctl_clk`` edges follow ``clk`` through the block's tree
and the ICG. ``ctl_phase`` must keep toggling whenever ``clk`` runs, also during resets, because
the control domain and its reset synchronizer run on ``ctl_clk``.

``tck`` runs at up to 50 MHz and is asynchronous to ``clk``. It may stop in mission mode.


Resets
======

The block has one reset pin per domain, and each can be pulsed alone while the other domains
keep running. What each one clears is listed in the interface document.

============== ========== =================================== =======================================
Pin            Domain     Minimum low time                    Notes
============== ========== =================================== =======================================
``rst_n``      core       4 ``clk`` cycles (3.6 ns)           assertion and release synchronized on
                                                              ``clk``
``ctl_rst_n``  control    4 ``ctl_clk`` cycles (7.1 ns)       asserted from one sample flop, released
                                                              through a synchronizer, on ``ctl_clk``;
                                                              launched from a flop on ``ctl_clk``
                                                              from release 1.2 on
``trst_n``     TAP        one ``tck`` period (20 ns)          asynchronous, also with ``tck`` stopped
============== ========== =================================== =======================================

The core reset takes effect at the second rising edge of ``clk`` after the pin falls. From
release 1.1 on, the control reset takes effect at the second rising edge of ``ctl_clk`` after
the fall: a flop samples the pin at the first edge and asserts the reset from there, one edge
ahead of the synchronizer (release 1.0: the third edge). Both resets end at the second edge after
the pin rises, and the ready outputs follow one edge later. The five AXI4-Lite handshake outputs
(``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready``, ``axil_rvalid``) are
also gated with the ``ctl_rst_n`` pin itself, so they are low whenever the pin is low, from
power-up on. At the pin's rise the flops behind the gates are still held at 0, so the outputs do
not change then.

From releases 1.2 and 2.0 on, the chip must launch ``ctl_rst_n`` from a flop on its copy of
``ctl_clk`` in mission and MBIST modes, and the pin must change within a quarter of the
``ctl_clk`` period (444.5 ps) after that clock's rising edge at the block, like the AXI4-Lite
inputs with their own share. The block's constraints then check the paths from the pin to the five
outputs against the outputs' budget, so a running master sees ``axil_awready`` and
``axil_wready`` fall together at its next edge and not inside its setup window. Releases 1.0 and
1.1 give these paths no check: 1.0 needs the master reset with the pin, and 1.1 leaves the fall
unbounded against a master that runs on.

Both streams keep their place through a core reset or an MBIST run, so that a set or an RE cut by
it is not mistaken for the start of a new one. At power-up, ``rst_n`` and ``ctl_rst_n`` must
therefore be low together for at least four ``ctl_clk`` cycles, which returns the weight port to
the start of a set (releases 1.2 and 2.0). Either pin alone leaves it where it is. The block
cannot tell a reset with both pins low at the same time from power-up, so both streams must then
start again: the estimator with a slot's first set and the beamformer with that slot's start of
slot. To reset the block in mid-traffic, reset one domain at a time.

The chip's AXI4-Lite master need not be reset with ``ctl_rst_n`` from release 1.1 on. A write
whose address and data the master had both handed over before the fall acts exactly once, and
nothing that it offers after the fall acts, however long it keeps offering. What the reset drops
is left to the chip:

* A write response or read data that the master had not taken before the fall is lost, and so is
  a read whose address was taken. The interface document's reset section gives each case.
* A write whose address or data alone was taken before the fall is lost as a whole. The master
  (or the interconnect port that serves this slice) must not hand over the missing half after
  the release, since the block would pair it with the other half of the next write. It must end
  the transaction for its requester, for example with an error response, and offer the next one
  whole.
* Release 1.0 let a write that the master still offered at ``ctl_clk`` edges 1 and 2 after the
  fall act and be taken again after the release, and so required the chip to reset its master
  and the interconnect in front of the block together with ``ctl_rst_n``.

``trst_n`` should be released with ``tms`` high or ``tck`` stopped, so that its release does not
meet a ``tck`` edge.

Resets in test
--------------

With ``test_mode`` at 1 (the ``shift`` and ``capture`` modes) the reset synchronizers are
bypassed: ``rst_n`` and ``ctl_rst_n`` then reach the synchronous reset logic in front of 1,262
flops and one clock gate directly, besides the synchronizers' first flops and the TAP's
asynchronous clears (1,341 timing endpoints in each test mode, 80 in ``func`` and ``mbist``, read
on the final database of r26-final with ``flow/scripts/exception_endpoints.tcl``). The block's
timing constraints bound every path from the reset pins to one core period (889 ps) and give
them no hold check, which holds only with this tester protocol:

* During scan shift and capture, ``rst_n``, ``ctl_rst_n`` and ``trst_n`` stay at their inactive
  level (high) for the whole pattern.
* A reset in test (for example to start a pattern from a known state) is applied with ``clk``
  and ``tck`` stopped: stop the clocks, drive the reset low, release it, and restart ``clk`` no
  sooner than 889 ps after the release.
* No reset pin changes within a clock's hold window of a ``clk`` or ``tck`` edge; with the clocks
  stopped this holds by construction.

A core reset and the start of an MBIST run drop ``llr_tvalid`` without a handshake, and the FIFO
is empty afterwards. The chip must let the LDPC decoder know, so that it drops its partial slot.
The next LLR beat after the reset or the run is the first beat of a slot.
For a reset of one domain, a core reset or an MBIST run, the beamformer and the estimator need
do nothing special, because the block resynchronizes both input streams on the next slot's first
set (interface document, Slots and buffers). A slot that was open on either stream at the reset
gives no LLRs, and the next slot whose first set and start of slot both come after the reset
comes out whole, also when a second reset or run comes before that slot. Releases 1.0 and 1.1 can lose every slot after a reset inside a set, or after a
start of slot that the ingress took before the loader took that slot's first set, since both
streams then stop. Releases 1.4 (two lanes) and 2.2 (four lanes) carry the mend in full.
Release 1.3 carries it but for a reset that finds the loader with one or two slots open ahead of
the ingress, followed by further resets before the loader opens a slot: the number of such a slot
can enter the slot numbers that the ingress keeps, and the next slot with that number is dropped,
its place taken by the slot after it. Releases 1.2 and 2.1 also lack the mend for resets one
after another before the loader opens a slot, each while the ingress holds a start of slot whose
first set comes after it: there the slot numbers that the ingress keeps fill up with numbers
whose first sets never come, and both streams can stop for good, or a later slot is dropped. Release 2.0 lacks the mend for a second reset or run before the first set of a slot
that the first reset lost, after which both streams can stop. With ``rst_n`` and ``ctl_rst_n`` low
together both streams must start again, as at power-up (above).


What the chip must provide
==========================

* The JEDEC manufacturer code for the IDCODE. The block's IDCODE is 0x1A71_0001, whose
  manufacturer field (bits 11 to 1) is zero. The chip must supply its own code before the netlist
  is built.
* Two slices for every carrier. The block is built with two lanes, and a slice then carries
  70.3 M RE/s, below the 91.7 M of a 100 MHz, 30 kHz carrier. The chip splits each carrier's REs
  between its two slices, each with its own weight sets, settings and LLR stream. Together they
  carry 140.6 M RE/s. The four-lane derivative carries a carrier in one slice.
* Its own share of the IR drop. The block's limit is 2.4% per rail at the power-virus power
  (3% at 1.25 times that power), measured from ideal supplies at its bumps. The drop of the chip's
  supply network up to the bumps adds to it, so the chip must hold that drop within its own share
  of the chip-level limit.
* Slot order on the streams. The estimator sends a slot's weight sets together and before their
  groups' data, and both streams number their slots as the interface document (Slots and
  buffers) states.
* The noise variance and the d terms scaled by a common power of two, with ``NOISE_VAR`` in
  (0x1000, 0x2000], as the interface document states. The estimator and the software that
  writes ``NOISE_VAR`` must agree on the factor.


Power
=====

The first estimate is 92 mW per slice at the power-virus load, 30 mW of logic and 62 mW of SRAM.
The SRAM figures are the requirement's estimates and are charged in full, whatever the activity,
because no function reaches every macro in every cycle.

======================= ===== ============ ============
Macro                   Count Each (mW)    Total (mW)
======================= ===== ============ ============
``fakeram_256x128``     8     6            48
``fakeram_256x64``      2     4            8
``fakeregfile_128x64``  2     3            6
total                   12                 62
======================= ===== ============ ============

The logic figure is an estimate until the power-virus run gives the activity on the routed
netlist. The macros' timing and power views are typical-only, so every figure that rests on them
is an estimate.


Static drop
===========

The release run ``r53-release`` (the same figures as ``r51-release``) analyses the static drop of the final layout ``r53-final`` per
rail, fed from ideal supplies at the bump feed points of ``signoff/bump_sources.toml`` (the M9
straps under each 16 um pad of the 50 um checkerboard above). The current is that of the
power-virus workload (the bench's ``power_virus`` run on the final netlist, mode ``func``, TT),
141.0 mW in all, of which 106.1 mW lie in the macros at their Liberty power plus the 6, 4 and
3 mW estimates. ``scripts/ir_per_rail.py`` scales the drop to 1.25 times that power.

====== ============ ============ ============== ================================== =====================
Rail   1 x power    1.25 x       Limit (1.25 x) Worst at (um)                      Picture
====== ============ ============ ============== ================================== =====================
VDD    1.58%        1.97%        3%             (247.0, 51.7), SINR table 1 macro  ``figures/drop_VDD.png``
VSS    1.83%        2.28%        3%             (247.0, 17.7), SINR table 0 macro  ``figures/drop_VSS.png``
====== ============ ============ ============== ================================== =====================

Both worst points lie on the SINR tables at the east edge, between bump rows. The drop of the
chip's supply network up to the bumps adds to the block's own. If the chip holds the same 3% per
rail at 1.25 times the power-virus power from its supply to the cells, the block takes 1.97% on
VDD and 2.28% on VSS, which leaves 1.03% and 0.72% (7.2 mV and 5.0 mV) for the chip's network and
package up to the bumps.


Timing views
============

``make views`` writes the hand-off views from the final database into ``build/views``: the GDS,
a LEF abstract, a pair of Liberty models for SS and a pair for FF, the netlist with and without
supply pins, one SPEF per corner and the SDC of each mode. Each corner's models are written in a
session with only that corner loaded, because with both loaded the fast model took the slow
clock-to-output (542.7 ps against 324.7 ps on ``llr_tvalid`` in a trial on the ``r26-final``
database). The LEF abstract and the four Liberty models of ``r91-final``, the layout that ``make
signoff`` builds from the mended sources (no release), are committed under ``views/``, each naming
that run in its first line, and sign-off compares them with the views built again (``rebuilt``).
Release 1.0's, of ``r52-final``, are under ``views/`` at its commit 3b1b95c; the two layouts' pins
stand at different places on their edges, since the pins follow the placement.

Release 1.1 has views of its own. ``make eco-views`` writes them from the ECO's final database
into ``build/eco/views``, in the same sessions and formats, and its LEF abstract and four Liberty
models are committed under ``eco/views/``. A chip team that takes release 1.1 swaps every view
of the block for the 1.1 one: the GDS, the LEF (which is equal to 1.0's, since the ECO keeps the
outline, pins and blockages), the Liberty pairs, the netlists, the SPEF files and the SDC. The
1.1 netlist has one flop more, ``u_ctl_rst_sync/rst_n_sampled$_DFF_P_``, in scan chain 10 (522
flops), so the chip's scan patterns must be generated from the 1.1 netlist. The ports, their
budgets and the clocks are the same. The 1.1 GDS differs from 1.0's only around the change: the
OA31 in place of the OA21, the sample flop 4.6 um from the synchronizer, the fill beside them and
the wires of the eight nets that the ECO routed again and of its one new net; every other cell
and wire is 1.0's. The 1.1 Liberty models differ from 1.0's (``views/`` at 3b1b95c) where the change is: the
arcs from ``ctl_rst_n`` to the five AXI4-Lite ready and valid outputs are up to 6.3 ps slower at
SS and 2.8 ps at FF, since the pin's net now also feeds the sample flop; the constraint on
``ctl_rst_n`` itself moves by up to 4.7 ps (the sample flop is a new endpoint of the pin);
``test_mode`` has 0.47 fF more input capacitance (its net was routed again to the OA31); the
cell area is 0.48 um2 larger; and every other value is within 0.19 ps and 0.1 fF of 1.0's (at SS).

Each corner has two Liberty models, to be read as a pair:

=============================== ===================================================== ==================
File                            Holds                                                 Read with
=============================== ===================================================== ==================
``walnut_llr_SS.lib``           the late delays: setup at the chip                    ``read_liberty -max``
``walnut_llr_SS_early.lib``     the early clock-to-output: hold at the chip           ``read_liberty -min``
``walnut_llr_FF.lib``           as above, at FF                                       ``read_liberty -max``
``walnut_llr_FF_early.lib``     as above, at FF                                       ``read_liberty -min``
=============================== ===================================================== ==================

``write_timing_model`` fills each output arc from the late clock-to-output alone. Early paths
take the low end of the kit's pin capacitance ranges, so the block's early clock-to-output is
lower, on ``r52-final`` by 9 to 35 ps at SS and 4 to 18 ps at FF, and hold at the chip would read
the block's outputs too late with the late model alone. The early companion holds the same model
with the ``cell_rise`` and ``cell_fall`` tables of every clocked output arc moved by the measured
early minus late arrival at that output and edge; its input constraints, transitions and clock
tree arcs are those of the late model. The five combinational arcs from ``ctl_rst_n`` to the
AXI4-Lite handshake outputs are not moved, since the block's constraints make them false paths
and the session finds no path to measure them by; the chip should treat them as false paths too
(see Resets above). A chip that reads one model for both checks must take the late
model for setup only.

The models are nominal. ``write_timing_model`` leaves the SDC's ``set_timing_derate`` out, so the
chip applies its own OCV to the block's arcs as to any cell. The models are also written without
the SDC's ``set_driving_cell``, ``set_load`` and port delays, which would add a driver's delay to
every input arc and 5 fF to every output table. ``make liberty-check`` times each corner's pair
with the block's port budgets and compares each port group's worst setup and hold slack, inputs
and outputs apart, with the block's own timing at that corner. On ``r52-final`` every group agrees
within 2.04 ps (the ``smp_*`` outputs at FF, where the late model's setup is 1.9 ps optimistic
and the early model's hold 2.0 ps pessimistic); every input group agrees within 0.01 ps. With the
SDC's 5% derates on the block's side they differ by up to about 36 ps, which is the OCV that the
chip adds. The late models alone read up to 24.9 ps optimistic on output hold at SS and 12.1 ps
at FF, which is why the models of ``r50-final`` are not to be used.

The AXI4-Lite arcs of the models are related to ``clk``, because ``ctl_clk`` is generated on the
ICG inside the block and a model has no internal clock. The chip must time the AXI4-Lite ports
as ``clk`` paths with a multicycle of 2 for setup and 1 for hold, or define ``ctl_clk`` at the
block's pin.

The LEF abstract obstructs the whole outline on M1 to M9, with the VDD and VSS pins on the M8 and
M9 straps under the bumps. The signal pins lie on M4 on the west (``smp_``) and east (``llr_``)
edges and on M5 on the north (``wgt_``) and south edges. The two SPEF files hold the same values,
since the kit has one set of extraction rules.


Two-lane and four-lane slices
=============================

The block comes in two builds under one cell name, ``walnut_llr``. The two-lane slice is releases
1.0 to 1.4, and the rest of this note describes it. The four-lane derivative is release 1.1 with
four lanes on a larger outline, as the specification's section Four-lane derivative describes. It
carries a whole carrier, so the chip needs eight slices instead of sixteen.

============================= ============================== ==============================
Item                          Two-lane slice                 Four-lane derivative
============================= ============================== ==============================
releases                      1.0 to 1.4                     2.0, 2.1, 2.2
outline                       273.186 x 136.350 um           292.302 x 146.070 um
RE rate of one slice          70.3 M RE/s                    140.6 M RE/s
slices per carrier, per chip  2, 16                          1, 8
``CONFIG`` value              0x0000_8002                    0x0000_8004
bump columns                  x = 36.593 + 50i, i = 0 to 4   x = 46.151 + 50i, i = 0 to 4
bump rows                     y = 18.175 + 50j, j = 0 to 2   y = 23.035 + 50j, j = 0 to 2
power at the power virus      141.0 mW (``r53-release``)     163.1 mW (``r93-signoff``)
scan flops on 16 chains       8,326 (1.1: 8,327)             10,528 (``r93-final``)
============================= ============================== ==============================

Both have the same ports, pin sides, clocks, resets and port budgets, and the same testbench runs
on both. The chip instantiates one or the other, never both, because they share the module name
and with it the name of every view. Software tells them apart by the ``LANES`` field of
``CONFIG``, which reads 2 or 4. With the four-lane slice each carrier's REs, weight sets and LLRs
go through one slice, and the chip splits nothing.

The bump array is centred on whichever slice is placed, with bump (i, j) VDD when i + j is even
on both. On the four-lane outline no bump stands over the keep-out.


Four-lane slice, release 2.2
============================

The four-lane slice is handed off as release 2.2, with every stream mend (see Resets) and the
control reset's timing. Its layout ``r93`` passes the sign-off command and every project check
(README, which gives the release's state). The figures below are that layout's, and the
committed views are its views. Releases 2.1 (layout ``r85``) and 2.0 (layout ``r79``) lack the
later mends (see Resets); a chip takes 2.2. What the sections above say of the two-lane
slice holds for it, with the differences below.

Pins
----

The pins stand on the same edges as on the two-lane slice, over the larger outline, with 1 um of
clearance from the macros' halos and the keep-out.

====== ========================== ===== =================================================
Edge   Ports                      Pins  Range (um)
====== ========================== ===== =================================================
West   ``smp_*``                  71    y = 0 to 51.624, below the weight row
North  ``wgt_*``                  131   x = 0 to 261.302, west of the keep-out
East   ``llr_*``                  131   y = 71.352 to 115.07, between the upper SINR table
                                        and the keep-out
South  control, TAP, scan, clock  149   x = 0 to 292.302
       and resets
====== ========================== ===== =================================================

The port budgets, the drive and load that the block assumes at its ports, the clocks and the
resets are those of Pins and budgets, Clocks and Resets above. The 16 scan chains of the
``r93`` final netlist are listed in ``scan_chains_4lane.rst`` (10,528 flops). The port registers
of ``r93`` stand within 28.1 ps of the mean clock arrival at SS and 24.2 ps at FF (``clk``),
8.2 and 5.1 ps (``ctl_clk``), against the budget's 44.45 and 88.9 ps.

Views
-----

``make four-lane-views`` writes the views of the derivative's final database into
``build/four_lane/views``: the GDS, the LEF abstract, a pair of Liberty models for SS and a pair
for FF, the netlist, one SPEF per corner and the SDC of each mode, in the same sessions as the
two-lane views. The LEF abstract and the four Liberty models of ``r93-final`` are committed
under ``views/four_lane/``, each naming its run in its first line, and sign-off compares them
with the views built again (``rebuilt``). The GDS,
netlist, SPEF and SDC files are built by make and not committed.

The four-lane Liberty models differ from the two-lane ones in how their output arcs are made.
``write_timing_model`` takes each output's arrival without a load and adds the driving cell's own
curve, as if the load sat on the driver pin, so a port buffer far from its pin reads fast (on
``r64``, 129 um of wire made ``smp_tready`` up to 6 ps fast at FF). The four-lane views therefore
measure every clocked output arc at the port at seven loads from 0 to 92.16 fF, delay and
transition, the latest arrival for the late model and the earliest for the early one, on an
axis of the pin's capacitance plus the load. Read them as the two-lane pairs, the late model for
setup and the early one for hold. ``make liberty-check`` in the copy (run by the release target)
compares them with the block at each corner. On ``r64``'s database the models of the first pass
differed by up to 5.98 ps (``smp_out`` hold at FF) against the check's 3 ps, and the measured arcs
brought every port group within 0.21 ps at SS and 0.09 ps at FF. On ``r73``'s layout every group
was within 0.31 ps, and on ``r79``'s (release 2.0) within 0.17 ps. On ``r85``'s (release 2.1) every group was within 0.06 ps of setup and 0.04 ps of hold at SS and FF. On ``r93``'s, whose views these are, every group is within 0.22 ps at SS and 0.02 ps at FF, the paths from ``ctl_rst_n`` to the five handshake outputs
(timed since the control reset patch, and judged apart as ``axil_thru``) within 0.01 ps. Those five arcs are combinational
in the views: the chip times them from its ``ctl_rst_n`` flop to its master's inputs.

Power and drop
--------------

At the power virus ``r93`` draws 163.1 mW (``r85``: 162.5 mW), of which about 106 mW lie in the
macros (their Liberty power and the estimates). The bumps stand at x = 46.151 + 50i (i = 0 to 4) and
y = 23.035 + 50j (j = 0 to 2) um, 8 VDD and 7 VSS, and ``signoff/bump_sources_4lane.toml`` gives
the feed points on the M9 straps under each pad. Static drop of ``r93``'s sign-off run per rail:

====== ============ ============ ============== ================================== ===================================
Rail   1 x power    1.25 x       Limit (1.25 x) Worst at (um)                      Picture
====== ============ ============ ============== ================================== ===================================
VDD    1.64%        2.05%        3%             (255.7, 51.7), SINR table 1's pins ``figures/four_lane/drop_VDD.png``
VSS    2.29%        2.87%        3%             (262.5, 13.0), a clock leaf buffer ``figures/four_lane/drop_VSS.png``
====== ============ ============ ============== ================================== ===================================

Clock cells at the end of a row's rails, beyond its outermost M5 strap beside a macro, set the
worst VSS point twice: ``r68`` (3.21% at 1.25 x, two tree buffers placed there by the tap step) and
``r83`` (2.42% at 1 x against 2.4%, a macro clock buffer and a tree buffer). The tree stage now
sets every clock cell beside its row's outermost strap (``four_lane/rail-ends.patch``). The
chip's network up to the bumps has 0.95% of the 3% left on VDD (6.6 mV) and 0.13% on VSS (0.9
mV) at 1.25 times the power virus (release 2.1: 0.25%, 1.7 mV). The worst VSS point of ``r93`` is
a leaf buffer of the register tree (``clkbuf_leaf_371_clk_regs``) near the south edge; why it
draws more than release 2.1's worst point was not traced.

What differs from the two-lane slice
------------------------------------

* The outline (292.302 x 146.070 um against 273.186 x 136.350 um), the pin ranges and the bump
  positions above, so the chip's floorplan and bump map must be drawn for the slice it places.
* ``CONFIG`` reads 0x0000_8004, and one slice carries a carrier.
* The netlist, the scan chains and the views are the derivative's. Every view keeps the cell
  name ``walnut_llr``, so a chip reads one slice's views, never both.
* The Liberty models' output arcs are measured at the port, as described above.
* The power, and with it the drop share left to the chip.
