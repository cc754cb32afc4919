Fourth pass: AXI4-Lite outputs after power-up, delay cells for hold, slew and the ECO's flops
=============================================================================================

The third layout (``r31-place`` to ``r37-signoff``) ended SIGNOFF OPEN on gatesim, slack, clocks
and electrical, with channel 1 over its density budget on the final database. This record covers
the trials on its databases and the fourth layout that followed.

RTL: the AXI4-Lite handshake outputs
------------------------------------

In ``r37-signoff`` every bench run on the final netlist failed from the third random start with
``axil_bvalid without an accepted write (core cycle 6)``. Since ``6c04c79`` the five handshake
outputs came straight from flops with a synchronous reset, so after power-up they showed their
start values until ``ctl_rst_n`` had passed its synchronizer. At ``8ae2807`` each output is its
flop ANDed with the ``ctl_rst_n`` pin, in every mode, and the handshakes inside use the flops, so
that the pin reaches no flop unsynchronized.

The bench now checks the five outputs for exactly 0 from the first core edge of a run and from
the first edge after every fall of the pin, up to edge 3 after the release (``2065b96``). On the
RTL before the change it fails in Verilator in 49 of 60 runs (the 12 tests from zeros, from ones
and from random seeds 1 to 3), for example::

   BENCH FAIL AXI4-Lite awready 1 wready 0 bvalid 0 arready 0 rvalid 1 with the control domain in reset (core cycle 1, test ctl_reset)

and in four-state Icarus on a reduced harness with the outputs at X at edge 1. The changed RTL
passes all 60 runs. With the old check the bench had passed all 60 on the old RTL, since the
window started at core cycle 12. ``make function`` on the new RTL: bench 16 of 16, 98.4% of
lines and 96.2% of branches, mutants 28 of 30 (all) and 18 of 20 (control), none surviving in
``ctl_regs``. Mutants that drop the gate of ``axil_bvalid`` or ``axil_rvalid`` (made by hand)
survived until a scenario with a response held on the port across a control reset was added.

A weakness found with it: a write that the master still holds while the pin falls acts on the
registers at edges 1 and 2, although the port never shows ready. Writes to ``MBIST_CTRL`` and
``ERR_CLEAR`` then reach the core domain, which is not reset, and a master that keeps the write
after the release has it taken again. The interface document requires the master to be reset
with the pin.

The path from the pin to the outputs first had a bound of one ``ctl_clk`` period. The early check
on the fourth placement failed the specification's limit on ``set_max_delay`` (1.778 ns against
0.889), and a bound of 0.889 ns leaves nothing after the outputs' budget, so the path is a false
path with its reason (``49191b4``). The layout was built with the bound, which changes nothing in
it, since those paths had 889 ps of budget and under 100 ps of delay.

r38-hold-trial: delay cells for hold
------------------------------------

Channel 1 went from 54.9% at placement to 64.6% after the tree and 67.2% after global route on
the third layout. The tree and global-route repairs put 1,557 ``BUFx2`` hold buffers into it,
in front of the weight macros' inputs. The platform bars the delay cells ``HB1xp67`` to
``HB4xp67`` with every other xp cell. At FF, ``HB4xp67`` gives 33.8 ps in 0.378 um of row against
12.8 ps in 0.27 um for ``BUFx2`` (Liberty, smallest load). On ``r32-cts``'s database, with every
hold buffer removed and FF hold repaired again at 15 ps of margin:

=================================== =============== ===============
Cells allowed                       hold buffers    area (um2)
=================================== =============== ===============
platform list (``BUFx2``)           7,341           535.2
delay cells freed (``HB4xp67``)     3,598           367.2
=================================== =============== ===============

From the tree on, the flow's dont-use list frees the four delay cells (``422e090``).

r39-eco-trial: the ECO's flops and slew
---------------------------------------

On the router database of the third layout (``r36-final``'s ``5_3_fillcell.odb``), with the ECO
of ``aa23088`` and then the final stage and sign-off's slack and electrical checks:

* The slew misses lie on two nets only, both buffered in placement. ``u_llr_gen/u_llr_calc/net13565``
  is driven by a ``BUFx24`` (SLVT) with a fanout of 118 and 88 um of M2 and M3 in a 7.6 x 21.7 um
  box, and reads 16 ps at the driver and up to 366 ps at its loads at FF. ``u_wgt_loader/net10693``
  (``BUFx10``, fanout 72, 130 um) reads 329 ps. The limit is Liberty's ``max_transition`` of 320 ps.
  FF is worse than SS because the same wires meet about 20% more input pin capacitance there.
  Global route read 219 ps (FF) and 202 ps (SS) on the first net, so its repair at 20% slew margin
  left it.
* Threshold swaps cannot close them. The best case (driver SLVT, every load RVT) reads 356 ps at
  FF. The ECO's slew move tries it and keeps nothing::

     slew u_llr_gen/u_llr_calc/net13565: 365.7 ps, not fixed by swaps (355.9 ps at best)
     slew u_wgt_loader/net10693: 329.2 ps, not fixed by swaps (325.3 ps at best)

  The repair after global route now keeps 45% of slew margin, derived from the ratio of 1.67
  between the extracted and the estimated slew (``flow/backend.mk``).
* Hold at FF: where no gate between two flops can be slowed, the hold round swaps the launching
  flop to RVT. It swapped ``u_wgt_loader/wmem_wdata[384]`` (``SDFHx1``), and sign-off's slack check
  then read hold at FF +2.437 ps (was -0.023). Setup and every other slack item were unchanged.

r40-tree-trial: spread clock leaves
-----------------------------------

Behind a clock gate the tree builder can leave a leaf buffer at its H-tree tap, far from some of
its registers. In ``r36-final`` the failing leaf of the loader's ``g_write[3]`` write clock had 8
registers within 2 um of its driver and a ninth 82 um west (99 um of wire), and read 89.0 ps at TT
after extraction. Every leaf whose farthest clock pin was within 30 um of its driver read at most
27 ps, while leaves reaching 45 um or more read 25 to 89 ps. The tree stage now gives clock pins
more than 30 um from their driver a buffer of their own by their group, fed from the driver's
input, moves a driver with no pin near it onto its registers, and joins outlying registers of
the register tree to the nearest leaf (``69adbb4``). On ``r31-place``'s placement:

=============================================== =============== ===============
Figure                                          r32-cts         r40-tree-trial
=============================================== =============== ===============
worst clock-pin slew after the tree, TT / SS    72.1 / 74.8 ps  25.5 / 31.3 ps
worst after a global route, TT / SS             123.5 / 125.9   30.3 / 36.2
leaves over 50 / 60 ps after global route, TT   5 / 3           0 / 0
registers' mean arrival, SS / FF                405.6 / 247.3   405.6 / 247.3
spread of gated registers, SS                   39.2            29.5
port registers against the mean, SS             +22.4 / -15.6   +21.1 / -16.9
=============================================== =============== ===============

The step came after the fourth layout's tree had been built, so it is not in that layout.
