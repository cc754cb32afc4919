Settling time of the control reset's sample flop
================================================

Since release 1.1 the control reset is asserted from one flop,
``u_ctl_rst_sync/rst_n_sampled$_DFF_P_`` (``SDFHx1_ASAP7_75t_L`` on ``ctl_clk``, 562.5 MHz, 1,778
ps), which samples the asynchronous pin ``ctl_rst_n``. Its ``QN`` drives the OA31 of the reset
(``u_ctl_rst_sync/_4_``), whose output ``ctl_rst`` is the synchronous reset of the control flops
in ``ctl_regs`` on ``ctl_clk`` and of the take toggle in ``wgt_loader``
(``commit_take_toggle``), which runs on ``clk``. Nothing else reads the sample. When the sample
goes metastable, the time it has to resolve is the setup slack of these paths, so we measured
that slack on the four-lane derivative and put an MTBF estimate on it.

The script
----------

``scripts/reset_sample_settling.tcl`` runs in an OpenROAD session of the flow (``make -C
$FLOW_HOME ... run``) with the slow corner alone (``CORNERS=slow``), so the SS Liberty is read as
every flow stage reads it. It reads the database named by ``CHECK_ODB``, the constraints file
named by ``CHECK_SDC`` in mode func and, if ``CHECK_SPEF`` is set, that SPEF with propagated
clocks. Without a SPEF the clocks stay ideal and the wires have no load. The flop is found by
the pattern ``u_ctl_rst_sync?rst_n_sampled*`` (``CHECK_FLOP`` replaces it), which must match
exactly one cell. The script lists the worst setup slack and the endpoint count of the paths
from that flop by capturing clock, reports the worst path of each clock, and ends with
``settling_ps`` and the worst slack. It exits with 1 when the pattern matches no cell or more
than one, or when no timed path starts at the flop.

The slack contains the 27 ps setup uncertainty and the 5% late derate of the constraints, so
the settling time is understated by about those amounts.

Results
-------

The script ran in ``build/reset_sample/`` with 2 threads, on the databases of the running flow
``r62`` (0.7 GB and 15 s on the placed database, 1.3 GB and 45 s on the tree's). The placed
database was timed as described above. There is no extracted SPEF before routing, so for the
tree's database we wrote a SPEF of the placement estimate in a scratch session, with the clock
wire RC that the flow's tree-stage reports use (``clock_rc.tcl``). Both figures are estimates.

=============================  ===============================  =========================  ==========================
Database (run)                 Clocks and wires                 clk: endpoints, slack      ctl_clk: endpoints, slack
=============================  ===============================  =========================  ==========================
``3_place.odb`` (r62-place)    ideal, no parasitics             1, +694.6 ps               116, +1,357.3 ps
``4_cts.odb`` (r62-cts)        propagated, placement estimate   1, +610.2 ps               116, +1,214.8 ps
=============================  ===============================  =========================  ==========================

The worst endpoint on ``clk`` is the take toggle, and on ``ctl_clk`` it is
``u_ctl_regs/mbist_start$_SDFF_PP0_``. The lines of the tree-stage run::

   Sample flop u_ctl_rst_sync/rst_n_sampled$_DFF_P_ in 4_cts.odb, SS, mode func, propagated clocks, 4_cts_estimate.spef
   clock       endpoints slack (ps)
   clk                 1      610.2
   ctl_clk           116     1214.8
   settling_ps 610.2

The take toggle's path loses 84 ps from placement to the tree. Its data path from the sample
flop's clock pin grows from 138.6 to 175.0 ps with wire load. The sample flop's clock passes the
ICG of ``ctl_clk`` and reaches it at 419.0 ps, while the toggle's leaf of ``clk`` arrives at
354.1 ps. That 64.9 ps of skew, less 12.4 ps of reconvergence credit, comes off the core period::

   342.22 ^ u_ctl_clk_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
   418.98 ^ u_ctl_rst_sync/rst_n_sampled$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   593.93 ^ u_wgt_loader/commit_take_toggle$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
  1243.07 ^ u_wgt_loader/commit_take_toggle$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
   610.24   slack (MET)

The settling time is therefore the take toggle's slack, 610.2 ps on the tree database. The
control flops on ``ctl_clk`` have twice as long. We have not worked out whether a take toggle
reset one core cycle late does any harm. If it does not, the ``ctl_clk`` paths alone
(1,214.8 ps) set the settling time.

MTBF estimate
-------------

The usual model of a synchronizer's failure rate gives::

   MTBF = exp(t_settle / tau) / (T0 * f_clock * f_data)

with ``f_clock`` = 562.5 MHz and ``f_data`` the rate of ``ctl_rst_n`` falls. The ASAP7 PDK gives
neither the resolution time constant ``tau`` nor the window ``T0``, so both are estimates from
the kit's SS Liberty (LVT, 0.63 V, 100 C):

* ``tau``: the rule of thumb is that ``tau`` is about the delay of a fan-out-of-one inverter.
  ``INVx1_ASAP7_75t_L`` has 0.60 fF of input capacitance, and with 10 ps at its input and 0.72
  fF of load (the smallest in its table) it takes 9.5 ps to rise and 8.0 ps to fall. The loop
  of the flop's latch can be slower than a plain inverter at 0.63 V, so we give the MTBF at 10,
  15, 25 and 40 ps. The 40 ps row is a pessimistic bound.
* ``T0``: of the order of the flop's setup and hold window. For ``SDFHx1_ASAP7_75t_L`` with
  20 ps slew on D and on CLK (the tree gives the sample flop's clock pin 17 ps), setup is 24.1 ps
  and hold -8.7 ps for a rising D, so the window is 15.4 ps. For a falling D they are 19.1 ps and
  3.4 ps, so the window is 22.5 ps. We round up to 30 ps. The MTBF scales as ``1 / T0``, so this
  choice matters far less than ``tau``.
* ``f_data``: one fall per millisecond as a generous case, and one per second as the normal
  case.

With these, ``T0 * f_clock`` = 30e-12 s x 562.5e6 /s = 0.016875, so the denominator is 16.875
/s at one fall per millisecond and 0.016875 /s at one per second. For ``tau`` = 25 ps and the
tree-stage settling time, ``t_settle / tau`` = 610.2 / 25 = 24.41, exp(24.41) = 3.98e10, and the
MTBF at one fall per millisecond is 3.98e10 / 16.875 = 2.4e9 s, or 75 years (a year is 3.156e7
s).

======== ============== ================ ========================= =========================
tau      t_settle/tau   exp(t/tau)       MTBF, one fall per ms     MTBF, one fall per s
======== ============== ================ ========================= =========================
10 ps    61.02          3.2e26           1.9e25 s (5.9e17 years)   1.9e28 s (5.9e20 years)
15 ps    40.68          4.7e17           2.8e16 s (8.7e8 years)    2.8e19 s (8.7e11 years)
25 ps    24.41          4.0e10           2.4e9 s (75 years)        2.4e12 s (75,000 years)
40 ps    15.26          4.2e6            2.5e5 s (2.9 days)        2.5e8 s (7.9 years)
======== ============== ================ ========================= =========================

The table uses the tree-stage settling time of 610.2 ps. With the placed database's 694.6 ps the
25 ps row gives 2,200 years at one fall per millisecond. At 610.2 ps the MTBF stays above 1,000
years at one fall per millisecond as long as ``tau`` is below 22.6 ps, and at one fall per second
as long as it is below 30.4 ps. Each figure is for one slice. A chip of eight slices has eight
such flops, which divides the MTBF by eight if every slice sees every fall.

A failure means that some control flops are reset at edge 2 and others at edge 3, the case that
the specification's section "Release 1.1: the control reset from the pin's fall" discusses.

Bad inputs
----------

The script failed on three bad inputs (make stops with ``Error 1`` from the session), each on
``r62-place``'s database with the constraints of the four-lane copy:

* The pattern one letter short (``CHECK_FLOP='u_ctl_rst_sync?rst_n_sample'``)::

     FAIL: 0 cells match 'u_ctl_rst_sync?rst_n_sample', not one

* An empty constraints file (``build/reset_sample/inputs/no_clocks.sdc``), so that no path is
  timed::

     FAIL: no timed path starts at u_ctl_rst_sync/rst_n_sampled$_DFF_P_

* A database that does not exist (``CHECK_ODB=.../3_missing.odb``)::

     [ERROR ORD-0007] /work/main/build/four_lane/flow/results/asap7/walnut_llr/base/3_missing.odb does not exist.

What was not run
----------------

* The routed and final databases of ``r62`` did not yet exist when this was written, and no
  extracted SPEF of the derivative exists yet. So the settling time is the tree stage's
  estimate. On the final database the script takes the flow's extracted ``6_final.spef``.
* Release 1.1 was not measured. The record of the eighth pass says that the sample flop's paths
  were not reported on their own, the seventh pass's record gives no slack for them either, and
  no routed 1.1 database is on hand.
* Only setup at SS in mode func was timed. Mode mbist has the same reset logic. ``tau`` and
  ``T0`` are not characterized for the kit, so every MTBF figure here is an estimate.
* The 40 ps row and the thresholds on ``tau`` show how much rests on the ``tau`` estimate. With
  ``tau`` near the inverter's 8 to 10 ps the risk is negligible by many orders of magnitude. At
  the generous reset rate it would no longer be negligible if ``tau`` at SS were above about
  22 ps.

Routed four-lane layout
-----------------------

``make four-lane-reset-sample`` on ``r64-final`` (the derivative's first full pass, with its
final SPEF, SS, mode func)::

   Sample flop u_ctl_rst_sync/rst_n_sampled$_DFF_P_ in 6_final.odb, SS, mode func, propagated clocks, 6_final.spef
   clock       endpoints slack (ps)
   clk                 2      570.7
   ctl_clk           115     1294.4
   settling_ps 570.7

The routed figure is 39.5 ps below the tree estimate of ``r62-cts`` above, on another floorplan.
At 570.7 ps, T0 = 30 ps, 562.5 MHz and one fall per millisecond the MTBF is 3.6e23 s at a tau of
10 ps, 2.0e15 s at 15 ps, 1.5e11 s at 20 ps and 4.9e8 s (15 years) at 25 ps, and stays above
1,000 years for tau below 21 ps.
