The project's own checks on bad inputs
======================================

Each check that the project writes was run once on a deliberately bad input and failed, in
scratch copies under ``build/``.

``model/check_float.py --ka-factor 0.995`` scales the 4A constants by 0.995 (a 0.02 dB error)
and exits with 1::

   FAIL qam64 10 dB: SINR error out of range in 2 layers
   FAIL qam256 15 dB: SINR error out of range in 2 layers

``model/gen_cases.py --out COPY --check`` on a copy of ``tests/cases`` with one hex digit of
``qam64/llr.hex`` changed exits with 1::

   differs qam64/llr.hex
   build/lead/selftest/cases: 6 cases, FAIL

``scripts/check_floorplan.tcl`` on a copy of the placed database of ``r05-place-hier`` with one
FIFO macro turned to R180 exits with 1::

   FAIL macros               12 macros u_llr_buffer/u_sram_high/u_macro R180, ...
   check_floorplan: 1 failed

The same script on a copy with the ground pin of one FIFO macro disconnected fails the supplies
item. Its first run on the real placed database failed it too, which found the repair buffers
without supply connections (``place.rst``)::

   FAIL supplies             10469 supply pins off VDD and VSS u_llr_gen/u_llr_calc/place11981/VDD ...
   check_floorplan: 1 failed

Netlist checks
--------------

``make netlist-checks`` writes a netlist from the placed database of ``r07-place``, traces the 16
scan chains from the netlist, shifts 650 random bits through every chain in Icarus with
``scan_en`` and ``test_mode`` high, and runs a four-state reset simulation. On that netlist both
pass: 8,326 scan flops on 16 chains of 519 to 522 flops, every chain's output bits correct
(``SCAN SHIFT PASS``), and no control output unknown after reset (``FOUR STATE PASS``). They took
127 s together.

On scratch copies of that netlist with one connection cut, each failed:

=====================================================  =============================================
Cut                                                    Result
=====================================================  =============================================
SI of a flop on chain 5 left open                      ``BROKEN chain 5 ... SCAN TRACE FAIL``
the same, simulated with the good chain table          ``chain 5 ... 130 of 130 bits wrong``
SE of a flop on chain 11 left open                     ``chain 11: 62 of 131 bits wrong``
RESETN of the TAP's ``tdo`` flop left open             ``tdo is x in cycle 16 (in reset)``
``rst_n`` input buffer unconnected                     ``smp_tready ... are X, FOUR STATE FAIL``
=====================================================  =============================================

The four-state run showed that the five AXI4-Lite ready and valid outputs each come from a gate
of a flop and the control reset. In test mode that reset is the ``ctl_rst_n`` pin, so these
outputs have a path through logic from ``test_mode`` and ``ctl_rst_n``. It is listed as open.

Clock-gate opening assertions
-----------------------------

``rtl/smp_ingress.sv`` asserts that each beat and holding register is written only while its
clock gate is open. On a scratch copy of the RTL whose first-beat gate opened on ``smp_tready``
alone (the ``hold_valid`` term removed), built with the bench's own Verilator command, the runs
``power_virus``, ``late_groups`` and ``modulations`` each stopped with::

   [115000] %Error: smp_ingress.sv:302: Assertion failed in walnut_llr_tb.dut.u_smp_ingress.g_entry[0].g_beat[0]: 'assert' failed.

(``power_virus``; the other two failed at 104,000 ps on the same line). The committed RTL passes
all twelve runs.

Drop per rail
-------------

``scripts/ir_per_rail.py`` reads the node voltages of a whole sign-off run. On the first whole run
of ``r19-signoff`` it failed both rails on the real result (exit 1)::

   FAIL VDD: 18.0 mV at the workload (2.57%), 22.5 mV = 3.21% at 1.25 x, worst at (267.9, 51.6) um u_sinr_table\[1\].u_sram/u_macro over 186158 nodes
   FAIL VSS: 23.3 mV at the workload (3.33%), 29.2 mV = 4.17% at 1.25 x, worst at (267.9, 17.7) um u_sinr_table\[0\].u_sram/u_macro over 186158 nodes

On a scratch copy with the VSS file missing it exited with 2 (``missing .../VSS.voltage.csv``),
and with a VSS file that has no voltage column with 2 (``no column voltage ...``).

Floorplan rules on the final database
-------------------------------------

Run on the final database of ``r18-final``, ``scripts/check_floorplan.tcl`` first stopped on the
routed wires (the wire's bounding box cannot be read from Tcl); the keep-out item now walks the
wires shape by shape. It then counted fill cells as cells (every region at 100%); fill and decap
cells are now free rows. It fails one real item on that database::

   FAIL density_channel1     66.7% of 1188 um2
   check_floorplan: 1 failed

SINR latency on the netlist
---------------------------

``make sinr-latency`` (``scripts/sinr_latency_tb.v``, part of ``make netlist-checks``) sends
eight weight sets at full rate over two slots into a gate netlist, in Icarus with zero delay, and
counts the clk cycles from each set's last weight beat to the last of its four table writes, seen
at the SINR table macros' pins. On the final netlist of ``r18-final`` (written by the netlist
checks) every set took 15 cycles, and 12 for one set held three cycles before its last beat::

   FIGURE sinr_latency_cycles 15
   SINR LATENCY PASS: 8 sets, worst 15 cycles against 18, 32 table writes

The same testbench on the RTL (Icarus, assertions off) gave the same cycles. It failed twice on a
bad input. With ``+deadline=14`` it marked seven sets late and exited with 1::

   SINR LATENCY FAIL: 7 of 8 sets late or incomplete against 14 cycles

and on a copy of the netlist with both tables' write enables tied low::

   no SINR table write seen
   SINR LATENCY FAIL: 8 of 8 sets late or incomplete against 18 cycles

The stimulus has no sample traffic, so no buffer is released and no lane read meets a loader
write during the run; the SINR path does not depend on them in the RTL. The check counts cycles
only; the path delays are left to static timing.

Liberty views against the block
-------------------------------

``make liberty-check`` (``scripts/liberty_check.tcl``) times each corner's Liberty view with the
block's port budgets and compares each port group's worst setup and hold slack with the block's
own timing on the final database at that corner, one corner a session, with a limit of 3 ps. It
judges the figures without derates, because ``write_timing_model`` leaves the SDC's derates out
of the view. On views written from the ``r26-final`` database both corners passed (largest
difference 0.46 ps at SS, 2.30 ps on the scan group's setup at FF)::

   Liberty check at SS: walnut_llr_SS.lib against 6_final.odb, mode func, limit 3.0 ps
   PASS
   Liberty check at FF: walnut_llr_FF.lib against 6_final.odb, mode func, limit 3.0 ps
   PASS

It failed on a bad view, an FF view written with both corners loaded, which took the slow
clock-to-output::

   llr            310.40      88.46    -221.94      26.12      30.74       4.62 differs
   FAIL: 7 of 7 groups differ by more than 3.0 ps

Since the sixth pass the check reads each corner's pair of models, the late one with
``read_liberty -max`` and the early companion with ``read_liberty -min``, and judges each port
group's inputs and outputs apart (13 rows). On ``r52-final`` both corners pass (largest
difference 2.04 ps, ``runs/sixth-pass.rst``). It failed on a bad pair, in which the early model
was a copy of the late one under the early model's library name (``make liberty-check
LIBERTY_EARLY_DIR=...``)::

   smp_out          291.37     293.28       1.91     176.42     201.28      24.86 differs
   FAIL: 6 of 13 port groups differ by more than 3.0 ps          (SS)
   FAIL: 6 of 13 port groups differ by more than 3.0 ps          (FF)

Estimate table
--------------

``scripts/estimate_table.py`` stops with an error when a session's summary, endpoint or clock
net report is missing or holds nothing it can read. Run on a report folder without the FF
sessions it printed ``estimate_table: missing .../estimate_4_cts_fast_summary.txt`` and exited
with 1.
