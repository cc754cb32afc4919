========================
Walnut-LLR specification
========================

Walnut-LLR combines the eight beams of one 100 MHz carrier into four MIMO layers with MMSE
weights, removes the MMSE bias from each layer's symbol and turns the symbol into 8-bit max-log
LLRs for the LDPC decoder. It is one flat ASAP7 block, ``walnut_llr``, clocked at 1.125 GHz
(889 ps), with two combining lanes and 12 SRAM macros. With two lanes one slice carries less than
a carrier, so the chip gives each of its eight carriers two slices. A derivative with four lanes
carries a whole carrier in one slice (see the section Four-lane derivative).

The detection model is the one of "Lattice Reduction Aided Multiple Input Multiple Output
Detection Algorithm Design For 5G Communication", sections 3.2 to 3.4 (MMSE detection, the a
posteriori SNR and LLRs of a linear detector). Its section 4.4 makes the case for reusing one
result across neighbouring subcarriers, which is why we load one weight set per group of PRBs.
The lattice-reduction detector of that work is not part of the block. Bits map to QAM symbols
as in 3GPP TS 38.211 section 5.1.

Port and register behaviour is specified in ``interface.rst``, and what the chip must provide in
``integration.rst``.


Data flow and pipeline
======================

The channel estimator sends one weight set per PRB group on the north port. Its first beat is a
header with the group index, the slot number and the four inverse-diagonal terms d_k, and eight
beats of weights follow. The loader writes the weights into the weight macros of the slot's
buffer and hands the header to the SINR unit, which turns each d_k and the noise variance into
a table entry for layer k. Because the header comes first, the SINR unit starts at least seven
cycles before the last weight arrives.

The beamformer sends samples on the west port, one resource element (RE) of eight beams in four
beats. The ingress frames REs, counts subcarriers within the symbol and derives the group
index. It holds an RE until the group is valid, that is until the group's nine beats are written
and its table entry is in place. The RE then moves into a double buffer, so that the next RE can
arrive while the current one is combined.

The block is built with ``LANES`` = 2, and an RE makes two passes of eight cycles over its
beams. Lane k computes layer k in the first pass and layer k + 2 in the second. In cycle b of a
pass the sample of beam b is broadcast to both lanes, and each lane multiplies it by its own
weight for beam b and accumulates. A lane reads one 128-bit word (the weights of four beams) from
the macro of its current layer twice per pass and keeps it in its word register for four cycles.
Each weight macro of the active buffer is therefore read in 2 of 16 cycles and is free for the
loader in the others. With ``LANES`` = 4, lane k would compute layer k in a single pass of eight
cycles.

The LLR generator reads the group's table entry, corrects each layer's symbol for the bias,
computes the LLRs of every bit and packs the bytes into 128-bit beats, one layer every two
cycles. A 256-entry FIFO holds the beats ahead of the east port.

============== ================== =====================================================
Unit           Module             Work
============== ================== =====================================================
Ingress        ``smp_ingress``    RE framing, slot and symbol flags, group index, hold
                                  until the group is valid, RE double buffer
Loader         ``wgt_loader``     set framing, slot buffer ownership, weight macro
                                  writes, group bitmaps, settings shadows
Sequencer      ``combiner_seq``   RE start when the LLR FIFO has room, pass schedule,
                                  weight macro reads
Lane           ``cmac_lane``      word register, complex multiply-accumulate over eight
                                  beams, rounding to the symbol
SINR unit      ``sinr_unit``      MSE, SINR and bias correction, one layer a cycle
LLR generator  ``llr_gen``        bias removal, max-log LLRs, byte packing
LLR buffer     ``llr_buffer``     256 x 128-bit FIFO over two 256x64 macros
Egress         ``llr_egress``     stream master from output registers
Control        ``ctl_regs``       AXI4-Lite slave on ``ctl_clk``, settings, status
MBIST          ``mbist_ctrl``     March C- over all 12 macros in parallel
TAP            ``jtag_tap``       IEEE 1149.1 controller on ``tck``
============== ================== =====================================================

Macros, clock gates and synchronizers sit behind the wrappers ``sram_256x128``, ``sram_256x64``,
``sram_128x64``, ``clk_gate``, ``sync_2ff`` and ``rst_sync``.

The arithmetic units have fixed latencies, which ``walnut_llr_pkg`` holds as ``CMAC_LATENCY``,
``SINR_LATENCY`` and ``LLR_LATENCY``.

============== ==================================================================
Unit           Latency
============== ==================================================================
``cmac_lane``  7 cycles from the last beam (``in_last``) to the symbol
``sinr_unit``  22 cycles from start to done, layer k written at start + 19 + k
``llr_calc``   8 cycles
============== ==================================================================


Number formats
==============

===================================== ======================== ======================================
Quantity                              Format                   Notes
===================================== ======================== ======================================
sample r, I and Q                     s16, 15 fraction bits    from the beamformer
weight g, I and Q                     s16, 13 fraction bits    magnitude below 4
inverse-diagonal term d_k             u16, 12 fraction bits    set header, scaled with sigma2
noise variance sigma2                 u16, 16 fraction bits    register ``NOISE_VAR``, scaled
accumulator                           s36, 28 fraction bits    exact sum of eight complex products
symbol y                              s16, 12 fraction bits    range [-8, 8)
table entry per layer                 {scale[7:0], corr[7:0]}  16 bits, corr in the low byte
LLR                                   s8, 2 fraction bits      [-127, +127], positive means bit 0
===================================== ======================== ======================================

The integer algorithms below are normative. The reference model in ``model/`` implements them bit
for bit, and every expected LLR in ``tests/cases/`` comes from it. The shift ``>>>`` is
arithmetic, ``>>`` is on non-negative values, and ``floor`` and ``min`` act on integers.


Combiner
--------

The combiner forms y_k as the sum over the eight beams of g_kb r_b, without conjugation. The
estimator sends weights already conjugated where the MMSE filter needs it.

::

    accI = sum over b of (gI * rI - gQ * rQ)
    accQ = sum over b of (gI * rQ + gQ * rI)
    y    = sat16((acc + 2^15) >>> 16)          per I and Q, round half up

Each product has 28 fraction bits and at most 2^30 in magnitude, so the eight-beam sum of two
products fits in 36 bits and is exact. A unit-energy 256QAM point peaks at 15 / sqrt(170) = 1.15
per dimension, so the symbol range of [-8, 8) leaves a wide margin for noise and channel gain.


SINR unit
---------

The MSE of layer k is e = sigma2 * d_k. The MMSE estimate is biased by the factor 1 - e, so the
generator multiplies it by c = 1 / (1 - e), and the unbiased post-equalization SINR is
(1 - e) / e. Note that the post-SNR expression of the reference document (section 3.3) gives
1 / e, which is one more than the SINR used here. The table stores the LLR scale 4 * A * SINR as
a small float and the bias correction as c - 1. A is the distance from zero to the nearest
constellation level in one dimension, 1 / sqrt(norm) with norm = 2, 10, 42 and 170 for QPSK,
16QAM, 64QAM and 256QAM.

The unit computes one layer per cycle, with ``mod`` being the slot's modulation (0 to 3)::

    p = sigma2 * d                              u32, 28 fraction bits
    if p >= 2^28:                               MSE of 1 or more
        scale = 0x00, corr = 0xFF
    elif (p >> 12) == 0:                        MSE of 0
        scale = 0xFF, corr = 0x00
    else:
        e16  = p >> 12                          1 to 65535, MSE with 16 fraction bits
        n    = 65536 - e16                      1 to 65535
        q    = floor(n * 2^8 / e16)             SINR with 8 fraction bits, below 2^24
        qs   = (q * KA[mod]) >> 16              4 * A * SINR with 8 fraction bits
        corr = min(255, floor(e16 * 2^8 / n))   c - 1 with 8 fraction bits
        if qs == 0:
            scale = 0x00
        else:
            L = position of the leading one of qs
            k = L - 8
            if k < -4:    scale = 0x00
            elif k > 11:  scale = 0xFF
            else:
                m = ((qs << 4) >> L) & 15       four bits below the leading one, truncated
                scale = ((k + 4) << 4) | m

    KA = [185364, 82897, 40451, 20106]          4 / sqrt(norm) * 2^16

The KA table is normative as written. Note that KA[2] is one step above
round(4 / sqrt(42) * 2^16) = 40450, which is harmless (see the error budget).

A scale code s of zero means zero. Any other code has the value (16 + s[3:0]) / 16 *
2^(s[7:4] - 4), which spans 1/16 to 3968. A noise variance of zero therefore gives the largest
scale and no correction, and a layer with an MSE of one or more gives zero LLRs.

The unit uses sigma2 and d only through their product p, which is the MSE. The estimator
therefore sends both scaled by powers of two as the interface document states, with
``NOISE_VAR`` in (0x1000, 0x2000] and d scaled down by the same factor. Both terms then keep
nearly their full 16 bits of precision. Because d is at most 0xFFFF, an MSE of one or more can
only be reached with ``NOISE_VAR`` above 0x1000. With the noise variance in plain sample units
instead, ``model/check_float.py --noise plain`` shows SINR errors of up to 5.8 dB.

As an example, take 16QAM with an MSE of 1/32. The estimator sends sigma2 = 0x2000 (1/32 scaled
by 4) and d = 0x0400 (1.0 scaled by 1/4).

======================== =========== ==============================================
Step                     Value       Meaning
======================== =========== ==============================================
p                        0x0080_0000 e = 1/32
e16, n                   2048, 63488
q                        7936        SINR = 31.0 (14.9 dB)
qs                       10038       4 * A * SINR = 39.2
L, k, m                  13, 5, 3
scale                    0x93        (19/16) * 2^5 = 38.0
corr                     8           c - 1 = 0.031 against 1/31 = 0.032
======================== =========== ==============================================


LLR generator
-------------

The generator works per layer and per dimension. I gives the even bits b0, b2, b4 and b6, and Q
gives the odd bits b1, b3, b5 and b7. With m = 1, 2, 3 or 4 bits per dimension, the PAM levels
are the odd integers k of magnitude below 2^m, and the constellation point of level k is k * A.

::

    yc  = y + ((y * corr + 128) >>> 8)          s17, 12 fraction bits, no saturation
    A12 = [2896, 1295, 632, 314][mod]           round(2^12 / sqrt(norm))

    for each bit i of the dimension:
        k0 = level with bit i = 0 nearest to yc, by |yc - k * A12|
        k1 = level with bit i = 1 nearest to yc
        D  = 2 * yc * (k0 - k1) + A12 * (k1^2 - k0^2)
        if scale == 0:
            LLR = 0
        else:
            E   = scale >> 4
            M   = 16 + (scale & 15)
            sh  = 20 - E
            LLR = sat127((M * D + 2^(sh - 1)) >>> sh)   round half up, clamp to [-127, 127]

D is exact and equals (d1^2 - d0^2) / A12, where d0 and d1 are the distances from yc to the
two levels. Ties in the search for the nearest level do not change D. The max-log LLR of a
dimension is SINR * (d1^2 - d0^2) in constellation units. In output units of 0.25 this is
4 * A * SINR * D * 2^-12, which is why the table keeps 4 * A * SINR and why sh is 20 - E.

The levels follow the Gray map of 3GPP TS 38.211 section 5.1 in each dimension. The sign bit
(b0 for I) selects the sign, and the other bits select the magnitude.

========= ===================================================== ============================
Order     Level                                                 Magnitude for the bits after
                                                                the sign bit
========= ===================================================== ============================
QPSK      (1-2b0)                                               1
16QAM     (1-2b0)(2-(1-2b2))                                    0: 1, 1: 3
64QAM     (1-2b0)(4-(1-2b2)(2-(1-2b4)))                         00: 3, 01: 1, 10: 5, 11: 7
256QAM    (1-2b0)(8-(1-2b2)(4-(1-2b4)(2-(1-2b6))))              000: 5, 001: 7, 010: 3,
                                                                011: 1, 100: 11, 101: 9,
                                                                110: 13, 111: 15
========= ===================================================== ============================

Continuing the example, an I value of y = 1800 (0.439) gives yc = 1800 + 56 = 1856. For b0 the
nearest levels are k0 = 1 and k1 = -1, so D = 7424 and LLR = (19 * 7424 + 1024) >>> 11 = 69.
For b2 they are k0 = 1 and k1 = 3, so D = 2936 and LLR = 27. The floating-point values are 71.2
and 28.0, and the difference is mostly the truncated scale mantissa.

Each RE gives layer 0's bits b0 to b(Qm - 1), then layers 1, 2 and 3, with Qm = 2, 4, 6 or 8.
That is 4 * Qm bytes, so 8, 16, 24 or 32. An RE that must give zero LLRs gives the same number of
zero bytes.


Throughput and size
===================

One RE takes 32 / ``LANES`` cycles in the combiner, which is 16 cycles at two lanes.

=========================================================== ============== ===================
Quantity                                                    Derived        ``power_virus``
=========================================================== ============== ===================
carrier load, 3276 subcarriers x 14 symbols x 2000 slots/s  91.7 M RE/s
cycles per RE                                               16             16.000
one slice at 1.125 GHz                                      70.3 M RE/s    70.3 M RE/s
two slices                                                  140.6 M RE/s
margin of two slices over the carrier                       53%
=========================================================== ============== ===================

One slice cannot carry a carrier at two lanes, so the chip gives each carrier two slices, as the
requirements allow below four lanes. The ingress takes an RE's four beats well within its 16
cycles, and the double buffer lets the next RE arrive while the current one is combined. The
loader needs 9 or 10 cycles per set, so a slot's weights take well under 1% of its time. At
256QAM the generator writes two FIFO beats per RE, and the egress reads two.

The requirements plan about 50,000 placed cells and allow 2 to 4 lanes. We set ``LANES`` within
that range to come nearest the planned size. Trial synthesis used the flow's own recipe, which is
flat Yosys synthesis with ABC mapping for delay at 889 ps onto LVT and RVT cells, followed by the
swap to scan flops.

====== ======================= ========= ==================================================
LANES  ABC mapping             Cells     Note
====== ======================= ========= ==================================================
2      delay, 889 ps           65,203    73,280 cells after placement
4      delay, 889 ps           86,667
4      area                    55,128    misses 889 ps by about 220 ps in every unit
====== ======================= ========= ==================================================

The area mapping does not meet the clock, and of the two delay mappings two lanes come nearest
the planned size, so ``LANES`` is 2.


Memories
========

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
     - Accesses per cycle in ``power_virus``
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - weights, ``u_wmem[layer][slot]``
     - active buffer read 0.125, loading buffer written 0.080
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - SINR table per buffer, address = group, 16 bits per layer
     - written 0.160, read 0.062
   * - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - LLR FIFO, low and high 64 bits of each beat
     - written 0.125, read 0.125

The access rates are per macro, and ``power_virus`` infers them from the traffic at the ports
(256QAM, two lanes).

Word w of group g of layer j is stored at address 2g + w of ``u_wmem[j][buffer]``. The table is
written one layer a cycle through the write mask, 16 bits a layer. The FIFO macros take one
access a cycle together, and a write takes the cycle when a read is also due.

The kit's timing views of these macros are typical-only (clock to output 218 ps, setup and hold
50 ps), so we add a 10% derate and treat every macro figure as an estimate. The kit has no usable
model of ``fakeregfile_128x64``, so ``macros/`` holds our own behavioural models of all three.
They return unknown read data when the macro is not enabled and after a write, so the design never
relies on held read data.

When a loader write meets a lane read on the same macro, the read goes first and the write waits
one cycle in the macro's own write register. The word-major beat order puts writes to one macro
four beats apart, so that register is always free again in time.


Slots, groups and settings
==========================

Slot n uses buffer n mod 2, and both streams carry the two-bit slot number, which counts up by
one from slot to slot as the interface document (Slots and buffers) states. The loader keeps, per
buffer, a group-valid bitmap, a group-bad bitmap, a closed flag, the buffer's slot number and a
shadow of the settings. The buffer's state changes at three events.

* A slot opens when a set arrives whose slot number differs from the previous set's. Its header
  waits in the holding register until the buffer is released. The loader then copies the
  committed settings into the shadow (if a commit is pending, or for the first slot after a core
  reset or MBIST run) and otherwise carries the previous slot's settings over. Once every set
  started before it has ended and has its SINR entry, it marks the previous slot's buffer
  closed. A group of a closed buffer that is neither valid nor bad counts as bad, so the ingress
  never waits for a set that cannot come.
* A group becomes valid when its nine beats are written and the SINR unit has written its four
  table entries. An RE waits until its own slot number owns the buffer and then until its group
  is valid, bad or closed. A later header for the group clears its valid and bad bits, and the
  earlier set's completion then no longer sets them: the loader keeps the group and buffer of
  each set in flight, indexed by the set's start count, and marks such a set replaced.
* The buffer is released when the LLR generator has finished the slot's last RE. Its valid, bad
  and closed bits are cleared then, and also at reset.

After a core reset or an MBIST run the loader and the ingress resynchronize on a slot's first set,
which carries a flag in its header. The loader's place in the weight stream (beat index and the
drain after a short set) is not cleared by these resets, because the estimator goes on with its
set, and only the core and control resets together clear it. While one of these resets is
asserted the ingress records, as a mask by slot number, the starts of slot that it holds without
having found their slot open (in an RE entry, in its holding register, or taken at the port as
the reset acts), and the loader does not resynchronize on a first set of those slots, whose
samples the reset lost. The mask leaves out a slot whose first set the loader has already taken
(the slot it opened last, a first-set header that it holds, one taken at the port as the reset
acts, and the last two first sets that came to the port, which the loader keeps through core
resets and MBIST runs until two later first sets come or the slot's buffer is released), and a
number leaves the mask when the loader discards that slot's first set. A later reset
before the loader opens a slot adds to the mask, and one after it replaces it. The mask thus
names only slots whose first sets are still to come, and a slot whose first set and start of slot
both come after the last reset is never discarded. The exact rules, and every framing error with its outcome, are in the interface
document.

The settings (noise variance, group size and modulation, one set for all four layers) are written
into staging registers and copied into the committed set by ``COMMIT``. A slot takes the
committed set only when it opens, so a slot never runs with half of a change. The four error
counters live in the ``clk`` domain, so that no one-cycle event is lost, and the control domain
reads them directly.


Clocks, resets and modes
========================

=========== ================================== ====================== ==========
Clock       Source                             func, mbist, capture   shift
=========== ================================== ====================== ==========
``clk``     port ``clk``                       0.889 ns               10.0 ns
``ctl_clk`` ICG ``u_ctl_clk_gate`` on ``clk``  1.778 ns               10.0 ns
``tck``     port ``tck``, asynchronous         20.0 ns                20.0 ns
=========== ================================== ====================== ==========

The AXI4-Lite clock is the chip's divided clock. Instead of a second clock pin, the block takes
the divided clock's phase on ``ctl_phase`` and gates ``clk`` with an ICG. The flop that registers
``ctl_phase`` feeds the ICG's enable, and ``scan_en`` its test enable. ``ctl_clk`` is then a
generated clock of ``clk`` on the same tree, so paths between the two are timed over one core
period without extra skew. The block registers ``ctl_phase`` one core edge after the divided
clock rises, the ICG latches it while ``clk`` is low, and ``ctl_clk`` rises on the same core edges
as the divided clock. The flop that registers ``ctl_phase`` has no reset, so ``ctl_clk`` runs
through every reset. The integration notes define ``ctl_phase`` exactly and show the waveform.

Each domain has its own reset pin, ``rst_n`` for the core and ``ctl_rst_n`` for control. A
``rst_sync`` passes each pin through two plain flops on the domain's own running clock, so the
release is synchronous and the flops can join the scan chains. The core reset is also asserted
through the synchronizer, and from release 1.1 on the control reset is asserted one edge earlier
by a flop that samples the pin (see the release 1.1 section below). All core and control flops
reset synchronously from the synchronized reset, because no ASAP7 scan flop has an
asynchronous reset. In ``test_mode`` the synchronizer is bypassed and the pin drives the reset, so
that scan capture controls it. The TAP is the exception. Its flops stay out of scan and reset
asynchronously on ``trst_n``, which IEEE 1149.1 requires with ``tck`` stopped. Every ``tck``
crossing uses ``sync_2ff`` or a bus qualified by one.

===========  =========== ============== ====================================================
Mode         ``scan_en`` ``test_mode``  Notes
===========  =========== ============== ====================================================
func         0           0              normal operation
mbist        0           0              MBIST engaged at speed
shift        1           1              100 MHz, every ICG open
capture      0           1              at speed, resets from the pins
===========  =========== ============== ====================================================

Full scan covers every flop except the TAP's, in 16 chains stitched in the layout flow. Clock
gates are ICG cells with the test enable on ``scan_en``, placed wherever a register group holds
for many cycles (lane word registers, the RE double buffer, settings shadows and the LLR packing).

Clock tree
----------

The tree is built by ``flow/backend.mk`` with OpenROAD's tree builder and the project's hooks
around it (``flow/scripts/cts_pre.tcl`` and ``cts_post.tcl``):

* Root and buffers. The tree starts at the ``clk`` pin with a ``BUFx12_ASAP7_75t_L`` root buffer
  and uses that buffer alone, with sink clustering. The builder and the repair after it estimate
  clock wires with M5's resistance (19 ohm/um against the platform's 51) and 0.775 times M5's
  capacitance, the ratio of extracted to estimated clock wire capacitance that we measured on the
  second layout (``flow/scripts/clock_rc.tcl``). With it the estimate after the tree reads the
  registers' mean arrival within 3 ps of extraction at both corners.
* Macros. The 14 clock pins of the 12 macros are taken off the clock before the tree, so that the
  builder gives them no tree of their own. Afterwards each gets a ``BUFx12`` of its own beside the
  pin, fed from the net that feeds the nearest leaf buffer, so that a macro stands at the leaf
  level like the registers around it and no register leaf carries a long branch to a macro (in
  the second layout one leaf with three weight macros up to 64 um away broke the clock-pin slew
  limit).
* ``ctl_clk``. The generated clock is removed before the tree, so that the ``ctl_clk`` gate is one
  more ``clk`` branch and gets no delay chain; the SDC creates it again after the tree.
* Clock gates. A gate whose registers arrive more than 7 ps before the free registers' mean at the
  slow corner gets a ``BUFx12`` ahead of its clock pin, one a round.
* Leaf drivers. Before global route, a leaf whose register clock pins pass 62 ps at the slow
  corner on placement parasitics gets a stronger driver, up to ``BUFx24`` in three steps
  (``flow/scripts/grt_clock.tcl``).
* Scan. Every scan flop is on a rising edge of this one tree (``ctl_clk`` and the gated branches
  are ``clk`` through ICGs that ``scan_en`` opens), so no chain changes edge or tree and no lockup
  latch is needed; shift paths are held by hold repair. The ``ctl_clk`` checks, scan links into
  the control registers among them, are repaired one corner a session: in the tree stage
  (``flow/scripts/cts_hold.tcl``), and after global route by the hold-cell step, which plans
  delay cells at FF alone and puts them in front of the endpoint pins before the detailed route
  (``flow/scripts/grt_hold.tcl``), since the global route's own repair runs with both corners
  loaded and leaves them out.
* Port registers. On the routed database a round of threshold swaps takes the clock buffers of
  any port register more than 65% of the port-skew limit after the mean to SLVT, leaf first,
  without costing setup (``flow/scripts/clock_skew_eco.tcl``, from the four-lane derivative).

The project's stage summary (``flow/scripts/stage_summary.tcl``, run with one corner loaded after
the tree and on the final database) gives the insertion delay (mean arrival) and skew (spread) of
the registers, the gated registers, the registers on port paths and the macros.

What sets the insertion delay can be read on any register's clock path. On the capture side of
the worst setup path of ``r28-signoff`` (``u_wgt_loader/row_good[5]``) the clock took 345 ps at SS
in 12 stages:

================================================ ====== ===========
Stage                                            Cells  Delay (ps)
================================================ ====== ===========
``clk`` pin to the buffers of its port net        2      77
delay buffer ahead of the register tree's root   1      32
root and tree levels 0 to 3, 5 and 6             7      202
leaf buffer to the register pin                  1      34
================================================ ====== ===========

The two port-net buffers (``BUFx6f`` and ``BUFx12f``) were put on the long wire from the ``clk``
pin to the tree's root by the placement repair. The builder adds the delay buffer to bring the
register tree level with the gated branches, whose ICGs and their own subtrees are deeper. The
register tree has seven levels of ``BUFx12`` for 6,296 registers, about 30 ps each. The common part
of the launch and capture paths (here the port net to level 2) is removed by the timer's
reconvergence pessimism removal, so only the levels below it pay the 5% OCV. The insertion would
fall with the root next to the ``clk`` pin, shallower gated branches and fewer, stronger levels;
none of these has been tried yet. The builder does not always choose the same depth: with the
same settings the fourth layout's tree has 10 buffer levels from the pin to 7,283 registers,
where the third had 12 to 7,892, and its registers' mean arrival is 356.9 ps at SS against
405.1 ps (``r47-signoff``, ``r37-signoff``).

MBIST runs March C- with an all-zeros and an all-ones background over all 12 macros in parallel,
the table macros only over their own 128 addresses. It starts from AXI4-Lite or the TAP with one
owner at a time. While it runs the stream ports are not ready, and afterwards the datapath is in
its post-reset state. Control registers, the committed set and the error counters are kept.


Floorplan
=========

Outline
-------

The outline is a 2:1 rectangle with the long side east-west. We size it from the cell area at 52%
of the area left free by the macros, their halos and the keep-out.

========================================= ===============
Item                                      Area (um2)
========================================= ===============
standard cells, first estimate            6,000
free area for them at 52%                 11,540
8 x ``fakeram_256x128`` (16.72 x 84.0)    11,236
2 x ``fakeram_256x64`` (16.72 x 42.0)     1,404
2 x ``fakeregfile_128x64`` (8.36 x 33.6)  562
2 um halos around every macro             4,220
keep-out, 30 x 30 um                      900
total                                     29,862
========================================= ===============

A 2:1 rectangle of that area is 244.4 x 122.2 um, and the first estimate is 244 x 122 um. Trial
synthesis gives the real cell area and replaces this estimate, and the outline is fixed at RTL
freeze. The arrangement below holds for the first estimate, and the floorplan script derives it
again from the real outline.

Arrangement
-----------

The eight weight macros stand in one row along the north. Each layer's two macros face each other
across a channel, the west one mirrored (MY) so that its pins face east, and the channel holds
that layer's read path and lane logic. Lane k computes layers k and k + 2, so the pairs stand in
the order of layers 0, 2, 1 and 3 from the west and each lane spreads over two neighbouring
channels. A channel is 18 um wide between the macros, which leaves 14 um of rows between the
2 um halos. Neighbouring pairs stand back to back, so the pair pitch is 2 x 16.72 + 18 =
51.44 um and the row is 205.76 um long. That ends 8 um short of the keep-out.

The lanes' multiplier arrays draw the most current, so we want the channels under the bump
columns. With the bump array centred on the block, the columns are at x = 22, 72, 122 and 172 um,
and the channel centres at 25.7, 77.2, 128.6 and 180.0 um. Each centre lies 3.7 to 8.0 um east
of its column, so the column's 16 um pad covers at least half of the 18 um channel.

The south band carries the sample broadcast bus from the west ingress to the foot of each
channel, the SINR unit and LLR generator toward the east, and the control, MBIST and TAP logic by
the south pins. The SINR tables are 33.6 um tall, which leaves no room for rows above them in the
34 um under the weight row. They therefore stand against the south edge at the band's east end,
right under the east pair of macros, with their pins facing west. The LLR FIFO macros stand in one
column east of the weight row, below the keep-out and mirrored so that their pins face the east
strip, where the FIFO control and the egress registers sit by the east pins. No row narrower than
14 um is left beside a macro, and narrower gaps are blocked for placement.

All coordinates are in um from the south-west corner of the first-estimate outline.

================ ==================== ============== ================================ ===========
Region           x                    y              Contents                         Rows (um2)
================ ==================== ============== ================================ ===========
keep-out         214 to 244           92 to 122      no cells, no M1 to M7            0
north strip      0 to 214             120 to 122     weight input and header          428
                                                     registers
weight row       0 to 205.76          34 to 118      eight weight macros, R0 and MY   0
channel k        51.44k + 18.72 to    34 to 118      one layer's read path and lane   1,176 each
                 51.44k + 32.72                      logic
south band       0 to 205.76          0 to 32        ingress, sample bus, SINR unit,  5,590
                                                     LLR generator, control, MBIST,
                                                     TAP
SINR tables      162.68 and 189.04,   0 to 33.6      buffer 0 and buffer 1, R0        0
                 8.36 wide
LLR FIFO         207.76 to 224.48     0 to 42,       low and high macro, MY           0
                                      44 to 86
east strip       226.48 to 244        0 to 92        FIFO control, LLR packing,       1,612
                                                     egress
================ ==================== ============== ================================ ===========

The rows add up to 12,334 um2, so 6,000 um2 of cells fill them to 49% on average. Each region
gets its share of the cell area from trial synthesis, and the placement-stage density report
checks it. If a region passes about 65%, the floorplan is redrawn. At 65% the south band holds
3,630 um2, a channel 760 um2 and the east strip 1,050 um2.

The 30 x 30 um keep-out at the north-east corner has a placement blockage and a routing blockage
on M1 to M7. It holds the chip's process and thermal monitor and its analog routes, and M8 and M9
cross it. Macros are placed in R0 or MY only, with their pins on horizontal M4, on the
manufacturing grid. Signals route on M1 to M7, and M8 and M9 carry power only.

Pins go to the edge facing their neighbour. The sample port takes the west edge below the weight
row, the weight port the north edge west of the keep-out, and the LLR port the east edge below
the keep-out. AXI4-Lite, ``ctl_phase``, the TAP, scan, the clock and the resets take the south
edge away from the table and FIFO macros.


Trial floorplan
---------------

The floorplan script derives the outline from the cell area after the scan swap. With the RTL at
two lanes this gave 272.592 x 136.080 um, and placement (run ``r07-place``) gave these figures:

================ ================ =============== ============
Region           Cells (um2)      Rows (um2)      Density
================ ================ =============== ============
channel 0        336.1            1,188.4         28.3%
channel 1        604.6            1,188.4         50.9%
channel 2        632.8            1,188.4         53.2%
channel 3        414.8            1,188.4         34.9%
north strip      235.1            1,225.8         19.2%
south band       4,915.1          8,611.0         57.1%
east region      2,191.7          4,331.2         50.6%
================ ================ =============== ============

No region passes 65%, so the arrangement stands. The placed design has 73,282 cells in
9,596 um2, which is 49.5% of the free rows. The channel centres lie 4.5 to 9.4 um west of the bump
columns at x = 36.3 + 50i. The outline is fixed at RTL freeze.

The placer draws the ingress, the SINR unit and the sequencer into channel 1, and the tree and
the hold buffers at the weight macros' pins add about ten points there. On the mended sources
channel 1 held 56.9% after placement and 65.9% on the final database (``r89``), over the 65% of
the floorplan rule. The flow therefore puts a soft placement blockage, 4 um wide and the weight
macros' height, down the middle of channel 1, as the two-lane slice has done since ``r78``:
global placement keeps logic out of it, and the tree's and the repairs' buffers may still stand
there. The channels keep their width and the macros their places.

SINR tables as built
--------------------

The floorplan script first stacked the two SINR tables in the south-east corner, flush with the
south and east core edges (x = 263.9 um on the frozen outline). At sign-off each table draws about
9 mW (its view's power plus the 3 mW estimate) on an 8.36 x 33.6 um outline, and there they stood
31 um east of the last bump column: the whole sign-off run ``r19-signoff`` read a drop of VSS
3.33% and VDD 2.57% there, against 2.4%. The tables now stand on the south core edge with 14.5 um
of rows between them and the LLR FIFO's halo (x = 242.86 um, pins still west), 7 to 15 um east of
the bump column at x = 236.6 um, and the rows east of them (19.3 um) hold the egress side of the
LLR generator. Placement of this arrangement (run ``r21-place``) passed every region target
(20.5% to 57.2%).


Power grid and IR drop
======================

The limit is a static drop of 3% per rail at 1.25 times the power-virus power. Static drop is
linear in current, so the limit we sign off at the power-virus power itself is 3% / 1.25 = 2.4%,
which is 16.8 mV at 0.7 V.

===================================== ==================
Quantity                              First estimate
===================================== ==================
logic                                 30 mW
SRAM (8 x 6 + 2 x 4 + 2 x 3 mW)       62 mW
total                                 92 mW
power density on 244 x 122 um         3.1 W/mm2
supply current at 0.7 V               131 mA
bumps on the block, VDD and VSS       8 and 7
current per VDD and per VSS bump      16.4 and 18.8 mA
allowed drop per rail                 16.8 mV
bump-to-cell resistance per bump      1.0 ohm (VDD), 0.9 ohm (VSS)
===================================== ==================

The last line is the budget the grid has to meet. Each bump's share of the grid, from the pad down
to the cells it feeds, must look like at most that resistance at the bump's own current.

About 3 W/mm2 is more than a plain grid under a 50 um bump array keeps below 2%, so we build the
grid from the bumps down. Bumps sit on a 50 um checkerboard of VDD and VSS, and the chip places
the block so that the array is centred on it (x = 22 + 50i, y = 11 + 50j for the first estimate).
Each bump feeds the M9 straps under its 16 um pad. M8 and M9 carry power only and are covered with
alternating VDD and VSS straps. Below them, M7, M6 and M5 straps carry the current down, with M5
crossing every macro's M4 supply stripes, and M1 and M2 rails feed the cells. The drop is
estimated on the trial floorplan with the first power figures, and the grid is sized then. Grid
changes come before the final route, and timing is signed off on the netlist routed after the last
grid change.

The grid as built: M1 and M2 rails on every row; M5 straps 0.12 um wide at a 5.4 um pitch, which
cross every macro's M4 supply stripes, and at 1.35 um over the two SINR tables (a macro grid of
their own); M6 straps 0.288 um wide and M7 straps 0.544 um wide (the widest in M7's width table),
both at a 2.7 um pitch; M8 and M9 covered with alternating 2.0 um straps at a 6.0 um pitch (1.0 um
apart, the technology's spacing beside wide metal; 2.0 um is M8's widest). M6 and M7 went from
5.4 to 2.7 um when the drop estimate on the placed design of the frozen RTL showed VSS at 3.06%
(``runs/full-pass.rst``). M8 and M9 went from 1.6 um at 5.2 um to 2.0 um at 6.0 um, and the
tables got their M5 straps and moved west, after the whole sign-off run read VSS 3.33% at the
tables (``runs/second-pass.rst``): sign-off takes 0.401 ohm a square on M8 and M9, so those two
layers carry most of the lateral drop.

No function accesses every SRAM in every cycle. The power virus therefore runs the macros at the
rates in the memory table, and the IR analysis charges the SRAM at the full estimates whatever
the activity.


Timing budget
=============

The core clock is timed at SS (0.63 V, 100 C) with 5% OCV, 27 ps setup uncertainty and 8 ps hold
uncertainty, and hold is checked at FF too. Every port is driven by ``BUFx2_ASAP7_75t_L`` and
loaded with 5 fF, and minimum external delays are zero. The table gives what is left for the
block's own logic and wire at each port after the external share and the setup uncertainty.

================================= =========== ================== =====================
Port                              Clock       External share     Left inside
================================= =========== ================== =====================
``smp_*`` in, ``smp_tready`` out  clk         40%, 356 ps        506 ps
``wgt_*`` in, ``wgt_tready`` out  clk         55%, 489 ps        373 ps
``llr_*`` out, ``llr_tready`` in  clk         45%, 400 ps        462 ps
``ctl_phase``                     clk         50%, 444 ps        417 ps
``axil_*``                        ctl_clk     50%, 889 ps        862 ps
``tms``, ``tdi``                  tck         50%, 10 ns         9.97 ns
``tdo`` (falling edge)            tck         25%, 5 ns          4.97 ns
``scan_in``, ``scan_out``         shift clk   50%, 5 ns          4.97 ns
================================= =========== ================== =====================

Every output port comes straight from a flop or a constant. ``wgt_tready`` shows why. Computing it
from ``wgt_tdata`` in the same cycle would need 489 + 489 + 27 = 1,005 ps, more than a core period,
so it is registered, and the loader takes a header into its holding register before it decides.

============================================= ==============================================
Stage                                         Budget
============================================= ==============================================
address or write register to weight macro     889 ps less 55 ps setup (50 ps and 10% derate)
weight macro to lane word register            889 ps less 240 ps clock to output
clk to ctl_clk and back                       one core period on one tree
tck to clk and ctl_clk, and back              two-flop synchronizer, data path within 889 ps
reset pins to their synchronizers             within 889 ps
SINR unit, header to fourth table write       see below
============================================= ==============================================

The SINR deadline is the tightest latency in the block. A group's table entries must be written
at most 18 cycles after the group's last weight beat, because the estimator sends a slot's last
groups just ahead of their data. The loader starts the SINR unit two cycles after it takes the
header and takes beat 1 in that cycle at the earliest, so beat 8 comes at least seven cycles after
the start. The unit may therefore take 7 + 18 = 25 cycles from its start to the last table
write. It writes layer k at start + 19 + k and is done at 22, which leaves three cycles. Its two
dividers are the deepest arithmetic in the block and are pipelined radix 4 so that each stage
fits one core period. An assertion in ``wgt_loader`` checks the deadline against the port's
last weight beat in every bench run.


Verification plan
=================

The specification and the reference model come first, and the self-checking testbench is written
from this document by someone other than the RTL's author. It compares the LLR stream with the
model's vectors byte for byte and checks the port rules of the interface document on every cycle.
It has twelve runs, which together take less than 40 s.

================ ========================================================= ========================
Run              Stimulus                                                  Checks beyond the LLRs
================ ========================================================= ========================
``power_virus``  at most 20,000 cycles, all lanes busy, full-scale random  prints ``re_cycles``,
                 samples and weights, 256QAM, the loader writing the other ``lanes``,
                 buffer at full rate                                       ``re_throughput_mps``
                                                                           and the access rate of
                                                                           each macro, gives the
                                                                           activity for power
``modulations``  every modulation, MSE of 0 and above 1, zero and          table codes at their
                 saturated scale, saturated LLRs                           limits
``group_limits`` group sizes 1 to 16 PRBs, 273 PRBs in 2-PRB groups,       zero LLRs and
                 noise variance 0                                          ``ERR_RE_OVERSIZE`` for
                                                                           groups 128 to 136
``late_groups``  a slot's last groups at full loader rate while the slot   no stall, SINR
                 is combined, loader writes meeting lane reads, a second   deadline assertion,
                 set for a group right behind the first and one whose      REs wait for the
                 last beat is held back                                    second set
``core_reset``   ``rst_n`` in mid-slot on an even and an odd slot and in   ready low in reset,
                 mid-set, a beat offered in the first cycle after reset,   resynchronization, no
                 after two starts of slot ahead of the loader, and idle    old weights used, the
                 with the next slot's number reused                        next slot whole
``ctl_reset``    ``ctl_rst_n`` in mid-slot and mid-transaction, settings   reset values, pending
                 written in two writes across a slot start, an access in   cleared, slots keep
                 the first cycle after reset                               their settings
``tap``          ``trst_n`` with ``tck`` stopped, Shift-IR within the      IDCODE, BYPASS, unknown
                 first five ``tck`` edges after release                    codes, MBIST status
``fifo_full``    ``llr_tready`` low until the FIFO fills, the next slot    held header has no side
                 but one arriving with a new modulation                    effect
``framing``      short, long and unterminated sets, short REs, flags       LLR count per slot,
                 inside an RE, early ``smp_tlast``, a start of slot after  zero bytes, counters
                 a whole RE (with the next entry busy and free)
``mbist_axil``   MBIST from AXI4-Lite in mid-traffic, a TAP start during   ports not ready, owner,
                 the run                                                   pass, traffic resumes
``mbist_tap``    MBIST from the TAP in mid-traffic, an AXI4-Lite start     as above, run survives
                 and a TAP reset during the run                            the TAP reset
``events_phase`` error events on both phases of ``ctl_clk``, a clear       exact counts, old value
                 meeting an event, a read and a write to one register in   on the read, ``ctl_clk``
                 one cycle                                                 aligned with the divided
                                                                           clock
================ ========================================================= ========================

``power_virus`` is the sustained workload. The specification's limit on it is
``lane_cycles_per_re`` = ``re_cycles`` x ``lanes`` of at most 32.32, that is one RE in
32 / ``LANES`` cycles with 1% allowance. Beyond the bench, sign-off runs the testbench on the
netlists, and our own scripts cover the scan shift through every chain, a four-state simulation
in which no control output is unknown after reset, the SINR latency, the floorplan rules and the
drop at 1.25 times the power-virus power. MBIST and the TAP are shown working in simulation on
the final netlist.

The release 1.1 patch adds twelve cases to ``ctl_reset`` in which the AXI4-Lite master is not
reset with ``ctl_rst_n``. A write to ``MBIST_CTRL``, ``ERR_CLEAR`` or ``COMMIT`` and a read are
offered together and held across the fall, which comes 1.1 core periods before edge 1, 2 or 3 of
the write's acceptance (edge 1 takes address and data, edge 2 does the write), and 0.3 periods
before edge 1, while a slot streams and a held weight header lets a slot open in the cycles after
the fall. The bench counts every handshake on the port and checks that nothing offered after the
fall acts, that a write taken before it acts once, and that each request still offered is taken
once after the release and answered once. Seven of the twelve cases fail on the 1.0 RTL.

All twelve runs pass on the RTL with assertions on. Sign-off's mutant and coverage runs on the
RTL give the rest of the table.

=============================================== ====================
Measure                                         Result
=============================================== ====================
bench runs passing                              12 of 12
``lane_cycles_per_re`` (16.000 x 2)             32.0
mutants caught over all modules                 28 of 30
further mutants caught in control logic         18 of 20
lines covered                                   98.4%
branches covered                                96.2%
=============================================== ====================

The table is of the RTL of release 1.0. On the mended RTL of release 1.2 and of the four-lane
slice, with the bench's later cases, all twelve runs pass at two and four lanes and the mutant check reads 27 of 30
and 18 of 20 (``r78-function``, and ``r82-function`` with the mend of review row E8): the four survivors below, and the reset of the ingress's
``extra_pending`` (the flag of a zero RE that waits for an entry), which a reset of two cycles or
more clears through the freed entries, so that no reset of the four-cycle minimum shows it.

The four surviving mutants of release 1.0 change nothing that the ports can show:

* a bit of the corr divider that changes the quotient only at e = 0, where corr is forced anyway
* a bit of the d-term queue that is never read once the feed of a set is cut
* a table read address bit that changes only while the read enable is low
* a weight write left pending through reset, which lands at an address that is rewritten before
  it is read

RTL freeze
----------

The RTL is frozen at commit ``6194f39``. The last change before the freeze came from the first
global route, where the clock-gating check from ``wgt_tvalid`` to the loader's beat gate missed
setup by 49.7 ps and the checks from the sample port to the ingress gates by 12 to 21 ps: those
gates now open on flops alone and the port's valid selects the new beat behind the gate (with
an assertion that every write lies inside its gate's opening). After the freeze an RTL change
needs a reason from a report, a review finding or a failing test, named in its commit.

One change came after the freeze, at commit ``6c04c79``. The whole sign-off run ``r19-signoff``
found output setup misses of -4.34 ns in the shift mode and -0.23 ns in the capture mode from
``ctl_rst_n`` to ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and
``axil_rvalid``. Those outputs were their flops gated with the control reset, and in test mode the
reset comes straight from its pin, so the pin had a combinational path to them. They now come
straight from their flops, which clear at the edge after the domain enters reset: edge 3 after
the pin falls, as the interface document's reset table already gave. Bench, coverage and mutants
pass on the changed RTL.

A second change followed from the whole sign-off run ``r37-signoff``. Its bench runs on the final
netlist start the flops from random values, and every run from the third seed failed with
``axil_bvalid`` high at core cycle 6: after power-up the five outputs showed their flops' start
values until ``ctl_rst_n`` had passed its synchronizer. Each output is now its flop ANDed with the
``ctl_rst_n`` pin, in every mode, and the handshakes inside the block use the flops, so that the
pin reaches no flop through these gates. The constraints give the path from the pin to the five
outputs no timing check. The pin's fall is asynchronous and the chip's AXI4-Lite master is reset
with it, and at its release the flops behind the gates are still held at 0, which the bench checks
at every release. A bound of one core period, as the other reset paths have, would leave these
outputs nothing once their output budget is taken, and the specification's limit allows no longer
bound. The bench now checks the five outputs from the first core edge of each run. Coverage
of 90% of lines and branches is checked in CI (``make test`` runs sign-off's coverage check on
every landing), together with the bench and the mutants.

A third change, at commit ``c010644``, mends four faults that cases added to the locked testbench
after release 1.1 found (review rows E1 to E4): the loader's place in the weight stream after a
core reset or an MBIST run, the slot whose start the ingress lost in such a reset, a start of slot
after a whole RE, and a second set for a group close behind the first. At ``21329d0`` the
ingress's beat registers and holding register take the port on every opening of their gates,
because the mend's start-of-slot check had lengthened the write decode that selected their D
inputs (``r74`` and ``r75`` after the tree). The slots that the loader must not resynchronize on
after a reset are chosen from the starts of slot that the ingress holds unmatched, and no longer
by the number of the last start alone (review row E6). At ``763daeb`` that choice is kept through
a second core reset or MBIST run while the loader has not opened a slot since the one before
(review row E8). At ``7833f51`` a number leaves the mask when the loader discards that slot's
first set, and a reset does not add the number of a slot whose first set the loader has already
taken (review row E9). At ``74e932b`` the loader keeps the numbers of the last two first sets
that came to its port through core resets and MBIST runs, and a reset does not add them (review
row E10). Releases 1.4 and 2.2 carry every one of these changes, release 1.3 all but the last,
releases 1.2 and 2.1 all but the last two, and release 2.0 all but the last three.

The outline is fixed at the freeze from the measured cell area: 9,881.9 um2 of standard cells
after the scan swap, at 52% of the free area and 2:1, gives a die of 273.186 x 136.350 um
(``FLOORPLAN_DIE_SIZE`` in ``flow/flow.mk``).

Release 1.1: the control reset from the pin's fall
--------------------------------------------------

In release 1.0 a write that the AXI4-Lite master still offered at ``ctl_clk`` edges 1 and 2
after ``ctl_rst_n`` fell could act, because the handshakes inside ``ctl_regs`` use the ready
flops and those clear only once the synchronized reset arrives. A write to ``MBIST_CTRL`` then
started a run, a write to ``ERR_CLEAR`` cleared counters, a ``COMMIT`` could hand its set to a
slot that opened in those cycles, and the same write was taken a second time after the release.
Release 1.0 asked the chip to reset its master with the pin, which a chip with sixteen slices on
one interconnect cannot do.

In release 1.1 the control reset is asserted one edge after the fall. The control instance of
``rst_sync`` has ``ASSERT_AT_FIRST_EDGE`` set, which adds a flop that samples the pin at every
``ctl_clk`` edge beside the two-flop synchronizer, and its output is

``rst = test_mode ? !rst_n : (!rst_n_synced || !rst_n_sampled)``

The sample flop takes a fall at edge 1, and at edge 2 every control flop is reset (the
AXI4-Lite channels, staging and committed settings, the pending flag and the command pulses in
``ctl_regs``, and the take toggle in ``wgt_loader``). A write that the block takes at edge 1
behind a low ready output would act at edge 2, where the reset wins. A write whose address and
data the port took before the fall acts at edge 1 at the latest, before the reset. The release is
unchanged: while the pin is low the synchronizer's output is low as well, because the pin stays
low for at least four ``ctl_clk`` cycles, so the sample's rise does not change the reset, which
ends at edge 2 after the rise.

We chose a sample flop over gating the handshakes or the reset logic with the pin itself. With
the pin in the reset logic, a fall inside the spread of the reset paths before an edge would
reset some control flops at that edge and the rest at the next, and a slot opening in between
could take a committed set that was partly reset. One flop decides the edge for the whole domain,
and no flop has an asynchronous reset, so the sample flop and every other flop stay in the scan
chains.

The pin reaches the sample flop, the synchronizer's first flop and the five output gates, as
listed under the crossings of the release 1.1 sign-off configuration. The sample flop is a
synchronizer of one stage. Only reset logic reads it, and its tightest reader, on ``clk``, takes
it one core period (889 ps) after the edge that took the pin, so it has that period less the
reset path to settle. A sample
still unsettled at edge 2 could leave some control flops reset at edge 2 and others at edge 3.
On the routed four-lane layout (``r64-final``, extracted, SS, mode func,
``make four-lane-reset-sample``) the sample has 570.7 ps to settle before its tightest reader, the
take toggle in ``wgt_loader`` on ``clk``, and 1,294.4 ps before the 115 control flops on
``ctl_clk``. We estimate the MTBF as exp(t / tau) / (T0 x f_clock x f_data) with f_clock of
562.5 MHz, T0 of 30 ps (the flop's setup and hold window in the SS Liberty, rounded up) and one
``ctl_rst_n`` fall per millisecond. At t = 570.7 ps that is 3.6e23 s at a tau of 10 ps (about a
fan-out-of-one inverter delay at SS), 2.0e15 s at 15 ps and 4.9e8 s (15 years) at 25 ps, and a
thousand times longer at one fall per second. The PDK gives no tau or T0, so these are estimates.
The risk stays below one failure in 1,000 years at one fall per millisecond as long as tau at SS
is below 21 ps. On the release 1.1 layout it was not measured (``runs/reset-sample.rst``). The two
edges are timed as follows.

* Assertion: in release 1.1 the pin's path to the sample flop falls under the bound of one core
  period (889 ps) that the constraints give every path from a reset pin. From release 1.2 on the
  chip launches the pin from a flop on ``ctl_clk`` in mission and MBIST modes, with a quarter of
  the ``ctl_clk`` period to the pin, and its paths to the sample flop, the synchronizer and the
  five handshake outputs are timed against ``ctl_clk`` (``eco/control-reset.patch``). From the sample flop through the reset
  gate to each control flop is an ordinary path on ``ctl_clk``, timed for setup and hold in every
  mode. The take toggle in ``wgt_loader`` runs on ``clk`` and takes the reset at the core edge
  between edges 1 and 2, so its path is timed over one core period, and that period less the
  path is the sample's time to settle there. It resets one core cycle ahead of the pending flag,
  which is harmless because the flag is cleared at edge 2 in any case. From release 1.2 the
  stream position registers of the loader and the ingress read the control reset on ``clk`` too,
  together with the core reset, with the same core period.
* Release: the reset ends when the synchronizer's second flop takes the pin, again an ordinary
  path on ``ctl_clk``. These two paths play the part of recovery and removal, which no flop here
  has.

The change is one flop and one gate. The released synthesis has an inverter, a NAND and an OA21
for the control reset, and the patched synthesis keeps the inverter and the NAND, has an OA31 in
place of the OA21, and adds the sample flop. It is applied to the 1.0 layout as a
functional ECO (``make release-1.1``), and the 1.0 RTL and flow stay as they were, so that
``make signoff`` still builds and signs off 1.0. The patch (``eco/release-1.1.patch``) holds the
RTL change, the bench scenarios that find the 1.0 behaviour, and the constraint comments.


Four-lane derivative
====================

The four-lane derivative is release 1.1 with ``LANES`` = 4 in ``walnut_llr_pkg``, on an outline
of its own. With four lanes one slice carries a whole carrier, so the chip needs eight slices
instead of sixteen. Function, number formats, port rules, registers and the error budget are
those of release 1.1. Only the ``LANES`` field of ``CONFIG`` differs, which reads 4, and the
streams run at twice 1.0's rates.

The derivative is built from a patched copy of the sources and the flow (``make
four-lane-source``): the release 1.1 patch, then ``four_lane/lanes.patch`` for the lane count and
``four_lane/floorplan.patch`` for the outline, the lane channels, the place of the SINR tables and
the logic power of the drop estimate. Every file of releases 1.0 and 1.1 stays as it is. The
derivative has its own locked sign-off limits. Its clocks, modes, uncertainties, port budgets,
drop limit, routing layers and macro power estimates are those of release 1.0, and its size
ceiling is 200,000 cells. Its goals are ``lane_cycles_per_re`` at most 32.32 and
``bench_re_throughput_mps`` at least 91.7 (M RE/s in the power virus). The limits hold no outline
goal yet.

Schedule and rates
------------------

Lane k computes layer k in a single pass of eight cycles. In cycle b of the pass the sample of beam
b is broadcast to all four lanes, and each lane multiplies it by its own weight. The sequencer
issues an RE when the ingress offers it, the previous RE has run for eight cycles and the LLR FIFO
has room, so an RE takes 8 cycles where it took 16.

The room in the FIFO is kept as credits. The sequencer holds one credit for every FIFO entry
(``beat_credit``, 256 after reset) and issues only while at least three are free, the most that
one RE can add. In the cycle after the issue it takes all of the RE's beats from the credits
(``re_beats``, two at 256QAM), and every beat that the egress pops returns one. The beats of REs
still in the lanes and the LLR generator are therefore counted, and the next issue, eight cycles
later at the earliest, sees them. A slot's last RE also needs a free slot end, as the interface
document gives in its section LLR stream.

=========================================== ============== ===================
Quantity                                    Derived        ``power_virus``
=========================================== ============== ===================
carrier load                                91.7 M RE/s
cycles per RE                               8              8.000
one slice at 1.125 GHz                      140.6 M RE/s   140.6 M RE/s
margin of one slice over the carrier        53%
slices per chip, one per carrier            8
=========================================== ============== ===================

Lane k reads only the two weight macros of layer k, and only the one of the RE's buffer. It reads
one 128-bit word at steps 1 and 5 of the RE, so each active weight macro is read in 2 of 8 cycles
and is free for the loader in the other 6. All four active macros are read in the same cycle. A
late group's write meets a lane read at most once and waits one cycle in the macro's write
register, as on 1.0, because writes to one macro are four beats apart and reads four cycles
apart. The ingress takes an RE's four beats in eight cycles, so the west port runs at half its
beat rate. The loader is unchanged at 9 or 10 cycles per set.

The LLR generator takes one layer every two cycles, as on 1.0. At four lanes that is exactly one RE
in eight cycles, so it is busy in every layer slot at every modulation, where at two lanes it was
idle half the time. Nothing in it stalls. It has no ready input, and the sequencer alone paces the
REs, so it cannot fall behind. Note that an RE's symbols are read from the generator's symbol bank
for the last time one cycle before the next RE's symbols overwrite it. A stage added in front of
the generator must keep that order.

Every RE gives 4 x Qm LLR bytes, packed across REs into 16-byte beats. Each beat is one write and
one read of both FIFO macros.

========= =========== ========== ==================== =====================
Order     Bytes per   Beats per  FIFO writes and      FIFO macro accesses
          RE          RE         ``llr_*`` beats per  per cycle
                                 cycle
========= =========== ========== ==================== =====================
QPSK      8           0.5        0.0625               0.125
16QAM     16          1          0.125                0.25
64QAM     24          1.5        0.1875               0.375
256QAM    32          2          0.25                 0.5
========= =========== ========== ==================== =====================

The east port is therefore busy at most a quarter of the cycles (256QAM), twice its rate at two
lanes. With ``llr_tready`` low, the 256-beat FIFO fills in 1,024 cycles at 256QAM (128 REs), and
the sequencer then holds the next RE.

The access rates of the power virus follow from these. The bench infers them from the port
traffic of its steady window, and its slot holds 128 sets and 200 REs (1,600 cycles at four
lanes). The window of 9,600 cycles holds six slots of REs but about 6.5 slots of weight beats, so
the two figures that follow the loader read above the whole-slot values.

=============================== ========= ================= =================
Access per macro and cycle      Derived   ``power_virus``   Two lanes (1.0)
=============================== ========= ================= =================
weight macro, active read       0.250     0.250             0.125
weight macro, loading write     0.160     0.173             0.080
SINR table, write               0.320     0.346             0.160
SINR table, read                0.125     0.125             0.062
LLR FIFO, write                 0.250     0.250             0.125
LLR FIFO, read                  0.250     0.250             0.125
=============================== ========= ================= =================

The ``power_virus`` column comes from the bench's power-virus run on the four-lane RTL in the
derivative's function check (``make four-lane-function``, run ``r62-function``). There the
bench's twelve runs, coverage and mutants pass. ``lane_cycles_per_re`` is 8.000 x 4 = 32.0
against 32.32, and the slice carries 140.6 M RE/s against the goal of 91.7.

Power
-----

At sign-off of release 1.0 the power virus drew 141.0 mW (``r53-release``), of which 106.1 mW lay
in the macros at their Liberty power plus the 6, 4 and 3 mW estimates. That leaves 34.9 mW of
logic. Nearly all of the macros' Liberty power is that of their clock pins, which does not depend
on the access rate, so we keep 106.1 mW for them at four lanes.

At four lanes every stream runs at twice 1.0's rate. The lanes and the LLR generator do twice the
work per cycle, and so do the loader, the SINR unit, the ingress, the sequencer, the FIFO control
and the egress. Only the control registers, MBIST, the TAP and the event counters keep 1.0's
activity, and they hold under 3% of the cell area. We therefore take twice 1.0's logic power,
70 mW, for the drop estimate. This errs high, because the clock tree grows with its sinks (a
quarter more) and not with the work.

===================================== ===================== =====================
Quantity                              1.0, ``r53-release``  Four lanes, estimate
===================================== ===================== =====================
logic                                 34.9 mW               70 mW
macros, Liberty power and estimates   106.1 mW              106.1 mW
total at the power virus              141.0 mW              176 mW
supply current at 0.7 V               201 mA                252 mA
power density                         3.79 W/mm2            4.12 W/mm2
===================================== ===================== =====================

Every figure of the four-lane column is an estimate, and the sign-off power of ``r64`` will
replace it.

Synthesized size
----------------

Synthesis of the four-lane RTL with the flow's settings gave 96,668 cells including the 12 macros
and 24,835.1 um2 (run ``r62-synth``, the same as the trial synthesis before it). The synthesis
report counts each macro at its Liberty area, 12,933.8 um2 for all 12, so the standard cells take
11,901.3 um2. The 1.0 design synthesized to 75,610 cells at two lanes (``r53-release``).

======================================= ========= ========== ========== ================
Unit                                    Cells     Area       Flip-flops After scan swap
                                                  (um2)                 (um2)
======================================= ========= ========== ========== ================
``cmac_lane``, each of four             10,559 to 1,315 to   1,024      1,390 to 1,447
                                        11,076    1,372
``llr_calc``                            14,346    1,686      1,018      1,760
``sinr_unit`` and its divider stages    14,310    1,873      2,091      2,025
``wgt_loader``                          7,612     921        1,334      1,018
``llr_gen`` without ``llr_calc``        3,897     510        852        572
``smp_ingress``                         2,954     376        647        423
``combiner_seq``                        2,561     263        113        272
``mbist_ctrl``                          1,045     118        51         122
``ctl_regs``                            774       91         116        99
``llr_buffer``                          731       87         103        94
``llr_egress``                          692       108        260        127
``event_counters``                      446       54         68         59
``jtag_tap``                            409       64         96         66
macro wrappers (MBIST select)           3,268     321        0          321
clock gates, synchronizers, top level   72        12         12         13
standard cells                          96,656    11,901     10,857     12,687
======================================= ========= ========== ========== ================

``sinr_unit`` alone is 5,911 cells and 776 um2, and its 15 divider stages add the rest. Of the
10,857 flip-flops, 78 run on ``tck`` and stay out of scan (76 of them the TAP's, with their
asynchronous reset). The scan swap makes every other flop an ``SDFHx1``, 0.073 um2 larger than the
``DFFHQNx1``, which gives the area after the swap. When the floorplan stage reads the netlist it
drops 1,122 cells without loads, 347 of them flops, so ``r62-floorplan`` swaps 10,432 flops.

Outline
-------

The outline follows the rule of the requirements, from the cell area after the scan swap at 52% of
the free area, 2:1 and snapped to rows and sites. The figures are those of ``r62-floorplan``.

========================================= ===============
Item                                      Area (um2)
========================================= ===============
standard cells after the scan swap        12,687.1
free area for them at 52%                 24,398.3
12 macros (outlines)                      13,202.1
2 um halos around every macro             4,220.5
keep-out, 30 x 30 um                      900
total                                     42,720.9
========================================= ===============

A 2:1 rectangle of that area is 292.30 x 146.15 um. Snapped to 5,373 sites and 533 rows inside a
1.08 um core inset, the die is 292.302 x 146.070 um (42,697 um2), and the cells take 52.1% of the
24,374.0 um2 that is free. The die is sized before the floorplan stage drops the cells without
loads, so the cells of the placed netlist stand at about 51.4% of the free area. The rule and the
method are those of 1.0. The core runs from 1.08 to 291.222 um in x and from 1.08 to 144.99 um in
y. This outline is fixed with the derivative's RTL freeze (``FLOORPLAN_DIE_SIZE`` in the patched
``flow/flow.mk``).

Arrangement
-----------

The arrangement is 1.0's with one channel per lane. The eight weight macros stand in one row along
the north, with their bottom at y = 54.624 um (on the M4 track grid) and their top at 138.624 um.
The 4.32 um of rows above them form the north strip, where the loader's input and header
registers stay under the north pins. The layers stand in the order 0, 1, 2, 3 from the west, and
the pairs stand back to back from the west core edge. The west macro of a pair is mirrored (MY) so
that its pins face east, its east macro is R0, and the lane's channel lies between them.

The channels are 19, 30, 28 and 19 um wide from the west (``FLOORPLAN_LANE_CHANNEL``, one width
per position). Together they take the 96 um that this outline leaves. The four pairs take
229.76 um of the 290.142 um core, and the remaining 60.38 um hold the LLR FIFO column (16.72 um),
the SINR tables (8.36 um), three 2 um halos and 29.3 um of rows east of the tables. Between the
2 um halos the outer channels have 15 um of rows, channel 1 26 um and channel 2 24 um. In
``r79-floorplan`` the west macros stand at x = 1.08, 53.52, 116.96 and 178.40 um and the east ones
at 36.80, 100.24, 161.68 and 214.12 um, all at y = 54.624 um, so the channel centres are at
x = 27.30, 85.24, 147.68 and 204.62 um.

The inner channels are wider because the placer draws the ingress, the SINR unit and the
sequencer into channel 1 and the loader into channel 2 (see First layout). Channel 1 is the widest:
at 20, 28, 28 and 20 um it held 56.3% after placement and 65.4% on the final database of ``r76``,
the tree and the hold buffers at the weight macros' pins adding about 180 um2 there, while
channel 0 held 38.6%. One um from each outer channel gives channel 1 two more (``r79``).

A lane is 1,390 to 1,447 um2 after the scan swap and about 1,500 um2 once the timing repair has
sized it. At 65% an outer channel holds 874 um2 and an inner one 1,310 um2, so a lane does not
fit in its channel. Each lane takes its channel and the foot of the south band below its pair,
where the sample broadcast arrives. The south band holds the ingress at the west, the sample bus
to the four channel feet, the sequencer, the SINR unit, the LLR generator toward the east, and the
control, MBIST and TAP logic by the south pins. The LLR FIFO column stands east of pair 3,
mirrored so that its pins face east, with the upper macro below the keep-out.

The SINR tables stand on the south core edge with their halo against that of the FIFO, R0 with
their pins west. At x = 251.56 to 259.92 um they lie 5.4 to 13.8 um east of the last bump column
(x = 246.15 um), about where 1.0's tables stand against their column. No rows lie between the
FIFO and the tables. The 29.3 um of rows east of them (x = 261.92 to 291.222 um) hold the egress
by the east pins and the east end of the LLR generator.

All coordinates are in um from the die's south-west corner. Rows are those of ``r62-floorplan``
where the region has not changed. The channels' rows are approximate (the width between the halos
times 84 um), and so are the east region's, whose 29.3 um strip replaces the two strips of 14.5
and 14.8 um. ``r64-place`` measures them.

============= ================= =============== ============================= ===========
Region        x                 y               Contents                      Rows (um2)
============= ================= =============== ============================= ===========
keep-out      262.302 to        116.07 to       no cells, no M1 to M7         0
              292.302           146.07
north strip   1.08 to 262.302   138.624 to      loader input and header       1,351.9
                                144.99          registers
weight row    1.08 to 230.84    54.624 to       eight weight macros, pair k   0
                                138.624         MY and R0
channels 0    17.80 to 37.80,   54.624 to       lane k (word register, beam   about 1,344
and 3         194.12 to 214.12  138.624         select, multipliers), its     each
                                                macros' MBIST select
channels 1    71.24 to 99.24,   54.624 to       the same, and shared units    about 2,016
and 2         132.68 to 160.68  138.624                                       each
south band    1.08 to 230.84    1.08 to         lane feet, ingress, sample    11,915.1
                                54.624          bus, sequencer, SINR unit,
                                                LLR generator, loader,
                                                control, MBIST, TAP
LLR FIFO      230.84 to 247.56  29.76 to 71.76, low and high macro, MY        0
                                71.808 to
                                113.808
SINR tables   251.56 to 259.92  1.104 to        buffer 0 and buffer 1, R0     0
                                34.704, 34.752
                                to 68.352
east region   230.84 to 291.222 1.08 to 116.07  FIFO control, LLR packing,    about 4,420
                                                egress, part of ``llr_calc``
pocket        230.84 to 262.302 116.07 to       loader logic, west of the     663.8
                                138.624         keep-out above the FIFO
============= ================= =============== ============================= ===========

The rows add up to about 25,070 um2, so the 12,687.1 um2 of cells fill them to 50.6% on average.
As an estimate, if the placer puts the same cells in each channel as in ``r62-cts``, the channels
would stand at about 51%, 55%, 50% and 55% after the tree, and the other regions as in ``r62``. The
pocket lies in no region of the placement report, so only the core's utilization covers it.

If a region passes 65% at placement, the floorplan is redrawn, and the floorplan check holds the
final database to the same 65%. At 65% the south band holds 7,745 um2, the east region 2,875 um2
and the north strip 879 um2.

First layout
------------

The first layout (run ``r62``) had four 24 um channels, channel k at x = 17.80 + 57.44k to
41.80 + 57.44k um, and the tables 14.5 um of rows east of the FIFO's halo. Its placement
(``r62-place``) gave 96,465 cells in 12,607.5 um2, SLVT 2.7% and a setup WNS of +14.7 ps at SS on
the placement's estimate. The pocket, the core and the tree's database (``r62-cts``) were measured
with the region report's own procedure, which counts the tap cells.

============= =========== =========== ============= =============
Region        Cells at    Rows (um2)  Density,      Density,
              placement               ``r62-place`` ``r62-cts``
              (um2)
============= =========== =========== ============= =============
channel 0     605.9       1,678.3     36.1%         40.5%
channel 1     967.5       1,673.8     57.8%         66.7%
channel 2     934.7       1,673.8     55.8%         60.8%
channel 3     683.2       1,678.3     40.7%         43.8%
north strip   222.0       1,351.9     16.4%         17.8%
south band    6,777.0     11,915.1    56.9%         59.0%
east region   2,195.9     4,422.6     49.7%         52.5%
pocket        382.4       663.8       57.6%         60.1%
core          12,768.4    25,057.5    51.0%         not measured
============= =========== =========== ============= =============

The placer did not split the units as planned. Most of each lane sat in the band below its pair
(72%, 62%, 84% and 66% of lanes 0 to 3, and another 31% of lane 1 below pair 0). A quarter of
lanes 0 and 3 and 6% of lanes 1 and 2 sat in their channels, the word registers among them.
Channel 1 held the ingress, the SINR unit and the sequencer instead (320, 248 and 117 um2), and
channel 2 the loader (547 um2), so the ingress sat near x = 95 um and not at the west end of the
band. The LLR generator sat east of pair 3, with 285 um2 of it and 85 um2 of the FIFO control in
the pocket, which is why the pocket read 57.6%.

No region passed 65% at placement, but the densities grow after it. On 1.0 the fullest channel
went from 54.4% at placement (``r50-place``) to 61.4% on the final database (``r50-final``), and
the tree alone took channel 1 of ``r62`` from 57.8% to 66.7%. The final database would fail the
floorplan check there, so the channels were redrawn as given in Arrangement.

Pins
----

The pins keep 1.0's sides, with 1 um of clearance from the macros' halos and the keep-out.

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

Timing plan
-----------

Clocks, uncertainties, derates and port budgets are those of release 1.0. Three groups of paths
change with four lanes, and we plan them from the start.

The weight port stays the tightest path. Its input delay is 489 ps, which leaves 373 ps inside
after the 27 ps uncertainty. On 1.0 it closed at +4.5 ps (``wgt_tvalid`` to
``u_wgt_loader/beat_data[23]``, the block's worst setup path). ``wgt_tvalid`` selects the new
beat in every beat register, so the span of those registers sets the path. The north pins may
spread over 261 um of the edge against 242 um on 1.0, and the loader's first stage stays in the
north strip right under them.

The sample broadcast carries one sample a cycle to every lane. It has two register stages. The
sequencer's beam select takes the sample from the ingress's RE double buffer (``u_smp_ingress``
entry registers, at the west end of the band) into ``lane_sample_i`` and ``lane_sample_q`` in
``u_combiner_seq``. From there the sample goes to the stage 1 registers ``sample_i`` and
``sample_q`` of every ``g_lane[k].u_cmac_lane``. ``lane_beam``, ``lane_valid``, ``lane_first``
and ``lane_last`` travel with it, and ``lane_beam`` also drives the four-way beam select of 32
bits in front of ``weight_i`` and ``weight_q`` in every lane, so it is the heaviest of these nets.
From the west end of the band to lane 3 is about 230 um. Each stage has 889 ps less 27 ps of
uncertainty, and the 5% derate on the path leaves about 820 ps for clock to output, wire and
setup. Where the placer puts the sequencer decides how the span splits between the two stages. In
``r62-place`` and ``r64-place`` the ingress and the sequencer sat near x = 85 to 110 um, in
channel 1, which shortened the span to about 100 um on either side. The sample port then had the
block's worst setup path, ``smp_tuser[1]`` into ``u_smp_ingress/g_entry[0].g_beat[1].beat_value[16]``
at +7.5 ps on ``r64``, because its 72 input pins stand at y = 44.8 to 51.6 um on the west edge and
the beat registers some 70 um east of them. From releases 1.2 and 2.0 the beat registers and the
holding register take the port on every opening of their gates, where their entry is free or
waits for that beat, so the write decode, which depends on ``smp_tvalid`` and ``smp_tuser``, no
longer selects their D inputs, and the pins reach them through wire and buffers alone.

The global placer puts the ingress next to the sequencer because the RE buffer's 512-bit output
outweighs the 72 pins of the port. In ``r65`` to ``r67`` the place stage kept the ingress by the
pins, and from ``r68`` on that guide is off (``INGRESS_GUIDE = 1`` in the derivative's
``config.mk`` turns it on) and the ingress stays in channel 1. The guide, after global placement, moves every ingress cell into a box at the west end of the band under
the west weight macro, holds them there and places the rest again from where it stands. The
cells are cut by x into columns of equal count, about 2 um wide, and each column is spread over
the box's height by y, so that each cell keeps its order in x and, within its column, in y (``flow/scripts/ingress_guide.tcl`` in
the derivative's floorplan patch). The box is 36 um tall under the macro's halo and as wide as
45% of its rows need (x = 2.1 to 28.3 um, y = 16.6 to 52.6 um). In ``r65`` the cells were scaled
by position into a box of 55% (x = 2.1 to 27.8 um, y = 22.6 to 52.6 um), which kept the
ingress's dense middle: its core reached 94% after the tree, and the router stalled there.
Ranked in x and y alone (``r66``), one 7.5 um window of the box still held 78% at placement. A placement region
would do the same directly, but the installed placer counts every tap cell of the die as fixed area
inside a region (844 um2 in a box of 785 um2) and diverges (``GPL-0307``). The 512-bit bus to the
sequencer is then the first broadcast stage's long span, and lane 0 gives the box the west end of
its foot. ``scripts/port_paths.tcl`` (``make four-lane-port-paths``) reports the worst slack of each
port group and of both broadcast stages.

Each lane's weight read stays inside its channel. The read request leaves the sequencer's
``read_layer``, ``read_buffer`` and ``read_address`` registers in the band, passes the loader's
choice between read and write, and must reach the macro 55 ps (50 ps and the 10% derate) before
the edge, which leaves it 807 ps after the uncertainty. The word then comes out 240 ps after the
macro's clock (218 ps and the 10% derate) and passes the slot select on ``word_buffer`` into the
lane's ``weights`` register, loaded on ``word_load``. That leaves 889 - 27 - 240 = 622 ps, and
about 590 ps after the 5% derate on the path, across at most 28 um of channel. At two lanes the
same word also passed a pass select, which four lanes remove. In ``r62-place`` the 128 word
registers of every lane sat in its channel (at y = 68 to 89 um on average), and most of the rest
of the lane in the band below, so the path from the word register through the beam select is the
one that runs down into the band.

Clock plan
----------

The tree is 1.0's, described in the section Clock tree: one tree from the ``clk`` pin with a
``BUFx12`` root and ``BUFx12`` buffers, ``ctl_clk`` made by the ICG as one more ``clk`` branch, the
macros' clock pins hung on buffers of their own at the leaf level, and the same hooks and settings
in ``flow/backend.mk`` and ``flow/scripts/cts_*.tcl``.

====================================== ============== ==============
Clock sinks                            1.0            Four lanes
====================================== ============== ==============
scan flops on ``clk`` and ``ctl_clk``  8,326          10,432
flops on ``tck``                       78             78
clock gates (ICG)                      22             22
macro clock pins                       14             14
====================================== ============== ==============

There are a quarter more registers, spread over a die 7% larger in each direction. On 1.0 the
registers' mean arrival was 357 ps at SS with 10 buffer levels from the pin to most registers. With
the same settings the third layout's tree had 12 levels and 405 ps. Sink clustering fills each leaf
to about the same size, so four lanes give about a quarter more leaves, which may need one more
level above them. We therefore expect 360 to 410 ps. The port budgets are taken from the registers'
mean arrival, so a deeper tree does not take from them. It costs the 5% derate on longer clock
paths below the common point, more clock power and more spread at the port registers, which
sign-off holds to 44.5 ps (1.0: 18.4 ps).

On ``r64`` three ``llr_`` port registers by the east pins arrived 60 ps after the mean at SS
(44.45 ps allowed). The tree builder had left their level-6 branch buffer,
``clkbuf_6_56_0_clk_regs``, beside its parent at (211.2, 123.5) um, and its net ran 136 um to
twelve leaf buffers and three macro clock buffers around the egress. That one stage took 81 to
96 ps against 22 to 36 ps for the others. From ``r65`` on, the tree stage moves every branch
buffer of the register tree whose loads' centre lies more than 40 um from it to that centre, so
that the long wire is its input with one load (``flow/scripts/cts_post.tcl`` in the derivative's
clock patch). On the routed database a round of threshold swaps then takes the clock buffers of
any port register still more than 65% of the limit after the mean to SLVT, leaf first, without
costing setup (``flow/scripts/clock_skew_eco.tcl``). On ``r64``'s database that round alone
brought the worst register from 59.7 to 31.3 ps at SS and from 53.8 to 44.0 ps at FF.

Power grid and drop
-------------------

The grid starts as 1.0's, given in the section Power grid and IR drop, with no change of layer,
width or pitch. The bump array is centred on the die, with columns at x = 46.15, 96.15, 146.15,
196.15 and 246.15 um and rows at y = 23.0, 73.0 and 123.0 um. That is 15 bumps, 8 VDD and 7 VSS,
as on 1.0's smaller die, and none stands over the keep-out.

=================================== ================ ================
Quantity                            1.0, 141.0 mW    Four lanes,
                                                     176 mW estimate
=================================== ================ ================
current per VDD bump                25.2 mA          31.4 mA
current per VSS bump                28.8 mA          35.9 mA
the same at 1.25 times              31.5, 36.0 mA    39.3, 44.9 mA
=================================== ================ ================

Every bump carries a quarter more current than on 1.0, and the power density is 9% higher. The
channel centres lie 18.4 um west, 10.9 um west, 0.5 um east and 8.0 um east of their nearest
column. The 16 um pads of the columns at 146.15 and 196.15 um cover 16 um of channel 2 and half
of channel 3, that at 96.15 um 11 um of channel 1, and the pad at 46.15 um ends just east of
channel 0. In ``r62-place`` most of each lane sat in the band, where the bump row at y = 23.0 um
and the five columns reach it, so the channels' offsets matter less than the plan assumed.

Scaled by power alone, 1.0's sign-off drop (VSS 1.83%, VDD 1.58% at the power-virus power, against
the specification's 2.4%) becomes VSS 2.29% and VDD 1.97% at 176 mW (2.86% and 2.47% at 1.25 times,
against 3%). That scaling holds only where the layout is like 1.0's. 1.0's worst points lay on the
SINR tables, 6.3 to 14.6 um east of the last bump column, and the tables now stand 5.4 to 13.8 um
east of theirs, so the scaling should hold there. In ``r62`` they stood 19.9 to 28.3 um east, 24.6
to 60.1 um from their nearest bumps, which is the geometry of 1.0's first layout (31 um east of the
column). That layout read VSS 3.33% at the tables on a weaker grid and 1.71% without their power.
The tables' share there, about 1.5 points, on top of the scaled drop would have put ``r62`` well
above 3.5% against 2.4%, so the tables were moved against the FIFO's halo.

The placement's drop estimate of ``r62-place`` read VDD 4.09% and VSS 3.95% at 1.25 times on
55 mW of logic, with its worst points on loader logic in channels 3 and 1 and not at the tables.
The record of the drop estimate's trace shows why it reads high. Each of the estimate's three SRAM
runs also carries the idle logic's clock and leakage power (9.65 mW at the slow corner on 1.0,
12.1 mW at four lanes), and scaling those runs by their ratios less one counts that power 5.31
more times. On 1.0's placement the recount makes 2.04 of the 3.38 points on VDD and 1.40 of the
3.29 points on VSS, and it moves the worst points from the SINR tables to clock gates of the
loader and the LLR generator. With the recount taken off and each feed point of the sign-off
configuration fed as its own source, the estimate reads VDD 1.84% and VSS 2.23% on 1.0's
placement, against 1.97% and 2.28% at sign-off at the same table nodes, and VSS 2.99% at table 0
on ``r62-place``, which confirms the move of the tables. That correction was not in the place
stage of ``r64``, whose estimate (70 mW of logic) still carried the recount. From ``r65`` on the
derivative's place stage has it (``flow/scripts/ir_estimate.tcl`` in its floorplan patch, 1.0's
script unchanged). On ``r65-place`` it reads VDD 2.28% and VSS 3.63% at 1.25 times, the worst
points at an egress register and the LLR generator's capture gate east of the tables. It still
charges 70 mW of logic at the slow corner, where sign-off measured 56.5 mW on ``r64``, and puts
that power on the design at one activity, so it reads high on the clock gates.

The grid is sized from the current map of the placed design (``r64-place``), and the derivative's
drop at sign-off decides whether straps change. A grid change comes before the final route, as on
1.0, so that timing is signed off on the netlist routed after it.

What has run
------------

For the derivative, the function check on its RTL (bench, coverage and mutants, ``r62-function``)
has run. Run ``r62`` went from synthesis to global route with the first floorplan, where the
router's pin access crashed during the setup repair, and its figures above are measured. They led
to the present channels, the place of the tables and the logic power of the drop estimate. Run ``r64``, from a clean clone with those changes, is the
derivative's first full pass, and its figures are given in the run record of the four-lane first
pass: 162.8 mW at the power virus (106.3 mW in the macros, so 56.5 mW of logic against the
70 mW estimate), a drop of VDD 2.49% and VSS 2.83% at 1.25 times, regions up to 63.0% on the
final database, and setup +7.5 ps and hold +4.9 ps in every mode. It is not signed off: the port
skew of three egress registers (59.7 ps against 44.45 ps) and the Liberty check of its views miss.
The closure changes above (the ingress by the west pins, the tree's taps at their loads with the
swap round, the measured output arcs and the corrected drop estimate) went into the release run
``r65``, which matched its trial to global route and stopped in detailed route with 65 router
markers in the ingress box. ``r66`` and ``r67`` spread the ingress over a larger box and were
judged before routing; with the box, lane 0's paths and the sample inputs' hold delays cost more
than the sample port gained. ``r68`` went back to the first pass's placement with the other
changes and ran to sign-off: the port skew (21.6 ps at SS) and the Liberty check (within 0.13 ps)
pass, setup is +2.1 ps and hold +3.3 ps, and VSS drops 3.21% at 1.25 times, a miss at two clock
buffers that the tap step left at the ends of their rows' rails. With the tap step fixed and the
global route's pin access left out after a crash of the tool (``r71``), VSS drops 2.75% and setup
missed by 1.6 ps on the sample port; the ECO's slower clock cells for that port's early register
closed it (``r73``: setup +10.7 ps, hold +2.8 ps, VDD 2.41% and VSS 2.75% at 1.25 times), and the
sign-off command with ``--release`` was run on that layout. That layout carries the RTL before
the stream mend. ``r76`` was the first layout of the mended RTL and missed channel 1's density
(65.4%). ``r79`` carries the mend of review row E6 and channels of 19, 30, 28 and 19 um (setup
+18.4 ps, hold +3.6 ps, VDD 2.41% and VSS 2.91% at 1.25 times, channel 1 at 63.1%) and passes the
sign-off command under ``--release`` (``runs/stream-mend.rst``). The record of the closure gives the figures. The rows marked approximate above
are the plan's and stand as written.


Error budget
============

The fixed-point chain is measured against floating-point MMSE detection by ``make model-check``
(``model/check_float.py``). For each modulation it draws 150 random 8 x 4 channels with
independent complex Gaussian entries at each of four SNR points and sends 24 REs of random QAM
symbols with noise through each channel. The MMSE weights and the d terms are computed in
floating point, quantized into the block's formats with ``NOISE_VAR`` and d scaled as the
interface document requires, and run through the integer model. The floating-point reference
uses the exact SINR and bias factor and max-log LLRs in the same output units.

For every layer we compare the SINR that the scale code stands for, the bias factor
(1 + corr / 256) * (1 - e), the LLRs before saturation of every bit whose floating-point LLR is
at most 127 in magnitude, and the hard decisions. Layers with a saturated scale or correction, or
an MSE of one or more, are left out, and so are REs with a clipped sample, because clipping is
the front end's error. The script fails when an error leaves its bound.

The steps of the formats give the following contributions, independent of the channel.

======================== ============================ =============================================
Source                   Step                         Effect
======================== ============================ =============================================
symbol y                 2^-12, rounded               at most 2^-13 per dimension, about 80 dB
                                                      below a unit-energy symbol
A12                      integer, rounded             at most 0.16% of the level spacing (256QAM)
KA                       2^-16 of 4A, rounded         at most 3.2 x 10^-5 of the scale (KA[2])
MSE e16                  2^-16, truncated             SINR high at high SINR, see below
bias correction corr     2^-8, truncated              c low by less than 2^-8
scale mantissa           four bits, truncated         scale low by less than 1/16, that is
                                                      0.28 dB, never high
scale range              1/16 to 3968                 zero LLRs below SINR of -16.6, -13.1, -9.9
                                                      and -6.9 dB, scale saturated above 31.6,
                                                      35.1, 38.2 and 41.3 dB (QPSK to 256QAM)
LLR                      0.25, rounded half up        at most 0.125, clamped at 31.75
======================== ============================ =============================================

Every point of the run passes. SNR is that of one layer's symbols at one beam, SINR is the
median over the point's layers, and the LLR errors are in output steps of 0.25.

====== ==== ====== ==== ================ ===== ========= ========= =======
Order  SNR  SINR   Left SINR error       Bias  LLR error LLR error Agree
       (dB) median out  (dB)             error max       rms       (%)
            (dB)                         (%)   (LSB)     (LSB)
====== ==== ====== ==== ================ ===== ========= ========= =======
QPSK   -5   2.7    7.7% -0.265 to -0.001 0.288 3.37      0.64      99.183
QPSK   0    7.0    0.0% -0.260 to -0.002 0.345 7.62      1.40      99.837
QPSK   5    11.8   0.0% -0.261 to -0.001 0.382 7.73      2.38      99.997
QPSK   10   16.9   0.0% -0.252 to 0.004  0.385 6.96      3.25      100.000
16QAM  5    12.0   0.0% -0.247 to -0.001 0.369 7.27      1.35      99.727
16QAM  10   16.7   0.0% -0.262 to 0.003  0.384 8.00      2.11      99.963
16QAM  15   21.5   0.0% -0.256 to 0.013  0.392 7.34      2.48      99.998
16QAM  20   26.6   0.0% -0.261 to 0.084  0.389 6.73      3.81      100.000
64QAM  10   16.9   0.0% -0.261 to 0.006  0.385 7.96      1.41      99.582
64QAM  15   21.7   0.0% -0.258 to 0.026  0.391 8.82      1.90      99.951
64QAM  20   26.7   0.0% -0.247 to 0.084  0.390 8.59      2.64      99.999
64QAM  25   31.7   0.0% -0.310 to 0.407  0.327 7.44      2.73      100.000
256QAM 15   21.7   0.0% -0.260 to 0.023  0.389 8.14      1.30      99.531
256QAM 20   26.7   0.0% -0.247 to 0.041  0.389 7.74      1.64      99.913
256QAM 25   31.6   0.0% -0.317 to 0.248  0.310 8.27      1.96      99.996
256QAM 30   36.7   0.5% -0.407 to 0.307  0.128 7.74      2.60      100.000
====== ==== ====== ==== ================ ===== ========= ========= =======

The truncated scale mantissa sets most of the SINR error, and the LLRs come out about 2% low on
average (a mean SINR error of about -0.1 dB). The steps of d and of the MSE widen the range at
high SINR. Hard decisions differ from floating-point max-log only where the floating-point LLR is
below 1.7 LSB.

Four weaknesses are known and left as they are.

* Low SINR. corr saturates at 255 once the MSE reaches 0.498 (a SINR of 0 dB and below), so the
  bias factor stays at 1 + 255/256 and the LLRs come out too small. They are 0.8 times the right
  value at a SINR of -1.8 dB, 0.6 times at -3.7 dB and 0.4 times at -6 dB. These layers are the
  7.7% left out for QPSK at -5 dB SNR.
* High SINR. Truncating p to e16 raises the SINR by up to 0.07 dB at 30 dB, 0.24 dB at 35 dB and
  0.79 dB at 40 dB. The positive SINR errors at the highest SNR points come from it.
* No bias removal above a SINR of about 24 dB, because corr is truncated to steps of 1/256 and
  reads 0 there. The bias left is below 0.4%, as the bias column shows.
* A value of qs = 16 gives the scale code 0x00, which stands for zero, so those LLRs are zero
  instead of using the smallest scale of 1/16. This is harmless.
