# Walnut-LLR

Walnut-LLR is one slice of an uplink MMSE beamspace combiner. It takes the eight beams of a
carrier's resource elements, combines them into four MIMO layers with per-PRB-group MMSE weights,
computes each layer's post-equalization SINR and bias correction from the inverse-diagonal terms,
removes the MMSE bias and writes 8-bit max-log LLRs for QPSK to 256QAM to the LDPC decoder. It is
hardened flat in ASAP7 at 1.125 GHz (889 ps) with 12 SRAM macros. This repository holds the RTL,
testbench, reference model, constraints, the flow from RTL to GDS, the sign-off configuration and
the run records. The third pass took the design to GDS again with gaps between stacked macros,
a clock buffer of its own for each macro clock pin, a clock estimate fitted to extraction and an
ECO by threshold swaps. The whole sign-off run `r37-signoff` gives SIGNOFF OPEN: 24 checks pass,
and gatesim (AXI4-Lite outputs after power-up on the final netlist), slack (hold at FF by
0.02 ps on one scan path), clocks (one gated leaf's clock-pin slew) and electrical (slew at
31 to 71 pins) are open. The block is not signed off (see Status).

![Cells by unit](doc/figures/units.png)

The picture is the final layout of run `r36-final` (commit 536163c, 273.186 x 136.350 um), drawn
by `scripts/unit_picture.py` from its DEF: standard cells coloured by the unit they belong to
(repair buffers with the unit that they serve), over the 12 macros and the northeast keep-out.
Samples enter on the west edge into the ingress (south-west), weights on the north edge into the
loader and the weight macros, whose lanes sit in the south band below their layer pairs; the SINR
unit and the LLR generator fill the south band and the east, and LLRs leave through the FIFO
macros and the egress on the east edge. The drop maps of `r37-signoff` are in
`doc/figures/drop_VDD.png` and `drop_VSS.png` (`scripts/drop_map.py`), and the metal drawing of
the second layout (`r26-final`) in `doc/figures/routed.png`.

## Targets and results

Timing is flat: the block is one level, with no hardened partition inside it, and sign-off times
the whole layout in each of the four modes (`func`, `mbist`, `shift`, `capture`) at the slow
(SS, max RC) and fast (FF, min RC) corners.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup | 889 ps at SS, 5% OCV, 27 ps setup uncertainty, all modes | +4.2 ps at SS in func, mbist and capture, +136 ps in shift; passes at TT and FF | r37-signoff, 536163c |
| Clock, hold | no negative slack, 8 ps uncertainty | -0.023 ps at FF in every mode on 1 endpoint (the scan path from `u_wgt_loader/wmem_wdata[384]` into `u_ctl_regs/err_clear[2]/SI`); +9.5 ps at SS, +6.2 ps at TT | r37-signoff, 536163c |
| Clock tree | clock-pin slew at most 60 ps (TT); port registers within 5% or 30 ps of the mean | 89.0 ps at 2 of 8,404 pins, on one gated leaf of the loader's write clock; port skew passes (35.0 ps); mean arrival at the registers 405.1 ps (SS) and 250.7 ps (FF) | r37-signoff, r36-final, 536163c |
| Cycles per RE times lanes | at most 32.32 | 16.000 x 2 = 32.0 | r37-signoff (bench), 536163c |
| RE throughput of one slice | 91.7 M RE/s per carrier | 70.3 M RE/s, so a carrier takes two slices | r37-signoff (bench), 536163c |
| Cells | about 50,000 placed (ceiling 100,000) | 75,462 synthesized, 73,959 placed, 84,138 on the final database without fill (10,617 um2) at LANES = 2 | r31-place, r37-signoff, 536163c |
| Outline | 52% of the free area, 2:1, fixed at RTL freeze | 273.186 x 136.350 um (frozen; the goal `die_area_um2` passes) | r37-signoff, 536163c |
| Utilization | at most about 65% in any region | regions 18.2% to 55.9% at placement; on the final database 54.7% of the free rows, regions 20.3% to 67.2% (channel 1 fails) | r31-place, r36-final, 536163c |
| SLVT share | at most 28% of cells | 1.5% placed, 4.0% final (3,405 of 84,138 cells) | r31-place, r36-final, 536163c |
| Bench runs | all pass, on RTL and on both netlists | 12 of 12 on the RTL and on the synthesized netlist from every start; on the final netlist every run fails from the third random start (AXI4-Lite outputs after power-up) | r37-signoff, 536163c |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | r37-signoff, 536163c |
| Coverage (in CI since the freeze) | 90% lines and branches | 98.4% lines, 96.2% branches | r37-signoff, 536163c |
| Equivalence, RTL match, structure, crossings | pass | pass | r37-signoff, 536163c |
| Scan | 16 chains, every flop but the TAP's | 8,326 scan flops on 16 chains (508 to 532 a chain, `doc/scan_chains.rst`); the shift and four-state simulations pass on the final netlist | r36-final, 536163c |
| SINR latency | at most 18 cycles after a group's last weight beat | 15 cycles on the final netlist (`make sinr-latency`) | r36-final, 536163c |
| Routing, DRC, LVS, antenna | clean | 0 router markers; DRC and LVS pass (the deck's judged rules, macros as black boxes); ASAP7 has no antenna rules | r34-route, r37-signoff, 536163c |
| Electrical | slew at most 0.32 ns | 31 pins over at SS, 57 at TT, 71 at FF, worst 0.366 ns at FF in the LLR generator | r37-signoff, 536163c |
| Power | power-virus workload on the final netlist | 141.2 mW, of which 106.1 mW in the macros (their Liberty power plus the estimates of 6, 4 and 3 mW) | r37-signoff, 536163c |
| Static drop | 3% per rail at 1.25 x power-virus power (2.4% at 1 x) | VDD 1.63%, VSS 1.83% at 1 x; 2.04% and 2.29% at 1.25 x (`scripts/ir_per_rail.py`) | r37-signoff, 536163c |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, 4 open (gatesim, slack, clocks, electrical), none failing outside `signoff/pending`; not signed off | r37-signoff, 536163c |

Figures at placement use ideal clocks and estimated wires. The SRAM timing views are typical
only, so every figure that involves a macro pin is an estimate.

## Using the repository

The test command is `make test`. It runs the float check of the reference model, regenerates
the testbench vectors and compares them, and then, side by side, the sign-off tool's lock,
design, bench, coverage and mutant checks, and synthesis, floorplan and global placement in a
folder of CI's own (`build/ci-flow`). On the globally placed database it runs the sign-off tool's
early check of constraints and taps and holds the design to the floorplan and scan rules
(`scripts/check_floorplan.tcl`). CI's global placement runs without the timing-driven and
routability-driven modes, since none of these checks depends on them.

| Target | What it does |
|---|---|
| `make model-check` | fixed-point model against floating-point MMSE detection |
| `make cases` / `make cases-check` | writes or compares `tests/cases/` |
| `make bench` | sign-off lock, design and bench checks |
| `make function` | the same plus coverage and mutants |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving its database under `build/flow` |
| `make gplace` | floorplan and global placement alone, as CI runs them |
| `make early` | sign-off early check on the placed database |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, layers, supplies, scan |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | back-end stages (outside CI); `eco` mends setup and hold on the routed database by threshold swaps, one corner a session (`flow/scripts/eco.tcl`), and `final` reads its database |
| `make estimate-check` | the estimates after the tree and after global route against extraction, by clock group and endpoint (`scripts/estimate_table.py`) |
| `make figures` | the unit picture, the drop maps per rail and the scan chain table from the final layout and the last sign-off run |
| `make netlist-checks` | scan shift, four-state and SINR latency (`make sinr-latency`) simulations of the latest netlist |
| `make signoff` | every stage to GDS, the whole sign-off run, the drop per rail (`scripts/ir_per_rail.py`), the floorplan rules on the final database, the netlist checks of the final netlist, the hand-off views and the Liberty check; outside CI. On 15 cores in the third pass: synthesis 6 min, floorplan and placement 27 min, tree 24 min, global route 52 min (its repair at 15 ps of hold margin), detailed route 1 h 46 min with `FLOW_CORES=12`, ECO 10 min, final 13 min, sign-off run 24 min, netlist checks 12 min, with other work sharing the cores |
| `make bump-sources-check` | fails when `signoff/bump_sources.toml` differs from the place stage's feed points |

CI (`.ci/run`, which calls `make test`) took 14 min 55 s alone in a clean clone with an empty HOME
at commit 5f135db (synthesis with the function checks beside it, floorplan, global placement and
legalization, then the early check beside the floorplan rules).

`build/` is kept out of git. A stage is redone when the content of its inputs changes.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in slang
front end, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package first |
| `macros/` | behavioural models of the three ASAP7 fake SRAM macros |
| `tb/` | self-checking testbench and its bit-exact model of the block |
| `model/` | Python reference model, float check and vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `flow/` | constraints, ORFS configuration and the flow's Tcl scripts |
| `signoff/` | sign-off configuration, the specification's limits, open items |
| `scripts/` | the project's own checks and the layout picture |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |

## Status

RTL freeze: the RTL was frozen at commit 6194f39 (see the specification's RTL freeze section).
One change came after it, at 6c04c79, with the sign-off report `r19-signoff` as its reason: the
five AXI4-Lite ready and valid outputs come straight from their flops. Later RTL changes need a
reason from a report, a review finding or a failing test. Coverage (90% of lines and branches),
the bench and the mutants run in CI on every landing.

The third pass (`runs/third-pass.rst`) closed the router marker at the LLR FIFO macros (a one-
track gap derived from the macro LEFs), setup (+4.2 ps at SS after 15 threshold swaps in the ECO)
and the clock-pin slew of the second layout's macro leaf (each macro clock pin has a buffer of
its own). The tree step's clock estimate now reads the registers' mean arrival within 3.4 ps of
extraction at both corners (`r29-estimate`, `make estimate-check`). In `r37-signoff` these pass:
lock, design, bench, coverage, mutants, size, equivalence, RTL match, structure, crossings,
placement, macros, grid, routing, parasitics, power, drop, DRC, LVS, corners, SDC, constraints,
exceptions and goals. The project's own scripts pass on the final netlist and database: the
drop per rail, scan shift through all 16 chains, the four-state simulation and the SINR latency
(15 cycles). `make signoff` was not run in one go: the stages ran one by one from committed files
(synthesis up to date from the second pass, placement to detailed route at 4e7b5ca, ECO and final
at 536163c), then the whole sign-off run with `--record` and the own checks at b9c601e.

Open (each is listed in `signoff/pending` with its figure and cause):

- Gatesim: every bench run on the final netlist fails from the third random start with
  `axil_bvalid` high before the control reset has passed its synchronizer. The AXI4-Lite ready
  and valid outputs come straight from flops with synchronous resets since 6c04c79, so after
  power-up they show their random start values for about 6 core cycles. They need to be held low
  from the reset pin in every mode, which is an RTL change and a new layout.
- Hold: -0.023 ps at FF on one scan path that has no cell between its flops
  (`u_wgt_loader/wmem_wdata[384]` to `u_ctl_regs/err_clear[2]/SI`). A threshold swap of the launching
  flop to RVT would clear it; the ECO's hold round swaps only the cells between flops.
- Clock-pin slew: 89.0 ps at TT against 60 ps at 2 pins of one gated leaf of the loader's write
  clock. Its driver was upsized to `BUFx24` before global route, and the wire to the leaf's far
  registers still sets the slew; such a leaf needs a split.
- Slew: 31 pins at SS, 57 at TT and 71 at FF over 0.32 ns, in the LLR generator east of the FIFO
  (worst 0.366 ns at FF). The second layout had none; the cause is not found yet.
- Floorplan rules on the final database: channel 1 reads 67.2% against 65%, after 2,018 hold
  buffers of the repair after global route.
- The ECO cannot add cells: a detailed route of the changed nets on the routed block stands at some
  857,000 violations a third into its first pass (`r25-eco`, `r30-eco-trials`). It mends setup and
  hold by threshold swaps only.
- The global-route estimate reads the clock 40 to 52 ps late at SS and 23 to 31 ps at FF
  (`r29-estimate`); a fit of the layer values that corrects it made setup estimates on long signal
  wires optimistic, so it is not used.
- The insertion delay grew from 378.6 ps (second layout) to 405.1 ps at SS; what sets it is in the
  specification's clock tree section, and nothing has been tried to lower it yet.
- The bias correction saturates at an MSE of 0.498, so LLRs below 0 dB SINR are too small
  (see the error budget in `doc/spec.rst`).

The power virus does not access every SRAM in every cycle as the requirements ask, because no
function does. It drives every macro port at its functional maximum and SRAM power is charged at
the full estimates (6, 4 and 3 mW) on top of the macros' Liberty power, whatever the activity.

The DRC deck of the sign-off tool ran on 79 of the die's 392 windows, and 247,410 markers lie in
17 rules that the tool does not judge because stock blocks break them too (run `r28-signoff`).
They are not waived by the project, and their causes are these:

| Rules | Markers | Where and why |
|---|---|---|
| `V7.M8.AUX.2`, `V6.M7.AUX.2`, `V5.M6.AUX.2`, `V4.M5.AUX.2`, `V2.M3.AUX.2` | 165,265, 56,308, 3,069, 9,898, 4,728 | every cut of the power grid's via arrays: the markers stand on the M5 strap columns and the M6, M7 and M8 strap rows. The rules ask a via to be exactly as wide as the wire that it lands on, which only a minimum-width wire can be. The grid's straps (M5 0.12, M6 0.288, M7 0.544, M8 and M9 2.0 um) are wider than any cut, and straps of a cut's width would raise the drop far beyond the limit, since M8 and M9 carry most of the lateral current |
| `M1.S.2`, `M1.S.6`, `M1.S.4-5`, `LIG.S.4-5`, `LIG.LISD.S.7`, `V0.S.1`, `V1.S.4`, `GATE.ACTIVE.S.4` | 3,275, 135, 5, 2,947, 164, 53, 605, 42 | inside the kit's standard cells (at fixed heights within the rows, away from the M1 rails) and at the router's V1 vias on the cells' M1 pins |
| `M4.S.5`, `M5.S.5`, `M4.S.3`, `M4.S.4` | 866, 38, 8, 4 | signal wires: the detailed router does not hold the deck's rules on the parallel run and tip-to-tip spacing of wires on adjacent M4 and M5 tracks |
