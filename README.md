# Walnut-LLR

Walnut-LLR is one slice of an uplink MMSE beamspace combiner. It takes the eight beams of a
carrier's resource elements, combines them into four MIMO layers with per-PRB-group MMSE weights,
computes each layer's post-equalization SINR and bias correction from the inverse-diagonal terms,
removes the MMSE bias and writes 8-bit max-log LLRs for QPSK to 256QAM to the LDPC decoder. It is
hardened flat in ASAP7 at 1.125 GHz (889 ps) with 12 SRAM macros. This repository holds the RTL,
testbench, reference model, constraints, the flow from RTL to GDS, the sign-off configuration and
the run records. The fourth pass took the design to GDS again with the AXI4-Lite handshake
outputs held low from the reset pin, delay cells for hold repair, a slew margin derived from
extraction and an ECO that also swaps flops. The whole sign-off run `r48-signoff` gives SIGNOFF
OPEN: every check passes but clocks, where 7 clock pins of one gated leaf read up to 72.8 ps at
TT against 60. The block is not signed off (see Status).

![Cells by unit](doc/figures/units.png)

The picture is the final layout of run `r46-final` (273.186 x 136.350 um), drawn by
`scripts/unit_picture.py` from its DEF: standard cells coloured by the unit they belong to
(repair buffers with the unit that they serve), over the 12 macros and the northeast keep-out.
Samples enter on the west edge into the ingress (south-west), weights on the north edge into the
loader and the weight macros, whose lanes sit in the south band below their layer pairs; the SINR
unit and the LLR generator fill the south band and the east, and LLRs leave through the FIFO
macros and the egress on the east edge. The drop maps of `r47-signoff` are in
`doc/figures/drop_VDD.png` and `drop_VSS.png` (`scripts/drop_map.py`), and the metal drawing of
the second layout (`r26-final`) in `doc/figures/routed.png`.

## Targets and results

Timing is flat: the block is one level, with no hardened partition inside it, and sign-off times
the whole layout in each of the four modes (`func`, `mbist`, `shift`, `capture`) at the slow
(SS, max RC) and fast (FF, min RC) corners.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup | 889 ps at SS, 5% OCV, 27 ps setup uncertainty, all modes | +9.0 ps at SS in func, mbist and capture (the weight port into the loader), +180 ps in shift; passes at TT and FF | r47-signoff, d2db0c1 (layout ebdb5d2) |
| Clock, hold | no negative slack, 8 ps uncertainty | +6.6 ps at FF, +14.0 ps at TT, +24.7 ps at SS in every mode | r47-signoff, d2db0c1 |
| Clock tree | clock-pin slew at most 60 ps (TT); port registers within 5% or 30 ps of the mean | 72.8 ps at 7 of 8,404 pins, all on one gated leaf of the loader's write clock; port skew passes (13.6 ps); mean arrival at the registers 356.9 ps (SS) and 222.1 ps (FF) | r47-signoff, r46-final |
| Cycles per RE times lanes | at most 32.32 | 16.000 x 2 = 32.0 | r47-signoff (bench) |
| RE throughput of one slice | 91.7 M RE/s per carrier | 70.3 M RE/s, so a carrier takes two slices | r47-signoff (bench) |
| Cells | about 50,000 placed (ceiling 100,000) | 75,610 synthesized, 74,599 placed, 81,379 on the final database without fill (10,536 um2) at LANES = 2 | r41-place, r47-signoff |
| Outline | 52% of the free area, 2:1, fixed at RTL freeze | 273.186 x 136.350 um (frozen; the goal `die_area_um2` passes) | r47-signoff |
| Utilization | at most about 65% in any region | regions 19.8% to 56.8% at placement; on the final database 54.3% of the free rows, regions 23.0% to 61.7% | r41-place, r46-final |
| SLVT share | at most 28% of cells | 1.7% placed, 3.8% final (3,080 of 81,379 cells) | r41-place, r46-final |
| Bench runs | all pass, on RTL and on both netlists | 12 of 12 on the RTL, and on the synthesized and the final netlist from every start (seeds 1 to 3 and all ones) | r47-signoff |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | r47-signoff |
| Coverage (in CI since the freeze) | 90% lines and branches | 98.4% lines, 96.2% branches | r47-signoff |
| Equivalence, RTL match, structure, crossings | pass | pass | r47-signoff |
| Scan | 16 chains, every flop but the TAP's | 8,326 scan flops on 16 chains (520 or 521 a chain, `doc/scan_chains.rst`); the shift and four-state simulations pass on the final netlist | r46-final |
| SINR latency | at most 18 cycles after a group's last weight beat | 15 cycles on the final netlist (`make sinr-latency`) | r46-final |
| Routing, DRC, LVS, antenna | clean | 0 router markers; DRC and LVS pass (the deck's judged rules, macros as black boxes); ASAP7 has no antenna rules | r44-route, r47-signoff |
| Electrical | slew at most 0.32 ns | no pin over; worst 0.300 ns at SS | r47-signoff |
| Power | power-virus workload on the final netlist | 141.0 mW, of which 106.1 mW in the macros (their Liberty power plus the estimates of 6, 4 and 3 mW) | r47-signoff |
| Static drop | 3% per rail at 1.25 x power-virus power (2.4% at 1 x) | VDD 1.58%, VSS 1.83% at 1 x; 1.97% and 2.28% at 1.25 x (`scripts/ir_per_rail.py`) | r47-signoff |
| Hand-off views | GDS, LEF abstract, Liberty, drop per rail | LEF and Liberty SS and FF of r46-final under `views/`, compared by sign-off (`[[rebuilt]]`); drop per rail in the integration notes | r46-final, r47-signoff |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass, clocks open (in `signoff/pending`); not signed off | r48-signoff, e7334de |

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | back-end stages (outside CI); `eco` mends setup, slew and hold on the routed database by threshold swaps, one corner a session, the launching flop included where no gate lies between two flops (`flow/scripts/eco.tcl`), and `final` reads its database |
| `make estimate-check` | the estimates after the tree and after global route against extraction, by clock group and endpoint (`scripts/estimate_table.py`) |
| `make figures` | the unit picture, the drop maps per rail and the scan chain table from the final layout and the last sign-off run |
| `make netlist-checks` | scan shift, four-state and SINR latency (`make sinr-latency`) simulations of the latest netlist |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off run (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `--release` judges the release bars), the drop per rail (`scripts/ir_per_rail.py`), the floorplan rules on the final database, the netlist checks of the final netlist and the Liberty check; outside CI. On 15 cores in the fourth pass: synthesis, floorplan and placement 48 min, tree 10 min, global route 48 min, detailed route 1 h 30 min with `FLOW_CORES=12` (32 GB), ECO 7 min, final 11 min, views 9 min 30 s, sign-off run 22 min, netlist checks 3 min, with other work sharing the cores |
| `make bump-sources-check` | fails when `signoff/bump_sources.toml` differs from the place stage's feed points |

CI (`.ci/run`, which calls `make test`) took 14 min 55 s alone in a clean clone with an empty HOME
at commit 5f135db (synthesis with the function checks beside it, floorplan, global placement and
legalization, then the early check beside the floorplan rules). At 49191b4 it passed in 24 min
16 s pinned to 3 cores, beside a detailed route on 12 threads, and at 827ee87 in 21 min 11 s
beside a whole sign-off run.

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
| `views/` | hand-off LEF abstract and Liberty models (SS, FF) of the final layout, written by `make views` (`flow/scripts/views.tcl`) |

## Status

RTL freeze: the RTL was frozen at commit 6194f39 (see the specification's RTL freeze section).
Two changes came after it. At 6c04c79 (reason: `r19-signoff`) the five AXI4-Lite ready and valid
outputs came straight from their flops, and at 8ae2807 (reason: the gatesim failures of
`r37-signoff`) each of them is its flop ANDed with the `ctl_rst_n` pin, so that they are low
from power-up. Later RTL changes need a reason from a report, a review finding or a failing
test. Coverage (90% of lines and branches), the bench and the mutants run in CI on every
landing.

The fourth pass (`runs/fourth-pass.rst`) closed gatesim (the handshake outputs are low from
power-up, 24 of 24 bench runs pass on both netlists), hold (+6.6 ps at FF, after the ECO may swap
the launching flop and the tree's hold repair uses delay cells), slew (no pin over 0.32 ns, after
a slew margin of 45% in the repair after global route, derived from the estimate's error on the
two failing nets) and the floorplan rules on the final database (channel 1 at 61.7%, with 2,176
hold buffers in place of 7,547). In `r47-signoff` every check passes but clocks, and `r48-signoff`
ran the whole check again with the stale pending rows removed. The project's own scripts pass on
the final netlist and database: the drop per rail, the floorplan rules, scan shift through all 16
chains, the four-state simulation, the SINR latency (15 cycles) and the Liberty check.
`make signoff` was not run in one go: the stages ran one by one from clean worktrees of their
commits (8ae2807 to ebdb5d2) into one build folder, and the sign-off steps at d2db0c1, because
the constraints changed after the layout (a false path that replaced a bound over the
specification's limit) and make would have built every stage again.

Open (each is listed in `signoff/pending` with its figure and cause):

- Clock-pin slew: 72.8 ps at TT against 60 ps at 7 pins, the registers of one gated leaf of the
  loader's `g_write[1]` write clock whose driver stands 41 to 47 um from all of them. The tree
  step now moves such drivers onto their registers and gives far pins a buffer of their own
  (69adbb4, `r40-tree-trial`), but this layout's tree was built before that change.
- Release 1.0: it needs one `make signoff` from a clean checkout at the release commit with the
  tree step above, then `signoff run --release`; not started.
- The ECO cannot add cells: a detailed route of the changed nets on the routed block stands at some
  857,000 violations a third into its first pass (`r25-eco`, `r30-eco-trials`). It mends setup,
  slew and hold by threshold swaps only.
- Weakness found in the fourth pass: a write that the AXI4-Lite master still holds while
  `ctl_rst_n` falls acts on the registers at edges 1 and 2 although the port never shows ready,
  so writes to `MBIST_CTRL` or `ERR_CLEAR` reach the core domain and a master that is not reset
  with the pin has its write taken twice. The interface document requires the master to be reset
  with the pin.
- The global-route estimate reads the clock 40 to 52 ps late at SS and 23 to 31 ps at FF
  (`r29-estimate`); a fit of the layer values that corrects it made setup estimates on long signal
  wires optimistic, so it is not used.
- The insertion delay fell from 405.1 ps (third layout) to 356.9 ps at SS with the same tree
  settings, because the builder put 10 buffer levels between the clk pin and most registers
  (7,283 registers) where the third tree had 12 (7,892). Why it chose fewer levels on this
  placement we have not traced, so a new layout may get the deeper tree again.
- The placement's drop estimate read VDD 3.38% and VSS 3.29% at 1.25 times in `r41-place`, above
  the sign-off figures and above the third placement's estimate, which we have not explained.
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
