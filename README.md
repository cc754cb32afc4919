# Walnut-LLR

Walnut-LLR is one slice of an uplink MMSE beamspace combiner. It takes the eight beams of a
carrier's resource elements, combines them into four MIMO layers with per-PRB-group MMSE weights,
computes each layer's post-equalization SINR and bias correction from the inverse-diagonal terms,
removes the MMSE bias and writes 8-bit max-log LLRs for QPSK to 256QAM to the LDPC decoder. It is
hardened flat in ASAP7 at 1.125 GHz (889 ps) with 12 SRAM macros. This repository holds the RTL,
testbench, reference model, constraints, the flow from RTL to GDS, the sign-off configuration and
the run records. The second pass took the design to GDS again after an RTL fix to the test-mode
AXI4-Lite outputs, a new grid and SINR table placement for the drop and wider repair margins. The
whole sign-off run gives SIGNOFF OPEN (25 checks pass, and routing, slack and clocks are open), so
the block is not signed off yet (see Status).

![Routed layout](doc/figures/routed.png)

The picture is the final layout of run `r26-final` (273.186 x 136.350 um), drawn from its GDS by
`scripts/gds_picture.py` with the metal of M2 to M5 (M6 to M9 carry the power straps and are left
out). The eight weight macros (white, no GDS) stand in four facing pairs along the north with a
lane channel between the two macros of each pair; the LLR FIFO macros stand east of the row, the
two SINR tables on the south edge 14.5 um east of the FIFO, and the south band holds the ingress,
SINR unit, LLR generator and control. The northeast keep-out is empty. `doc/figures/placed.png`
is the placed design of run `r21-place` (commit 06e5f67), drawn by `scripts/layout_picture.py`.

## Targets and results

Timing is flat: the block is one level, with no hardened partition inside it, and sign-off times
the whole layout in each of the four modes (`func`, `mbist`, `shift`, `capture`) at the slow
(SS, max RC) and fast (FF, min RC) corners.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup | 889 ps at SS, 5% OCV, 27 ps setup uncertainty, all modes | -3.77 ps at SS in func, mbist and capture on one endpoint (ingress lookup to the loader's `row_good`); shift passes (+165 ps at SS) | r28-signoff, ef2c627 |
| Clock, hold | no negative slack, 8 ps uncertainty | -4.71 ps at FF in every mode on 7 endpoints (weight-port bits into the loader's beat registers, loader writes to one weight macro); +1.3 ps at SS, +0.3 ps at TT | r28-signoff, ef2c627 |
| Clock tree | clock-pin slew at most 60 ps (TT); port registers within 5% or 30 ps of the mean | 90.6 ps at 10 of 8,404 pins, all on the leaf that also clocks three weight macros; port registers pass (42.0 ps at SS against 44.5); mean arrival 383.4 ps (SS) and 236.9 ps (FF) at the registers | r28-signoff, r26-final, ef2c627 |
| Cycles per RE times lanes | at most 32.32 | 16.000 x 2 = 32.0 | r28-signoff (bench), ef2c627 |
| RE throughput of one slice | 91.7 M RE/s per carrier | 70.3 M RE/s, so a carrier takes two slices | r28-signoff (bench), ef2c627 |
| Cells | about 50,000 placed (ceiling 100,000) | 75,462 synthesized, 74,032 placed, 83,987 after tree and routing (10,613 um2) at LANES = 2 | r21-place, r28-signoff, ef2c627 |
| Outline | 52% of the free area, 2:1, fixed at RTL freeze | 273.186 x 136.350 um (frozen) | r14-place, 0a7fdad |
| Utilization | at most about 65% in any region | 49.8% of the free rows at placement (regions 20.5% to 57.2%); on the final database 54.8%, regions 22.6% to 63.7% | r21-place, r26-final, ef2c627 |
| SLVT share | at most 28% of cells | 1.5% placed, 4.2% final (3,504 of 84,137 cells) | r21-place, r26-final, ef2c627 |
| Bench runs | all pass, on RTL and on both netlists | 12 of 12 on the RTL; every run on the synthesized and the final netlist from three random starts and all ones | r28-signoff, ef2c627 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | r28-signoff, ef2c627 |
| Coverage (in CI since the freeze) | 90% lines and branches | 98.4% lines, 96.2% branches | r28-signoff, ef2c627 |
| Equivalence, RTL match, structure, crossings | pass | pass | r28-signoff, ef2c627 |
| Scan | 16 chains, every flop but the TAP's | 8,326 scan flops on 16 chains; the shift simulation passes through all chains and the four-state simulation passes on the final netlist | r26-final, ef2c627 |
| SINR latency | at most 18 cycles after a group's last weight beat | 15 cycles on the final netlist (`make sinr-latency`) | r26-final, ef2c627 |
| Routing, DRC, LVS, antenna | clean | 1 router marker (M4 spacing at the abutted LLR FIFO macros); DRC and LVS pass (the deck's judged rules, macros as black boxes); ASAP7 has no antenna rules | r24-route, r28-signoff, ef2c627 |
| Power | power-virus workload on the final netlist | 141.6 mW, of which 106.1 mW in the macros (their Liberty power plus the estimates of 6, 4 and 3 mW) | r28-signoff, ef2c627 |
| Static drop | 3% per rail at 1.25 x power-virus power (2.4% at 1 x) | VDD 1.64%, VSS 1.83% at 1 x; 2.05% and 2.29% at 1.25 x (`scripts/ir_per_rail.py`) | r28-signoff, ef2c627 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 25 checks pass, 3 open (routing, slack, clocks), none failing outside `signoff/pending`; not signed off | r28-signoff, ef2c627 |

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
| `make signoff` | every stage to GDS, the whole sign-off run, the drop per rail (`scripts/ir_per_rail.py`), the floorplan rules on the final database and the netlist checks of the final netlist; outside CI (about 4 hours on 15 cores: synthesis to placement 43 min, tree 19 min, global route 23 min, detailed route 1 h 45 min with `FLOW_CORES=12`, final 10 min, sign-off 33 min, own checks about 15 min) |
| `make bump-sources-check` | fails when `signoff/bump_sources.toml` differs from the place stage's feed points |

CI (`.ci/run`, which calls `make test`) took 20 min 20 s in a clean clone with an empty HOME at
commit 9422da1, with the flow's detailed route running beside it on 12 of the 15 cores:
synthesis 8 min 24 s with the function checks beside it, floorplan 2 min, global placement and
legalization 5 min, then the early check (3 min) beside the floorplan rules. It was not measured
alone this time.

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

The second pass closed the drop, the electrical limits and the test-mode output paths. The SINR
tables moved west next to the LLR FIFO, M8 and M9 carry 2.0 um straps at 6.0 um and M5 stands at
1.35 um over the tables (`runs/second-pass.rst`): the drop fell from VDD 2.57% and VSS 3.33% to
1.64% and 1.83% at the power-virus power. The repair after global route keeps 15 ps of setup and
20% of slew margin, so setup fell from -15.5 ps on 7 endpoints to -3.77 ps on one and the slew
limit holds. In the whole sign-off run `r28-signoff` these pass: lock, design, bench, coverage,
mutants, gatesim (every bench run on the synthesized and the final netlist), size, equivalence,
RTL match, structure, crossings, placement, macros, grid, electrical, power, drop, DRC, LVS,
corners, parasitics, SDC, constraints, exceptions and goals. The project's own scripts pass on
the final database and netlist: the drop per rail, the floorplan rules (every region under 65%),
scan shift through all 16 chains, the four-state simulation and the SINR latency (15 cycles,
`make sinr-latency`).

Open (each is listed in `signoff/pending` with its figure and cause):

- Routing: one M4 spacing marker at the pin `rd_out[0]` of the upper LLR FIFO macro, which lies
  48 nm above the abutted lower macro's obstruction. No route can clear it; the two macros need a
  gap of a few tracks, which means a new layout from the floorplan on.
- Setup: -3.77 ps at SS on one endpoint in func, mbist and capture.
- Hold: -4.71 ps at FF on 7 endpoints (weight-port bits into the loader, the loader's writes to
  one weight macro). Hold was repaired with 10 ps of margin at global route, and routing took the
  rest.
- Clock-pin slew: 90.6 ps at TT against 60 ps at the 10 register pins of one leaf that also
  clocks three weight macros, up to 64 um from its buffer. Those macro pins need a buffer of their
  own after the tree (`flow/scripts/cts_post.tcl`), which means a new layout from the tree on.
- The ECO stage (`make eco`, `flow/scripts/eco.tcl`) that would mend setup and hold on the routed
  database does not work yet: its detailed route on the routed block reported 857,437 violations a
  third into its first pass and was stopped (run `r25-eco`). It is kept out of `make final`.
- The drop estimate at placement reads VDD 3.10% at 1.25 times on the loader's north strip, where
  sign-off reads well under the limit: the estimate spreads the logic power at one activity.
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
