====================
Walnut-LLR interface
====================

The block has three AXI4-Stream ports on ``clk`` (samples in, weights in, LLRs out), an AXI4-Lite
slave on ``ctl_clk``, an IEEE 1149.1 TAP on ``tck`` and the scan ports. Every input is sampled on
the rising edge of its clock, and every output comes from a flop or a constant, so no output
depends on an input in the same cycle. ``tdo`` is the one output that changes on a falling edge.
The arithmetic behind the LLR values is the specification's.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctl_phase``
     - in
     - 1
     - clk
     - phase of the chip's divided clock, high in the core cycle after each of its rising edges
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``smp_tdata``
     - in
     - 64
     - clk
     - two beams a beat
   * - ``smp_tvalid``, ``smp_tready``
     - in, out
     - 1
     - clk
     - sample handshake
   * - ``smp_tlast``
     - in
     - 1
     - clk
     - last beat of the slot's last RE
   * - ``smp_tuser``
     - in
     - 4
     - clk
     - [0] start of symbol, [1] start of slot, [2] slot number bit 0 (buffer), [3] slot number
       bit 1
   * - ``wgt_tdata``
     - in
     - 128
     - clk
     - weight set beats
   * - ``wgt_tvalid``, ``wgt_tready``
     - in, out
     - 1
     - clk
     - weight handshake
   * - ``wgt_tlast``
     - in
     - 1
     - clk
     - last beat of a set (beat 8)
   * - ``llr_tdata``
     - out
     - 128
     - clk
     - sixteen LLR bytes a beat
   * - ``llr_tvalid``, ``llr_tready``
     - out, in
     - 1
     - clk
     - LLR handshake
   * - ``llr_tlast``
     - out
     - 1
     - clk
     - beat holding the slot's last LLR byte
   * - ``axil_awaddr``, ``axil_araddr``
     - in
     - 12
     - ctl_clk
     - byte address
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
     - ctl_clk
     - write address handshake
   * - ``axil_wdata``
     - in
     - 32
     - ctl_clk
     - write data
   * - ``axil_wstrb``
     - in
     - 4
     - ctl_clk
     - byte strobes
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
     - ctl_clk
     - write data handshake
   * - ``axil_bresp``
     - out
     - 2
     - ctl_clk
     - always OKAY (0)
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
     - ctl_clk
     - write response handshake
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
     - ctl_clk
     - read address handshake
   * - ``axil_rdata``
     - out
     - 32
     - ctl_clk
     - read data
   * - ``axil_rresp``
     - out
     - 2
     - ctl_clk
     - always OKAY (0)
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
     - ctl_clk
     - read data handshake
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - tck
     - IEEE 1149.1
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tdo``
     - out
     - 1
     - tck
     - changes on the falling edge of ``tck``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - both 0 in functional and MBIST operation
   * - ``scan_in``
     - in
     - 16
     - shift clk
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     - shift clk
     - scan chain outputs, tied low in the RTL and stitched in the layout


Sample stream
=============

An RE is four beats, and beat b (0 to 3) of an RE carries beams 2b and 2b + 1.

====================== ================================
Bits                   Content
====================== ================================
``smp_tdata[15:0]``    I of beam 2b
``smp_tdata[31:16]``   Q of beam 2b
``smp_tdata[47:32]``   I of beam 2b + 1
``smp_tdata[63:48]``   Q of beam 2b + 1
====================== ================================

The flags ``smp_tuser[1:0]`` are given on the first beat of an RE and must be 0 on the other
three. A start of slot implies a start of symbol. The slot number ``smp_tuser[3:2]`` is given on
the first beat of every RE and ignored on the others. The ingress takes the slot number at the
start of slot, and the REs after it repeat it. ``smp_tlast`` is set on the fourth beat of the
slot's last RE.

A beat with ``smp_tuser[0]`` or ``smp_tuser[1]`` set always starts a new RE. Otherwise the beat
after the fourth beat of an RE starts the next RE. The subcarrier count is zero at a start of
symbol and goes up by one with every RE, including malformed ones. The RE's group index is
floor(subcarrier / (12 * G)), where G = ``GROUP_SIZE`` + 1 is the slot's group size in PRBs.

Between a slot's ``smp_tlast`` and the next start of slot, beats are discarded without LLRs and
without a count. A slot may be as short as one RE, because each RE waits until its own slot owns
the weight buffer (see below).


Weight stream
=============

A set is nine beats and carries the weights and d terms of one group. Beat 0 is the header.

===================== ==============================================================
Header bits           Content
===================== ==============================================================
``[16k+15:16k]``      d term of layer k, k = 0 to 3
``[70:64]``           group index
``[72]``              slot number bit 0, the buffer
``[73]``              slot number bit 1
``[74]``              first set of its slot
other bits            0, ignored
===================== ==============================================================

Beats 1 to 8 are word-major. Beat 1 + j (j = 0 to 3) is word 0 (beams 0 to 3) of layer j, and
beat 5 + j is word 1 (beams 4 to 7) of layer j. In word w, beam 4w + i has its I weight at
``[32i+15:32i]`` and its Q weight at ``[32i+31:32i+16]``. ``wgt_tlast`` is set on beat 8.

The block uses the noise variance and the d terms only through their product, which is the MSE.
The estimator must therefore scale both. ``NOISE_VAR`` holds the noise power multiplied by a
power of two so that it lies in (0x1000, 0x2000], and each d term is sent as
d = round(MSE x 2^28 / ``NOISE_VAR``), which fits its u16 format. An MSE of one or more can be
signalled only with ``NOISE_VAR`` above 0x1000. Without this scaling the SINR can be off by
several dB.

The estimator sends each slot's sets together and in slot order, and sets the first-set flag on
the first set of every slot. A group may be sent again in its slot, and the later set replaces
the earlier one. A group's set must come before the group's first RE would wait for it, since the
ingress holds that RE until it does.
``wgt_tready`` is registered, so the loader may leave one idle cycle per set, and a set takes 9
or 10 cycles at full rate.


LLR stream
==========

Each RE gives 4 * Qm bytes: layer 0's bits b0 to b(Qm - 1), then layers 1, 2 and 3, with Qm = 2,
4, 6 and 8 for QPSK, 16QAM, 64QAM and 256QAM. A byte is the LLR in s8 with 2 fraction bits, from
-127 to +127, and a positive value means the bit is 0. The bytes of a slot are packed
contiguously, byte 0 of the slot in ``llr_tdata[7:0]`` of its first beat, so an RE may straddle
two beats. The beat holding the slot's last byte has ``llr_tlast`` = 1 and is zero above that
byte, and the next slot starts in a new beat.

For example, a 64QAM slot of five REs gives 120 bytes in eight beats. RE 1 starts at byte 8 of
beat 1, and beat 7 carries bytes 112 to 119 in its low half, zeros in its high half and
``llr_tlast`` = 1.

Once ``llr_tvalid`` is high, it stays high with ``llr_tdata`` and ``llr_tlast`` unchanged until
the handshake. The only exceptions are a core reset and the start of an MBIST run, which drop
``llr_tvalid`` without a handshake and lose the beat.

The LLR FIFO holds 256 beats, of which at most eight may close a slot. An RE enters the combiner
only when the FIFO has three free beats, the most that one RE can add. An RE that ends a slot
also waits while eight slot ends are in the FIFO, which slows only slots of a few REs while
``llr_tready`` is low.


Slots and buffers
=================

Slot numbers count up by one, modulo 4, from each slot to the next on both streams, and slot n
uses buffer n mod 2. The count may start anew after power-up, and after a reset or an MBIST run
at a number that no slot unfinished at the reset has (counting on always qualifies). The block
tells slots apart by their numbers alone, so other numbering is outside this interface. A set
whose slot number equals the previous set's belongs to the
current slot and is taken, also while that slot's REs are being combined. A set with a
different slot number opens a new slot. Its header is taken, and the slot opens at the core edge
at which ``wgt_tready`` rises again. That is normally the next edge, or, when the header has to
wait for the new slot's buffer, the edge after the buffer is released.

When a slot opens, it takes the committed settings if a commit is pending, which clears the
pending flag, and also when it is the first slot after a core reset or an MBIST run. ``ACTIVE``
records every such take. Otherwise the slot keeps the settings of the slot before it. The first
set of the new slot also closes the previous slot, once every set that started before it has
ended and has its SINR entry. From then on, a group of the closed slot that never arrived
complete counts as bad.

A buffer is released when the LLR generator has finished the slot's last RE, that is the RE with
``smp_tlast``. The buffer then holds no group at all. A set of the current slot that arrives after
its buffer was released is discarded.

A later set for a group of the current slot replaces the earlier one, and its header clears the
group's valid and bad bits. Every RE still waiting for the group when that header is taken, and
every RE whose first beat is taken after the header, gets the later set.

An RE first waits until its own slot number owns its weight buffer, that is until the loader has
opened that slot, so even a short slot never sees the valid bits of the slot before it. It then
waits until its group is valid, bad or closed. A group is valid once all nine beats of its set
are in and its SINR entry is written, which happens at most 18 cycles after the set's last beat.
While an RE waits, ``smp_tready`` falls as soon as the ingress buffer is full. An RE of a bad
group, an RE whose group index is 128 or more, and a malformed RE each give 4 * Qm zero bytes, so
a slot always gives 4 * Qm bytes per RE.

After a core reset or an MBIST run, both streams resynchronize on a slot's first set.

* The loader keeps its place in the weight stream through the reset, because the estimator goes
  on with its set. The rest of a set that the reset cut is discarded up to its ``wgt_tlast`` and
  is never read as a header.
* The loader discards whole sets (``wgt_tready`` high) until a set with the first-set flag, and
  remembers that set's slot number S. That set opens slot S. A first set is discarded as well if
  its slot number is that of a start of slot that the ingress held at the reset without having
  found its slot open: in one of its two RE entries, in its holding register, or taken at the
  port as the reset acted (at most three numbers). The reset lost those slots' samples. A number
  is not taken in if the loader had already taken that slot's first set, since that first set
  does not come again: the slot that the loader had opened last, a first set whose header waited
  in the loader for its buffer or its decision, a first set taken at the port as the reset
  acted, and the last two first sets that came to the port, also before an earlier reset. The
  loader keeps those two numbers through core resets and MBIST runs. It forgets a number once
  two later first sets have come or the slot's buffer has been released, since a start of slot
  with that number then belongs to a later slot, and it names the earlier of the two only where
  that slot is the one just before the later. Each number leaves as soon as the loader discards
  that slot's first set. Numbers still
  waiting for their first sets stay through further core resets and MBIST runs: one that comes
  before the loader opens a slot adds the numbers that the ingress then holds, and one that
  comes after it replaces them. So the numbers never name a slot whose first set will not come,
  and a slot whose first set and start of slot both come after the last reset is never
  discarded.
* The ingress discards beats until a start of slot. There it waits (``smp_tready`` low) until the
  loader has taken a first set. If the slot's number is S it proceeds, and otherwise it discards
  the slot and tries again at the next start of slot.

A slot that was open on either port at the reset gives no LLRs after it, and the next slot whose
first set and start of slot both come after the reset comes out whole. Only ``rst_n`` and
``ctl_rst_n`` low together, as at power-up, return the loader to the start of a set, and they
also clear the slot numbers that the ingress holds. The block cannot tell a reset with both pins
low at the same time from power-up, so both streams must then start again: the estimator with a
slot's first set and the beamformer with that slot's start of slot. To reset the block in
mid-traffic, reset one domain at a time.

Discarded sets and beats give no LLRs, and only a malformed set among them is counted (in
``ERR_WGT_SET``). Outside this resynchronization the first-set flag has no effect. The weight
stream must not lag the sample stream by a whole slot, or the ingress waits for the loader
without end.


Framing errors
==============

.. list-table::
   :header-rows: 1
   :widths: 36 46 18

   * - Case
     - Outcome
     - Counter
   * - ``wgt_tlast`` before beat 8
     - The set ends there and its group is bad.
     - ``ERR_WGT_SET``
   * - beat 8 without ``wgt_tlast``
     - The group is bad, and beats up to and including the next ``wgt_tlast`` are discarded.
     - ``ERR_WGT_SET``
   * - a group missing when its slot closes
     - The group is bad.
     - none
   * - an RE cut short by a flag on its second, third or fourth beat
     - The short RE gives zero bytes, and the flagged beat starts a new RE.
     - ``ERR_RE_FRAME``
   * - ``smp_tlast`` on a beat other than the fourth of an RE
     - The slot ends, and its last RE gives zero bytes.
     - ``ERR_RE_FRAME``
   * - a start of slot before the open slot's ``smp_tlast``
     - The ingress ends the open slot with one extra RE of zero bytes, which carries the slot's
       end, and then starts the new slot. If the start of slot cuts an RE short, that RE gives the
       zero bytes and carries the slot's end, and no RE is added.
     - ``ERR_RE_FRAME``
   * - an RE of a bad group
     - zero bytes
     - ``ERR_RE_BADGROUP``
   * - an RE with a group index of 128 or more
     - zero bytes
     - ``ERR_RE_OVERSIZE``

A malformed RE counts only in ``ERR_RE_FRAME``, whatever its group, so each RE counts at most
once. A malformed set counts in ``ERR_WGT_SET`` when the loader handles it, not when its header
is taken, so the first set of a slot whose buffer is busy counts once the slot opens. A malformed
set that the loader discards counts as well.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - AXI4-Lite read and write of one register
     - A read whose address is taken at the ``ctl_clk`` edge that takes the write's later half, or
       at the next edge, returns the value before the write. A later read returns the new value.
   * - AXI4-Lite write address and write data
     - They may come in either order. The write takes effect in the cycle after both are held.
   * - ``COMMIT`` write and a slot opening close together
     - The ``COMMIT`` takes effect at the ``ctl_clk`` edge after the one that takes the write's
       later half. A slot that opens (see Slots and buffers) from two core cycles before to one
       core cycle after that edge takes the old or the new committed set, and which one is free.
       Pending stays set in either case, so the next slot takes the new set, possibly a second
       time, and ``ACTIVE`` counts both.
   * - MBIST start from AXI4-Lite and from the TAP while idle
     - Exactly one run takes place, and ``owner`` names the side that won. Which side wins is free,
       because the TAP's start passes a synchronizer.
   * - MBIST start from either side while a run is busy
     - ignored
   * - ``ERR_CLEAR`` and an event of the same counter in one core cycle
     - The counter reads 0 afterwards, and the event is lost.
   * - an event on a counter at 0xFFFF
     - The counter stays at 0xFFFF.
   * - loader write and lane read on one weight macro in one cycle
     - The read goes first, and the write follows in the next cycle from the macro's write
       register. Nothing is lost and no port stalls for it.
   * - second set for a group of the current slot
     - The second set replaces the first as described in Slots and buffers. Only an RE whose
       first beat was taken before the second header, and whose group was valid or bad by then,
       can get LLRs from either set or a mix. The number of bytes is unchanged.
   * - LLR generator write and egress read on the LLR FIFO in one cycle
     - The write goes first and the read follows a cycle later. ``llr_tvalid`` may then show a
       one-cycle gap, and no beat is lost or reordered.
   * - an RE and the set of its group
     - The RE waits until the group is valid, bad or closed.


Registers
=========

The registers sit on AXI4-Lite with a 12-bit byte address and 32-bit data. Address bits [1:0] are
ignored. A field is written only where its byte strobe is set, and the command registers act on
``axil_wstrb[0]``. Every response is OKAY. Unused addresses read 0 and ignore writes, write-only
registers read 0, and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 12 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x574C_0100
     - constant
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0000_8002
     - [3:0] ``LANES`` (2, and 4 in the four-lane derivative, whose reset value is 0x0000_8004),
       [15:8] groups per buffer (0x80)
   * - 0x010
     - ``NOISE_VAR``
     - RW
     - 0
     - [15:0] noise variance sigma2, scaled as in the weight stream, staging
   * - 0x014
     - ``GROUP_SIZE``
     - RW
     - 0
     - [3:0] PRBs per group minus 1, staging
   * - 0x018
     - ``MODULATION``
     - RW
     - 0
     - [1:0] 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM, staging
   * - 0x01C
     - ``COMMIT``
     - W, R
     - 0
     - Write with [0] = 1 copies staging into the committed set and sets pending. Read [0] is
       pending.
   * - 0x020
     - ``ACTIVE``
     - RO
     - 0
     - [1:0] slot number of the last slot that took a committed set, [15:8] count of committed
       sets taken, wrapping
   * - 0x030
     - ``MBIST_CTRL``
     - W
     - 
     - Write with [0] = 1 starts a run with owner AXI4-Lite, if no run is busy.
   * - 0x034
     - ``MBIST_STATUS``
     - RO
     - 0
     - [0] busy, [1] done (a run has ended since the core reset), [3:2] owner of the run in
       progress (0 none, 1 AXI4-Lite, 2 TAP), [4] pass of the last run, [27:16] fail per macro
       of the last run
   * - 0x040
     - ``ERR_WGT_SET``
     - RO
     - 0
     - [15:0] malformed sets, saturating
   * - 0x044
     - ``ERR_RE_FRAME``
     - RO
     - 0
     - [15:0] malformed REs, saturating
   * - 0x048
     - ``ERR_RE_BADGROUP``
     - RO
     - 0
     - [15:0] REs of bad groups, saturating
   * - 0x04C
     - ``ERR_RE_OVERSIZE``
     - RO
     - 0
     - [15:0] REs with a group index of 128 or more, saturating
   * - 0x050
     - ``ERR_CLEAR``
     - W
     -
     - [n] = 1 clears counter n, n = 0 to 3 in the order above

The fail bits are, from bit 16 up, the weight macros ``u_wmem[layer][slot]`` at index
2 * layer + slot, then the SINR tables of buffers 0 and 1, then the LLR FIFO's low and high macro.

Pending reads 1 from a commit until a slot has taken the committed set. Writing ``COMMIT`` again
while pending replaces the committed set, and the earlier one is never used. The error counters
are in the core domain and are read directly, because ``ctl_clk`` is synchronous to ``clk``.

The write channels take one write at a time. ``axil_awready`` and ``axil_wready`` are low while
their half of a write is held or its response waits, and ``axil_arready`` is low while read data
waits. No response has a fixed latency, so a master must wait for the valid signals.
Each response is offered within two ``ctl_clk`` cycles of the request's last handshake.


TAP
===

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0001 and resets to
IDCODE. Data shifts in at ``tdi`` and out at ``tdo`` least significant bit first.

=========== ================== ====== ============================================================
IR          Register           Length Behaviour
=========== ================== ====== ============================================================
0001        IDCODE             32     captures 0x1A71_0001
1000        MBIST_CTRL         1      captures 0, Update-DR with 1 starts a run with owner TAP
1001        MBIST_STATUS       17     captures [0] busy, [1] done, [3:2] owner, [4] pass,
                                      [16:5] fail, as in ``MBIST_STATUS``
1111        BYPASS             1      captures 0
other       BYPASS             1      captures 0
=========== ================== ====== ============================================================

``tdo`` changes on the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR. It has no
high-impedance state. The status copy on the ``tck`` side follows the core through a handshake, so
a capture right after a change may still show the old status. A capture made more than eight
``tck`` periods and four core cycles after a change shows it. A TAP reset or any TAP state change
other than an Update-DR of MBIST_CTRL with 1 never starts a run.


MBIST
=====

A run starts from ``MBIST_CTRL`` or from the TAP, and busy is then high for 5,123 core cycles (ten
March C- operations on each of 256 addresses for each of two backgrounds, and three cycles for the
last read). While it is busy, ``smp_tready``, ``wgt_tready`` and ``llr_tvalid`` are low, and a beat
that was offered on ``llr_tdata`` when it started is lost. The other side reads busy and the owner,
and its start is ignored. At the end, busy falls, done and pass are set, and the datapath is in the
same state as after a core reset, so the streams resynchronize as described above. Control
registers, the committed set, ``ACTIVE`` and the error counters keep their values, and the pending
flag may be cleared (the first slot after the run takes the committed set in any case).


Resets
======

Each domain can be reset alone while the others keep running.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Pin
     - Returns to the reset state
     - Keeps running or keeps its value
   * - ``rst_n``
     - Ingress, loader with both buffers empty (it keeps its place in the weight stream), lanes,
       SINR unit, LLR generator, FIFO (empty),
       egress, error counters, ``ACTIVE``, MBIST engine and status (a run in progress stops).
       ``smp_tready``, ``wgt_tready`` and ``llr_tvalid`` are low, and a beat offered on
       ``llr_tdata`` is lost. The pending flag may be cleared.
     - AXI4-Lite with staging and committed settings, the TAP, ``ctl_clk``. Counters and status
       read 0 meanwhile, and an MBIST start is ignored.
   * - ``ctl_rst_n``
     - Staging and committed settings (0, so 1-PRB groups, QPSK and a noise variance of 0), the
       pending flag, the AXI4-Lite channels. A transaction in progress is dropped, and every
       AXI4-Lite ready and valid output is low.
     - The datapath with the settings its slots already took, the error counters, a running MBIST,
       the TAP. Slots that open afterwards keep their settings until the next commit.
   * - ``trst_n``
     - TAP state machine (Test-Logic-Reset) and its registers, instruction IDCODE. ``tdo`` is 0.
     - Everything else, including a running MBIST, also one the TAP started.

``rst_n`` acts through a two-flop synchronizer on ``clk``. ``ctl_rst_n`` is sampled by a flop on
``ctl_clk``, which asserts the control reset, and is released through a two-flop synchronizer.
Counting the rising edges of the domain's clock after the pin changes, a domain behaves as
follows.

==== ========================================= ========================================= ===========================
Edge ``rst_n`` falls                           ``ctl_rst_n`` falls                       Either pin rises
==== ========================================= ========================================= ===========================
1    first synchronizer flop takes the pin     the sample flop takes the pin             first synchronizer flop
                                                                                         takes the pin
2    the domain enters reset                   every control flop at its reset value     the domain leaves reset
3    every flop at its reset value, ready      no transfer completes                     ready outputs rise
     outputs low
4    no transfer completes                     no transfer completes                     first edge at which a
                                                                                         transfer can complete
==== ========================================= ========================================= ===========================

A stream transfer that completes at edges 1 to 3 after ``rst_n`` falls is lost with the rest of
the core's state. From edge 4 after the pin falls up to edge 3 after it rises, no transfer
completes on the core's ports. Release 1.0 asserted the control reset through the synchronizer
too, so there every control flop reached its reset value at edge 3.

The five AXI4-Lite handshake outputs (``axil_awready``, ``axil_wready``, ``axil_bvalid``,
``axil_arready`` and ``axil_rvalid``) do not wait for any edge. Each is gated with the
``ctl_rst_n`` pin, so it is low whenever the pin is low, also from power-up before any clock edge,
and no AXI4-Lite transfer completes on the port from the pin's fall up to edge 3 after it rises.
In releases 1.2 and 2.0 the pin is launched from a flop on ``ctl_clk`` in mission and MBIST modes
(integration notes, Resets), so the five outputs fall together before the next ``ctl_clk`` edge.
Inside the block the handshakes use the flops behind the gates, and every flop that a write can
act on is reset at edge 2, so a handshake that the block takes at edge 1 behind a low ready
output acts on nothing. A write acts at the ``ctl_clk`` edge after both its address and its data
have been taken, which is edge 1 at the latest for a write that the port took before the fall.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Transaction at the fall of ``ctl_rst_n``
     - Outcome
   * - write whose address and data were both taken on the port
     - Acts exactly once. Its response is lost unless the master took it before the fall.
   * - write or read still offered, its handshake not complete
     - Nothing acts. If the master keeps offering it, it is taken once at edge 4 after the pin
       rises, and answered.
   * - write whose address or data alone was taken
     - Lost as a whole, and the half that was taken acts on nothing.
   * - read whose address was taken, data not yet taken
     - The data is lost. A read has no side effect.

So no write offered after the fall acts on any register, starts MBIST, clears a counter or hands
a commit to a slot, whether or not the master is reset with the pin. The integration notes give
what the chip must do about the transactions that the reset drops. A fall inside the sample
flop's setup window at edge 1 is taken one edge later, as a fall just after edge 1 would be.
Release 1.0 let a write that the master still offered at edges 1 and 2 after the fall act, and a
master that kept offering it had it taken a second time after the release, so the chip had to
reset its master with the pin.

A master that raises valid in the first cycle after the domain leaves reset
(between edges 2 and 3) sees ready low, holds its beat, and the beat is taken at edge 4. For the
AXI4-Lite port these are ``ctl_clk`` edges, and a read in that first cycle returns the reset
values. For the stream ports the resynchronization above applies, so a start-of-slot beat or a
set offered then is the first that counts.

``trst_n`` acts at once without a synchronizer, also with ``tck`` stopped. The first rising edge
of ``tck`` after ``trst_n`` rises already follows ``tms``, so five edges with ``tms`` = 0, 1, 1, 0,
0 reach Shift-IR.
