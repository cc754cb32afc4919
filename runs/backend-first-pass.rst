First clock tree and global route
=================================

Runs ``r08-cts`` and ``r09-grt`` took the placed database of ``r07-place`` through the clock
tree and global route with ``flow/backend.mk`` (4 threads). They decided how the tree is built
and found the first timing faults that placement with ideal clocks could not show.

Clock tree
----------

The stock tree put the 22 clock gates on the macro tree and gave the ``ctl_clk`` gate 18 delay
buffers, so the ``ctl_clk`` registers were clocked 687 ps late against 415 ps for the ``clk``
registers. We take the macros' clock pins off before the tree and hang them on the register tree
afterwards, and build the tree without the generated ``ctl_clk`` clock, which is created again
when the SDC is read after the tree. ``scan_en`` drove all 8,348 SE pins from one port (10 pF,
119 ns slew); it is now buffered with its case analysis lifted (614 buffers).

After the tree, the mean arrivals at the slow corner are 391.6 ps at the registers, 413.6 ps at
the ``ctl_clk`` registers and 426.0 ps at the macros (405 to 464 ps). Two weight macros of layer 0
are 48 and 65 um from their nearest leaf buffer, because channel 0 has no registers at its top.

With both corners loaded in one session, the ``ctl_clk`` latency mixes them (355.5 ps slow and
318.5 ps fast, against 413.6 and 252.2 ps with one corner loaded). The first hold repair with
both corners chased this and stopped at -133 ps on ``u_ctl_regs/axil_rdata[23]/SI`` after 7,125
buffers, not converging. Hold is now repaired in the tree step without the ``ctl_clk`` checks and
then for ``ctl_clk`` in one session per corner (``flow/scripts/cts_hold.tcl``).

==========  ============  ==========  ==========  ==========  =======  ==========
Stage       Corner        Setup WNS   Setup TNS   Hold WNS    Cells    Area um2
==========  ============  ==========  ==========  ==========  =======  ==========
tree        slow          -163.2      -6,655      -102.3      n/r      n/r
after fix   slow (alone)  -46.3       -135.4      +10.7       82,563   10,490
after fix   fast (alone)  +132.1      0           +10.0       82,563   10,490
==========  ============  ==========  ==========  ==========  =======  ==========

The worst setup path is the clock gating check from ``wgt_tvalid`` to the enable of
``u_wgt_loader/u_beat_gate``. The gate's clock arrives at 242 ps while the port delay counts
from the 392 ps register mean, and the ICG's setup is 98.7 ps. Repair stopped there
(``RSZ-0062 Unable to repair all setup violations, final -46.324``). The fix belongs in the RTL or
the tree: register the enable one cycle earlier, or move the gate down the tree.

Global route
------------

Global route finished with no overflow on any layer (total usage 19.4%, M2 38.1%, M3 34.3%,
wire length 556 mm). After its repair the slow corner stood at -49.7 ps setup, and hold at
-102.1 ps (slow) and -129.6 ps (fast) in the two-corner session. The worst hold endpoints are
scan inputs fed by ``u_ctl_regs`` flops, where the two-corner ``ctl_clk`` latency is wrong again,
so these numbers need the one-corner reports. ``check_antennas`` found nothing, as the ASAP7
technology LEF has no antenna rules.

Detailed route started on this database (``r10-route``, 4 threads). Its first iteration took
about 45 minutes including 7 minutes of pin access and ended with ``DRT-0199 Number of
violations = 20770``, with 21 GB of memory in use. The later iterations were still running when
this record was written, so the run has no final DRC count. Nothing was streamed to GDS and the sign-off tool was not run on a
routed database.
