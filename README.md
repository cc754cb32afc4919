# Walnut-LLR

Walnut-LLR is one slice of an uplink MMSE beamspace combiner. It takes the eight beams of a
carrier's resource elements, combines them into four MIMO layers with per-PRB-group MMSE weights,
computes each layer's post-equalization SINR and bias correction from the inverse-diagonal terms,
removes the MMSE bias and writes 8-bit max-log LLRs for QPSK to 256QAM to the LDPC decoder. It is
hardened flat in ASAP7 at 1.125 GHz (889 ps) with 12 SRAM macros. This repository holds the RTL,
testbench, reference model, constraints, the flow from RTL to GDS, the sign-off configuration and
the run records. The second pass took the design to GDS again after an RTL fix to the test-mode
AXI4-Lite outputs, a new grid and SINR table placement for the drop, wider repair margins and a
scripted ECO stage; the whole sign-off run gives {{VERDICT}} (see Status).

![Routed layout](doc/figures/routed.png)

The picture is the final layout of run `{{FINAL_RUN}}` (273.186 x 136.350 um), drawn from its GDS by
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
| Clock, setup | 889 ps at SS, 5% OCV, 27 ps setup uncertainty, all modes | -15.5 ps at SS in func, mbist and capture (7 endpoints); in shift and capture -4.34 ns and -0.23 ns from `ctl_rst_n` to the AXI4-Lite ready and valid outputs | r19-signoff, f26dee0 |
| Clock, hold | no negative slack, 8 ps uncertainty | +2.1 ps at FF | r19-signoff, f26dee0 |
| Clock tree | clock-pin slew at most 60 ps (TT); port registers within 5% or 30 ps of the mean | 67.0 ps at 8 of 8,404 pins; port registers pass; insertion 382.5 ps (SS) and 236.7 ps (FF) at the registers, 418.0 and 263.9 ps at the macros | r19-signoff, r18-final, f26dee0 |
| Cycles per RE times lanes | at most 32.32 | 16.000 x 2 = 32.0 | r19-signoff (bench), f26dee0 |
| RE throughput of one slice | 91.7 M RE/s per carrier | 70.3 M RE/s, so a carrier takes two slices | r19-signoff (bench), f26dee0 |
| Cells | about 50,000 placed (ceiling 100,000) | 75,834 synthesized, 74,742 placed, 83,855 after tree and routing (10,620 um2) at LANES = 2 | r14-place, r19-signoff, f26dee0 |
| Outline | 52% of the free area, 2:1, fixed at RTL freeze | 273.186 x 136.350 um (frozen) | r14-place, 0a7fdad |
| Utilization | at most about 65% in any region | 49.7% of the free rows at placement (regions 22.3% to 56.2%); on the final database 54.3%, channel 1 at 66.7% | r14-place, r18-final, f26dee0 |
| SLVT share | at most 28% of cells | 0.7% placed, 2.3% final (1,916 of 84,005 cells) | r14-place, r18-final, f26dee0 |
| Bench runs | all pass, on RTL and on both netlists | 12 of 12 on the RTL; every run on the synthesized and the final netlist from three random starts and all ones | r19-signoff, f26dee0 |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | r19-signoff, f26dee0 |
| Coverage (in CI since the freeze) | 90% lines and branches | 98.4% lines, 96.2% branches | r19-signoff, f26dee0 |
| Equivalence, RTL match, structure, crossings | pass | pass | r19-signoff, f26dee0 |
| Scan | 16 chains, every flop but the TAP's | 8,326 scan flops on 16 chains; shift simulation passes through all chains and the four-state simulation passes on the final netlist | r18-final, f26dee0 |
| Routing, DRC, LVS, antenna | clean | 1 router marker (M4 spacing at a FIFO macro pin); DRC and LVS pass (the deck's judged rules, macros as black boxes); ASAP7 has no antenna rules | r17-route, r19-signoff, f26dee0 |
| Power | power-virus workload on the final netlist | 141.5 mW (SRAM at their Liberty power plus the estimates of 6, 4 and 3 mW) | r19-signoff, f26dee0 |
| Static drop | 3% per rail at 1.25 x power-virus power (2.4% at 1 x) | VDD 2.57%, VSS 3.33% at 1 x; 3.21% and 4.17% at 1.25 x, at the SINR table macros | r19-signoff, `scripts/ir_per_rail.py`, f26dee0 |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 24 checks pass, 5 open (routing, ir, slack, clocks, electrical), none failing outside `signoff/pending`; not signed off | r19-signoff, f26dee0 |

Figures at placement use ideal clocks and estimated wires. The SRAM timing views are typical
only, so every figure that involves a macro pin is an estimate.

## Using the repository

The test command is `make test`. It runs the float check of the reference model, regenerates
the testbench vectors and compares them, runs the sign-off tool's lock, design, bench, coverage
and mutant checks, takes the design through synthesis, floorplan and placement, runs the sign-off
tool's early constraint check on the placed database and holds the placed design to the
floorplan and scan targets.

| Target | What it does |
|---|---|
| `make model-check` | fixed-point model against floating-point MMSE detection |
| `make cases` / `make cases-check` | writes or compares `tests/cases/` |
| `make bench` | sign-off lock, design and bench checks |
| `make function` | the same plus coverage and mutants |
| `make synth`, `make floorplan`, `make place` | flow stages, each saving its database under `build/flow` |
| `make early` | sign-off early check on the placed database |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, layers, supplies, scan |
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | back-end stages (outside CI); `eco` repairs the routed database one corner a session (`flow/scripts/eco.tcl`) |
| `make netlist-checks` | scan shift, four-state and SINR latency (`make sinr-latency`) simulations of the latest netlist |
| `make signoff` | every stage to GDS, the whole sign-off run, the drop per rail (`scripts/ir_per_rail.py`), the floorplan rules on the final database and the netlist checks of the final netlist; outside CI (about 4 hours on 15 cores: synthesis to placement 50 min, tree and global route 35 min, detailed route 1 h 52 min with `FLOW_CORES=12`, final 12 min, sign-off 27 min) |
| `make bump-sources-check` | fails when `signoff/bump_sources.toml` differs from the place stage's feed points |

CI (`.ci/run`, which calls `make test`) took 51 minutes in a clean clone with an empty HOME, with
the flow's tree and global route beside it on the same 15 cores.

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

RTL freeze: the RTL is frozen at commit 6194f39 (see the specification's RTL freeze section).
Later RTL changes need a reason from a report, a review finding or a failing test. Coverage (90%
of lines and branches), the bench and the mutants run in CI on every landing.

Closed in the first full pass: scan on 16 chains stitched by location, the designed clock tree
(macros on the register tree, `ctl_clk` as a `clk` branch, gate balancing), the grid fed from the
bump array with the drop judged at placement, global route with no overflow, detailed route,
fill, GDS and a whole sign-off run in the four modes at every corner (run `r19-signoff`). Lock,
design, bench, coverage, mutants, gatesim (every bench run, MBIST and TAP among them, on the
synthesized and the final netlist), size, equivalence, RTL match, structure, crossings,
placement, macros, grid, power, DRC, LVS, corners, parasitics, SDC, constraints, exceptions,
goals and record pass. The scan shift and four-state simulations pass on the final netlist.

Open (each is listed in `signoff/pending` with its figure and cause):

- Setup: -15.5 ps at SS on 7 endpoints (lane `imag_sum`, ingress beat registers), lost from global
  route to extraction; to be repaired by an ECO on the routed database.
- Test-mode output paths: in shift and capture the five AXI4-Lite ready and valid outputs are
  gated by the control reset straight from `ctl_rst_n` (-4.34 ns in shift). The fix is in the RTL
  (plain flop outputs), with this sign-off report as its reason.
- Electrical: slew over 0.32 ns at 44 to 65 pins, on one fanout-87 net of the loader.
- Clock slew: 67 ps against 60 ps at 8 clock pins (TT).
- Routing: one M4 spacing marker at a FIFO macro pin.
- Drop: VDD 2.57% and VSS 3.33% at the power-virus power against 2.4%, at the SINR table macros on
  the east edge, 31 um from the last bump column. The placement estimate did not add the tables'
  3 mW to their Liberty power as sign-off does, so it read low there.
- Region density on the final database: channel 1 at 66.7% against about 65% (tree and hold
  buffers added 12.7 points after placement).
- No script measures the SINR latency on the netlist; the RTL assertion holds it in every bench run
  and every bench run passes on the final netlist.
- The bias correction saturates at an MSE of 0.498, so LLRs below 0 dB SINR are too small
  (see the error budget in `doc/spec.rst`).

The power virus does not access every SRAM in every cycle as the requirements ask, because no
function does. It drives every macro port at its functional maximum and SRAM power is charged at
the full estimates (6, 4 and 3 mW) on top of the macros' Liberty power, whatever the activity.

The DRC deck of the sign-off tool ran on 79 of the die's 392 windows, and 236,895 markers lie in
18 rules that the tool does not judge because stock blocks break them too (mostly via enclosure
rules `V7.M8.AUX.2` and `V6.M7.AUX.2` at the power grid's vias); they are listed here and not
waived by the project.
