Four-lane derivative: mutant survivors
======================================

The function checks of the four-lane derivative (``r62-function``, ``signoff run
signoff/walnut_llr_4lane.toml --only lock,design,bench,coverage,mutants --out
build/signoff/four-lane-function`` on the patched copy) passed, bench 16 of 16 items, coverage
98.4% of lines and 96.2% of branches. Five mutants survived (the new one in full, its path
shortened)::

   all      93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)
   survivor 106 (control): rtl/llr_gen.sv:174: bit 0 of 'queue_modulation[queue_tail] <= read_modulation'
     inverted as the condition of 'queue_modulation[queue_tail] <= read_modulation', in the logic
     of u_llr_gen.queue_modulation (Yosys's $bwmux, pin S, bit 1 of 8)

Releases 1.0 and 1.1 left four survivors, which the specification's verification section
accepts as changing nothing at the ports. The draw follows each expression's own text, and
``LANES`` changes none of the text involved, so four of the five here are those same mutants. We
ran the mutant check of the release 1.1 copy (two lanes) again in a scratch copy to be sure
(``r62-two-lane``). Its survivors are the same four places (6, 25, 102 and 104 of that draw),
and the mutant of survivor 106 is drawn there too (as 105) and caught by ``test=events_phase``,
so it survives only with four lanes.

============= ============================================================ =====================
Survivor      Change                                                       Verdict
============= ============================================================ =====================
6 (all)       ``triple_in[1]`` stuck at 1 in the last stage of the corr    equivalent, as in 1.0
              divider
26 (all)      ``dterm_queue[9]`` cleared, not held, while no set is fed    equivalent, as in 1.0
103 (control) ``table_address`` loaded in every cycle, not only at issue   equivalent, as in 1.0
105 (control) ``write_pending`` not cleared by the loader's reset          equivalent, as in 1.0
106 (control) write select of queue entry 0, modulation bit 1, inverted    bench gap, new
============= ============================================================ =====================

The equivalent survivors
------------------------

**6.** The last corr stage takes digit 3 when 4r >= 3d, where d = 1 - e is the divisor. Where
bit 1 of 3d is low, the mutant needs 4r >= 3d + 2, and the two differ only when 4r = 3d exactly,
that is when the whole division leaves no remainder and ends in a digit of 3. For 0 < e < 1/2
that means 256e / (2^16 - e) = q with q below 256, so 256 + q would have to divide 2^24, which no
such q allows. What remains is e = 0, where the divisor wraps to 0 and the corr limit forces 0
anyway. A short script outside the repository ran both dividers over every 16-bit e, with and
without the e >= 1 flag, and the quotient differed at e = 0 alone and the corr entry nowhere.

**26.** A set's four layers shift the d-term queue out to zero, so the queue is zero on every
idle cycle, except after power-up and after a reset (a core reset or an MBIST start) that cuts
a feed short. The leftover terms then run through the pipeline to the table's write data while
its write enable is low, and the next start loads the whole queue again.

**103.** ``table_read`` is registered from ``issue_valid`` at the same edge that loads the
address, so every read with its enable high sees the issued group. The mutant changes the
address only while the read enable is low, and the table macro's read data does not depend on
the address then. The tool did not set it aside by its rule for a RAM's idle pins, so it counts
as a survivor.

**105.** ``write_buffer`` and ``write_address`` are still reset, so a write that stays pending
through the reset edge (held by a lane read in the first cycle of reset, or loaded in it) goes
to word 0 of buffer 0 of its layer's macro in the second cycle of reset. The same reset clears
every group's valid bit, weights are read only for REs of a valid group, and group 0 of buffer 0
becomes valid again only after the eight beats of a new set have written both its words in
every layer. After an MBIST start the wrapper gives the macros to MBIST in that second cycle, so
the write does not reach them, and MBIST writes every word before it reads anyway.

The bench gap
-------------

Survivor 106 inverts the write select of bit 1 (the high modulation bit) of queue entry 0. An
RE written to entry 0 keeps the old bit, and an RE written to entries 1 to 3 writes its own bit
into entry 0 as well. All REs of a slot carry the slot's modulation, so the fault shows only
when a slot's last RE takes entry 0 and the first RE of the next slot, with another high bit,
enters the queue before the lanes deliver that last RE. In the modulations run each own slot
held 2 x 24 REs, so every slot ended in entry 3, and no other run of the bench brought such
slots together.

``four_lane/bench-survivors.patch`` gives slot m of the modulations run one symbol of 24 + m
REs. The slots then end in entries 3, 0, 2 and 1, and the 16QAM slot's last RE (RE 48 of the
run, counted from 0) sits in entry 0 when the first 64QAM RE arrives. The mutant hands RE 48 the
modulation of 256QAM, and its slot's closing beat comes without ``llr_tlast``::

   BENCH FAIL LLR beat 36: got tlast 0 data 0301fefb171ff4f9fffffafa1c1dfcfd, expected tlast 1
   data 7f7fccb2322afff70e11f7fa0e0efcfd (core cycle 519, test modulations)

The bench is locked, so the patch is not applied by any make target. We checked it in a scratch
copy of the repository's files outside the repository. Its four-lane copy was made by hand with
the release 1.1 patch, ``four_lane/lanes.patch``, ``four_lane/floorplan.patch`` and this patch,
and ``signoff run signoff/walnut_llr_4lane.toml --only design,bench,coverage,mutants -j 3``
(``r62-survivors``, 4 min 40 s on 3 cores)::

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 278 s
   106,control,caught,test=modulations

The RTL of the scratch copy equals that of ``build/four_lane/source``, and the draw is the same
mutant for mutant.

================================= ============== =================
Measure                           r62-function   r62-survivors
================================= ============== =================
bench runs passing, no mutant     12 of 12       12 of 12
mutants caught, all               28 of 30       28 of 30
mutants caught, control           17 of 20       18 of 20
lines, branches covered           98.4%, 96.2%   98.4%, 96.2%
core cycles of ``modulations``    17,249         16,523
================================= ============== =================

Beside the sign-off command, the modulations run was repeated with seeds 2 to 8 on a build of
``r62-function``'s mutant netlist with the patched bench. It passed every time with no mutant
and failed on survivor 106 at LLR beat 36 every time.

Not run
-------

* The lock check, in the scratch copy, which has no lock beside it.
* The patched bench on the netlists (``gatesim``).
* A formal proof of survivors 26, 103 and 105. Their verdicts rest on the RTL as read above,
  since the tool's own proof did not decide them.

The bench change
----------------

The locked testbench now holds the change above, so ``four_lane/bench-survivors.patch`` and the
pending row for the survivor are gone. ``make four-lane-function`` on the locked bench
(``r65-function``) gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 29 s
   PASS  coverage     3 of 3 items passed, 31 s
   PASS  mutants      2 of 2 items passed, 153 s

with 28 of 30 mutants caught (93.3%) and 18 of 20 control mutants (90%), 98.4% of lines and
96.2% of branches. The survivors are 6, 26, 103 and 105, the four that the specification
accounts for, and 106 is caught. The release 1.1 patch still applies to the locked bench, two
lines lower.
