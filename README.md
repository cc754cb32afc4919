# Walnut-LLR

Walnut-LLR is one slice of an uplink MMSE beamspace combiner. It takes the eight beams of a
carrier's resource elements, combines them into four MIMO layers with per-PRB-group MMSE weights,
computes each layer's post-equalization SINR and bias correction from the inverse-diagonal terms,
removes the MMSE bias and writes 8-bit max-log LLRs for QPSK to 256QAM to the LDPC decoder. It is
hardened flat in ASAP7 at 1.125 GHz (889 ps) with 12 SRAM macros. This repository holds the RTL,
testbench, reference model, constraints, the flow from RTL to GDS, the sign-off configuration and
the run records. Release 1.0 is commit 3b1b95c: one `make signoff` from a fresh clone of it,
with an empty build folder, built every stage from RTL to GDS and the hand-off views, and gave
`SIGNOFF PASS walnut_llr: 30 passed; not applicable: frozen, antenna, levels, faults` with
`--release` (run `r53`), with every project check in the command passing, among them the check
of the Liberty models against the block. Release 1.1 changes the control reset so that no
AXI4-Lite write offered after `ctl_rst_n` falls can act, as a functional ECO on the 1.0 layout
(`make release-1.1`, see Releases below). A four-lane derivative, one slice per carrier under
the same cell name, has its layout closed: on the layout of run `r73`, with its views and
record committed at 425d9b6, `signoff run signoff/walnut_llr_4lane.toml --release` gives
`SIGNOFF PASS walnut_llr_4lane` (`r73-recheck`) against the testbench of that time. At later
commits `make signoff` builds the 1.0 flow on the mended sources, which is no release; its
layout, `r91`, and the views and record committed from it are described under "The 1.0 flow on
the mended sources" below.

The locked testbench has since gained cases that releases 1.0 and 1.1 fail: a core reset or an
MBIST run inside a set, or after the ingress took the starts of one or two slots whose first sets
the loader had not taken (both streams can stop for good), a second reset before the first set
of a slot that an earlier reset lost, resets one after another before the loader opens a slot, a
slot after an idle reset that reuses the last slot's number, a start of slot after a whole RE and
before `smp_tlast`, a second set for a group right behind the first, and resets one after
another after a reset that found the loader with one or two slots open ahead of the ingress. The
RTL is mended in the sources from which every slice is built, and the control reset's paths to
the AXI4-Lite handshake outputs are timed from release 1.2 on (review rows E1 to E10 in
`doc/design_review.rst`). Releases 1.4 (two lanes) and 2.2 (four lanes) carry every mend; their
state is given under Releases below. Release 1.3 (79ab8b4, layout `r86`) lacks the mend of row
E10, releases 1.2 (d82a1b8) and 2.1 (f689446, layout `r85`) also that of row E9, release 2.0
(ef41d3d) also that of row E8, and releases 1.0 and 1.1 every one of these mends.

![Cells by unit](doc/figures/units.png)

The picture is the final layout of run `r50-final` (273.186 x 136.350 um; `r53-final` redraws it byte for byte), drawn by
`scripts/unit_picture.py` from its DEF: standard cells coloured by the unit they belong to
(repair buffers with the unit that they serve), over the 12 macros and the northeast keep-out.
Samples enter on the west edge into the ingress (south-west), weights on the north edge into the
loader and the weight macros, whose lanes sit in the south band below their layer pairs; the SINR
unit and the LLR generator fill the south band and the east, and LLRs leave through the FIFO
macros and the egress on the east edge. The drop maps of `r51-release` (redrawn byte for byte from `r53-release`) are in
`doc/figures/drop_VDD.png` and `drop_VSS.png` (`scripts/drop_map.py`), and the metal drawing of
the second layout (`r26-final`) in `doc/figures/routed.png`.

## Targets and results

Timing is flat: the block is one level, with no hardened partition inside it, and sign-off times
the whole layout in each of the four modes (`func`, `mbist`, `shift`, `capture`) at the slow
(SS, max RC) and fast (FF, min RC) corners.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Clock, setup | 889 ps at SS, 5% OCV, 27 ps setup uncertainty, all modes | +4.5 ps at SS in func, mbist and capture (the weight port into the loader), +178 ps in shift; passes at TT and FF | r53-release, 3b1b95c |
| Clock, hold | no negative slack, 8 ps uncertainty | +3.9 ps at FF, +14.6 ps at TT, +24.1 ps at SS in every mode | r53-release, 3b1b95c |
| Clock tree | clock-pin slew at most 60 ps (TT); port registers within 5% or 30 ps of the mean | worst clock-pin slew 22.7 ps; port skew 18.4 ps; mean arrival at the registers 357.1 ps (SS) and 222.4 ps (FF) | r53-release, r53-final |
| Cycles per RE times lanes | at most 32.32 | 16.000 x 2 = 32.0 | r53-release (bench) |
| RE throughput of one slice | 91.7 M RE/s per carrier | 70.3 M RE/s, so a carrier takes two slices | r53-release (bench) |
| Cells | about 50,000 placed (ceiling 100,000) | 75,610 synthesized, 74,599 placed, 81,311 on the final database without fill (10,530 um2) at LANES = 2 | r53-place, r53-release |
| Outline | 52% of the free area, 2:1, fixed at RTL freeze | 273.186 x 136.350 um (frozen; the goal `die_area_um2` passes) | r53-release |
| Utilization | at most about 65% in any region | regions 19.8% to 56.8% at placement; on the final database 54.3% of the free rows, regions 22.9% to 61.4% | r53-place, r53-final |
| SLVT share | at most 28% of cells | 1.7% placed, 3.7% final (2,973 of 81,311 cells) | r53-place, r53-final |
| Bench runs | all pass, on RTL and on both netlists | 12 of 12 on the RTL, and on the synthesized and the final netlist from every start (seeds 1 to 3 and all ones) | r53-release |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | r53-release |
| Coverage (in CI since the freeze) | 90% lines and branches | 98.4% lines, 96.2% branches | r53-release |
| Equivalence, RTL match, structure, crossings | pass | pass | r53-release |
| Scan | 16 chains, every flop but the TAP's | 8,326 scan flops on 16 chains (520 or 521 a chain, `doc/scan_chains.rst`); the shift and four-state simulations pass on the final netlist | r53-final |
| SINR latency | at most 18 cycles after a group's last weight beat | 15 cycles on the final netlist (`make sinr-latency`) | r53-final |
| Routing, DRC, LVS, antenna | clean | 0 router markers; DRC and LVS pass (the deck's judged rules, macros as black boxes); ASAP7 has no antenna rules | r53-route, r53-release |
| Electrical | slew at most 0.32 ns | no pin over | r53-release |
| Power | power-virus workload on the final netlist | 141.0 mW, of which 106.1 mW in the macros (their Liberty power plus the estimates of 6, 4 and 3 mW) | r53-release |
| Static drop | 3% per rail at 1.25 x power-virus power (2.4% at 1 x) | VDD 1.58%, VSS 1.83% at 1 x; 1.97% and 2.28% at 1.25 x (`scripts/ir_per_rail.py`) | r53-release |
| Hand-off views | GDS, LEF abstract, Liberty, drop per rail | LEF and Liberty SS and FF of r52-final under `views/` at 3b1b95c (`views/` now holds `r91-final`'s), each with an early companion model for hold (`*_early.lib`), equal to those that r53 built again (`rebuilt` passes); drop per rail in the integration notes. The Liberty check passes on the pairs: largest difference 1.93 ps on setup and 2.04 ps on hold, both at the `smp_*` outputs at FF | r52-final, r53-release |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` (30 passed; frozen, antenna, levels and faults not applicable), and every project check in `make signoff` passes | r53-release, 3b1b95c |

Figures at placement use ideal clocks and estimated wires. The SRAM timing views are typical
only, so every figure that involves a macro pin is an estimate.

## Using the repository

The test command is `make test`. It runs the float check of the reference model, regenerates
the testbench vectors and compares them, and then, side by side, the sign-off tool's lock,
design, bench, coverage and mutant checks, and synthesis, floorplan and global placement in a
folder of CI's own (`build/ci-flow`). On the globally placed database it runs the sign-off tool's
early check of constraints and taps and holds the design to the floorplan and scan rules
(`scripts/check_floorplan.tcl`). It does the same for the release 1.1 patch's function checks
and for the four-lane derivative (function checks, synthesis, floorplan, global placement, early
check and floorplan rules), and leaves nothing of 1.0's out. CI's global placement runs without
the timing-driven and routability-driven modes, since none of these checks depends on them.
CI's entry point, `.ci/run`, keeps the whole output of `make test` in `build/ci.log`; since the
jobs run side by side, it prints that log's failure lines (make's `***` lines, the sign-off tool's
FAIL lines, tool errors and crashes) again at the end when a job fails. It was seen to do so on a
clone with a corrupted four-lane patch.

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
| `make cts`, `make grt`, `make route`, `make eco`, `make final` | back-end stages (outside CI); `route` first puts delay cells in front of the endpoint pins that the global-route estimate reads under the hold margin at FF (the hold-cell step, `flow/scripts/grt_hold.tcl`, below); `eco` brings late port registers' clocks in and early ones' out by threshold swaps of their clock cells (`flow/scripts/clock_skew_eco.tcl`) and then mends setup, slew and hold on the routed database by threshold swaps, one corner a session, the launching flop included where no gate lies between two flops (`flow/scripts/eco.tcl`), and `final` reads its database |
| `make estimate-check` | the estimates after the tree and after global route against extraction, by clock group and endpoint (`scripts/estimate_table.py`) |
| `make figures` | the unit picture, the drop maps per rail and the scan chain table from the final layout and the last sign-off run |
| `make netlist-checks` | scan shift, four-state and SINR latency (`make sinr-latency`) simulations of the latest netlist |
| `make signoff` | every stage to GDS, the hand-off views, the whole sign-off run (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`, `--release` judges the release bars), the drop per rail (`scripts/ir_per_rail.py`), the floorplan rules on the final database, the netlist checks of the final netlist and the Liberty check; outside CI. On 15 cores with `FLOW_CORES=12` in the release run (`r53`): synthesis 3 min, floorplan 1 min, placement 20 min, tree 6 min, global route 28 min, detailed route 44 min (32.1 GB), fill and ECO 4 min, final 6 min, views 5 min, sign-off run 9 min, own checks 4 min, 2 h 10 min in all (the fifth pass took 4 h 54 min on another machine of the same kind); on the mended sources with the default 8 threads (`r90`): synthesis 3 min, floorplan 1 min, placement 20 min, tree 7 min, global route 18 min, hold-cell step 1 min, detailed route 44 min (31.3 GB), ECO 8 min, final and views 20 min, sign-off run 10 min, own checks 5 min |
| `make bump-sources-check` | fails when `signoff/bump_sources.toml` differs from the place stage's feed points |
| `make release-1.1` | release 1.1 from a clean checkout: `make signoff` on the 1.0 layout, then `make eco-signoff`; outside CI |
| `make eco-source`, `make eco-synth` | a copy of `rtl/`, `tb/` and `flow/constraints/` with `eco/release-1.1.patch` applied, under `build/eco/source`, and its synthesis with the flow's settings under `build/eco/synth` |
| `make eco-edit`, `make eco-route`, `make eco-final`, `make eco-views` | the functional ECO on the 1.0 final database under `build/eco/flow`: the changed module's gates and the new flop brought in with every start cell kept, each new cell in the nearest room where no kept wire comes near its pins (`eco/netlist_diff.py`, `eco/functional_eco.tcl`); the changed nets routed alone in a scratch session from DEF with every other net held as special wiring, their wires copied back step by step, and the router's own rule check in their regions before and after, with blockages at new markers for another round (`eco/eco_route_prep.tcl`, `eco_route_scratch.tcl`, `eco_route.tcl`, `eco_route_check.tcl`, `eco_wires.tcl`); the threshold-swap rounds; the final report and GDS, and the views under `build/eco/views`. `ECO_ROUTE=all` routes every net again from its guides instead (`eco/eco_route_all.tcl`, the route of `r55`) |
| `make eco-signoff` | the sign-off run of `signoff/walnut_llr_eco.toml` (`SIGNOFF_FLAGS` as for `make signoff`) and the project's own checks on the ECO layout: drop per rail, floorplan rules, scan shift, four-state, SINR latency and the Liberty check of the ECO's views |
| `make eco-function` | the sign-off tool's lock, design, bench, coverage and mutant checks of the patched copy; in CI |
| `make eco-figures` | the scan chain table of the ECO netlist (`doc/scan_chains_1.1.rst`) |
| `make release-1.4` | release 1.4 from a clean checkout: `make two-lane-signoff SIGNOFF_FLAGS=--release`; outside CI (releases 1.2 and 1.3 are rebuilt by `make release-1.2` at d82a1b8 and `make release-1.3` at 79ab8b4) |
| `make two-lane-source` | a copy of the tree under `build/two_lane/source` with `eco/release-1.1.patch`, `eco/control-reset.patch`, the derivative's view patch for the arcs from `ctl_rst_n` (`four_lane/views-through.patch`) and `two_lane/eco-rounds.patch` (the ECO stage without the clock rounds) applied; the four channels of 18.2 um with the 4 um soft strip down channel 1, the hold-cell step and the port-measured output arcs come with the 1.0 flow |
| `make two-lane-grt`, `make two-lane-final`, `make two-lane-views` | the copy's 1.0 flow stages and views under `build/two_lane`, on 8 threads (`TWO_LANE_CORES`) |
| `make two-lane-signoff` | every stage to GDS, the views, the sign-off run of `signoff/walnut_llr_v1_2.toml` (the two-lane slice from release 1.2 on) and the own checks on the two-lane layout, as `make signoff` does for 1.0 |
| `make two-lane-function` | the sign-off tool's lock, design, bench, coverage and mutant checks of the two-lane copy |

With the derivative's checks, CI passed at 9b65aac in 11 min 15 s in a clean clone with an empty
HOME, beside the global route of `r64`, and at ecebd6f in 10 min 0 s beside a sign-off run of the
derivative's clocks. With the ingress guide in the derivative's global placement, it passed at
bbbe866 in 10 min 39 s beside `r65-trial`'s global route, at 3ff0abc in 12 min 21 s, at 32dc7c5
in 11 min 6 s beside `r67`'s placement, at fd4d45c in 10 min 34 s beside `r73`'s ECO and final
stages, at 469b47c in 10 min 15 s alone, at cf1405e in 12 min 47 s beside `r68`'s detailed
route, and at 12ba62f in 13 min 39 s beside a scratch route of `r68`'s layout. With the mend of
review row E6 and the bench's later cases, it passed at e4227b3 in 12 min 0 s beside `r79`'s tree
and `r78`'s placement, at ed6fd58 in 14 min 16 s beside `r80`'s tree and global route, at dbc2c93 in 13 min 56 s beside `r80`'s ECO stage, and at 065e5a8 in 13 min 8 s, its first half beside `r80-hold4`'s router. With the mend of row E8, on a machine started empty, it passed at ccae323 in 11 min 34 s beside `r82`'s detailed route. It passed at d82a1b8 in 17 min 47 s beside `r82-release`, and at d4fb0ef in 13 min 46 s alone. With the rail-end step of release 2.1 it passed at 624a39e in 12 min 15 s beside `r85`'s tree and global route, and at c598a92 (release 2.1's documents) in 10 min 14 s alone. With the mend of review row E9 it passed at 0d98286 in 12 min 7 s beside `r87`'s detailed route, and at 913efa6 (release 1.3's documents) in 14 min 19 s beside `r88`'s. Before the derivative, CI (`.ci/run`, which calls `make test`) took 14 min 55 s alone in a clean clone with an empty HOME
at commit 5f135db (synthesis with the function checks beside it, floorplan, global placement and
legalization, then the early check beside the floorplan rules). At 49191b4 it passed in 24 min
16 s pinned to 3 cores, beside a detailed route on 12 threads, and at 827ee87 in 21 min 11 s
beside a whole sign-off run. At 114f61d it passed in 28 min 10 s pinned to 3 cores beside the
synthesis and placement of `r50`, and at 3b1b95c in 13 min 32 s pinned to 3 cores beside the
synthesis and placement of `r53`. At e42e108 it passed alone in 6 min 28 s in a clean clone with an empty HOME. With the release 1.1 patch's function checks beside the rest (`make eco-function`), it passed
at 95bd7c4 alone in 7 min 21 s in a clean clone with an empty HOME, and at d3551c1 in 17 min 26 s
pinned to 3 cores beside the placement and tree of `r60`.

`build/` is kept out of git. A stage is redone when the content of its inputs changes.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS counts as signed off),
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform, Yosys with its built-in slang
front end, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, patch and rsync.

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
| `views/` | hand-off LEF abstract and Liberty models (SS, FF, each with an early companion for hold) of the final layout that `make signoff` builds (`r91-final`; release 1.0's are at 3b1b95c), written by `make views` (`flow/scripts/views.tcl`) |
| `four_lane/` | the four-lane derivative: its patches, make targets and design description, the port-arrival trace (`port_arrivals/`) and the view writer's small case (`view_writer_case/`) |
| `eco/` | release 1.1: the patch, the ECO scripts and make targets, the patched copy's design description, and the hand-off LEF and Liberty models of the ECO layout under `eco/views/` |

## Releases

| Release | Commit | What it is | Verdict | Run |
|---|---|---|---|---|
| 1.0 | 3b1b95c | the design as frozen, every stage from RTL to GDS and the hand-off views (`make signoff`) | `SIGNOFF PASS walnut_llr: 30 passed; not applicable: frozen, antenna, levels, faults` with `--release`, and every project check passing | r53-release |
| 1.1 | 6948624 | 1.0 with the control reset asserted one `ctl_clk` edge after `ctl_rst_n` falls, as a functional ECO on the 1.0 layout (`make release-1.1`) | `SIGNOFF PASS walnut_llr_eco: 31 passed; not applicable: antenna, levels, faults` with `--release`, and every project check on the ECO layout passing | r60 |
| 1.2 | d82a1b8 | 1.1 with the stream mend and the control reset's timing (`eco/control-reset.patch`), two lanes, laid out from RTL with the 1.0 flow and outline, four channels of 18.2 um with a soft strip down channel 1, and the hold-cell step before the detailed route (`make release-1.2`, configuration `signoff/walnut_llr_v1_2.toml`) | `SIGNOFF PASS walnut_llr_v1_2: 29 passed; not applicable: lock, frozen, antenna, levels, faults` with `--release`, and every project check passing | r82, r82-release |
| 1.3 | 79ab8b4 | 1.2 with the mend of review row E9 (the lost-slot mask names only slots whose first sets are still to come), laid out from RTL as 1.2 (`make release-1.3`, configuration `signoff/walnut_llr_v1_2.toml`) | `SIGNOFF PASS walnut_llr_v1_2: 29 passed; not applicable: lock, frozen, antenna, levels, faults` with `--release`, and every project check passing | r86, r86-release |
| 1.4 | c13a274 | 1.3 with the mend of review row E10 (the loader keeps the last two first sets through resets, and the mask leaves them out), laid out from RTL as 1.3 (`make release-1.4`, configuration `signoff/walnut_llr_v1_2.toml`) | `SIGNOFF PASS walnut_llr_v1_2: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record` with `--record`, and every project check passing; no `--release` run | r92, r92-signoff |
| 2.0 | ef41d3d | the four-lane derivative of 1.2, with the stream mend of review rows E1 to E6, not E8 (`make release-2.0`, configuration `signoff/walnut_llr_4lane.toml`) | `SIGNOFF PASS walnut_llr_4lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults` with `--release`, and every project check passing | r79, r81-release |
| 2.1 | f689446 | the four-lane derivative of 1.2 with every mend (review rows E1 to E8), and the clock cells off the ends of the rows' rails (`make release-2.1`, configuration `signoff/walnut_llr_4lane.toml`) | `SIGNOFF PASS walnut_llr_4lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults` with `--release`, and every project check passing | r85, r85-release |
| 2.2 | 9e00ec3 | the four-lane derivative with every mend (review rows E1 to E10), laid out from RTL with the rail-end step that keeps a leaf cell beside registers beyond its row's end (`make release-2.2`, configuration `signoff/walnut_llr_4lane.toml`) | `SIGNOFF PASS walnut_llr_4lane: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record` with `--record`, and every project check passing; no `--release` run | r93, r93-signoff |

Releases 1.0 and 1.1 fail the bench runs `framing`, `late_groups`, `core_reset`, `mbist_axil`
and `mbist_tap` of the present locked testbench, at the cases added after 1.1, and 1.1 leaves
the paths from `ctl_rst_n` to the five AXI4-Lite handshake outputs untimed although its master
may run on through the reset. Their layouts are kept as they are for chips that already use
them; a chip that resets its block in mid-traffic needs 1.4 or 2.2. Release 1.3 fails the cases
of review row E10 in `core_reset` (resets one after another after a reset that found the loader
with slots open ahead of the ingress, where a later slot is dropped), releases 1.2 and 2.1 also
those of row E9, and release 2.0 the two-reset cases of row E8 as well.

Each release is rebuilt from its own commit. From c010644 on, the sources carry the stream mend,
so at later commits `make signoff` builds the 1.0 flow on the mended RTL without the release 1.1
patch, which is no release (see The 1.0 flow on the mended sources below), and `make release-1.1` no longer rebuilds 1.1: its functional ECO
(`eco/netlist_diff.py`, `eco/functional_eco.tcl`, the `eco_route*.tcl` scripts and the ECO's
configuration `signoff/walnut_llr_eco.toml`) stays in the tree for the record and runs at
6948624. Releases 1.2 to 1.4 and 2.0 to 2.2 are laid out from RTL and need none of it. At later
commits `make release-1.4` builds the two-lane layout and `make release-2.2` the four-lane layout
with every mend; releases 1.2, 1.3, 2.0 and 2.1 are rebuilt by `make release-1.2`, `make
release-1.3`, `make release-2.0` and `make release-2.1` at d82a1b8, 79ab8b4, ef41d3d and f689446. CI keeps running the function checks of
the mended sources without the release 1.1 patch (`make function`), with it (`make
eco-function`, the RTL of the two-lane slice) and at four lanes (`make four-lane-function`).

### Release 1.4 layout

`r92`: a fresh clone of 64e94e1 (the kept first sets of review row E10) with an empty build
folder; `make two-lane-grt` beside the global routes of `r91` and `r93`, then `make
two-lane-final` and `make two-lane-views` on 8 threads, after the detailed routes of `r91` and
`r93`. The global route's repair left setup at +11.3 ps at SS with no overflow. The detailed
route took 1 h 16 min (beside the other layouts' ECO, view and sign-off runs) and left 0
markers, and the final database reads setup +13.0 ps at SS and hold +6.5 ps at FF, with no pin over the slew limit. Its sign-off run with `--record` at b551b82, with the views committed (`r92-signoff`), gave
`SIGNOFF PASS walnut_llr_v1_2: 28 passed; not applicable: lock, frozen, antenna, levels, faults,
record`, with every own check passing: drop per rail, the floorplan rules on the final database (channels at 37.2%, 48.4%, 61.1% and 56.1%, regions up to 61.7%, 55.1% of the free rows, SLVT 4.0%), scan shift (16 chains, 660 shifts), four-state, SINR latency (15 cycles) and the Liberty check (within 0.17 ps at SS and 0.02 ps at FF), in 22 min 42 s. The record was committed at c13a274, which is release 1.4. The run of the
sign-off command under `--release` (`make release-1.4`) was not made: the session's time ran out
after the three layouts' sign-off runs. The runs are in
`runs/kept-first-sets.rst`.

![Release 1.4, cells by unit](doc/figures/two_lane/units.png)

The picture is the final layout of run `r92-final` (273.186 x 136.350 um), drawn by
`scripts/unit_picture.py` as above: four channels of 18.2 um between the weight macros, and
channel 1 keeps its 4 um soft strip free of logic. The drop maps of `r92-signoff` are
`doc/figures/two_lane/drop_VDD.png` and `drop_VSS.png`.

| Target | Specification | Measured on `r92` |
|---|---|---|
| Clock, setup | 889 ps at SS, every mode | +14.1 ps at SS in func, mbist and capture, +158.4 ps in shift; +101.8 ps at TT, +145.3 ps at FF |
| Clock, hold | no negative slack | +14.9 / +11.0 / +5.4 ps at SS / TT / FF |
| Clock tree | clock-pin slew at most 60 ps; port registers within 44.45 ps of the mean | slew 30.3 ps; port skew `clk` 23.3 / 16.3 / 13.2 ps at SS / TT / FF, `ctl_clk` 6.4 / 7.4 / 8.6 ps, `tck` 11.4 / 9.7 / 8.0 ps |
| Static drop | 3% per rail at 1.25 x | VDD 1.98%, VSS 2.29% at 1.25 x (1.58% and 1.83% at 1 x), 141.7 mW |
| Cells | about 50,000 (ceiling 100,000) | 69,730 in sign-off's count, 82,749 on the final database (10,686 um2), 75,479 synthesized |
| Routing, DRC, LVS | clean | 0 router markers; DRC and LVS pass |
| Electrical | slew at most 0.32 ns | no pin over (worst 0.263 ns at SS) |
| Bench, gate simulation, coverage, mutants | pass; 90%; 85% and 70% | 16 of 16, 24 of 24 gate simulations, 98.3% of lines and 96.3% of branches, mutants 28 of 30 and 18 of 20 |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS walnut_llr_v1_2: 28 passed` with `--record` (`r92-signoff`); no `--release` run |

### Release 1.3 layout

Release 1.3 is commit 79ab8b4. `r86`: a fresh clone of 7833f51 (the mend of review row E9) with an
empty build folder on a machine started empty; `make two-lane-grt` beside the derivative's, then
`make two-lane-final` and `make two-lane-views` on 8 threads, after the derivative's detailed
route. The global route's repair left setup at +8.3 ps at SS with no overflow, and the hold-cell
step put delay cells in front of all 25 endpoints that it planned (no net had more than 100
loads to split). The detailed route took 48 min 13 s at a peak of 30.8 GB and left 0 markers,
and the final database reads setup +15.5 ps at SS and hold +5.3 ps, with no pin over the slew
limit, so the ECO stage changed nothing. The sign-off command with `--record` in groups in the
same clone (`r86-signoff`) passed every check, and with the views and the record committed,
`make release-1.3` there at 79ab8b4 (`r86-release`) gave `SIGNOFF PASS walnut_llr_v1_2: 29 passed; not applicable: lock, frozen, antenna, levels, faults` under `--release`
(lock: the clone has no lock beside it; `signoff run --only lock` in the working checkout passes,
2 of 2), with every own check passing and exit status 0, in 20 min 23 s with every stage up to
date. The layout of release 1.2 (`r82`) and the runs of this one are recorded in
`runs/stream-mend.rst`.

The hold-cell step (`flow/scripts/grt_hold.tcl`, part of the 1.0 flow's route stage since the
layout of run `r89`, and before that added to the two-lane copy by a patch) runs after the global
route and before the detailed route, which routes every net from guides. It splits each signal
net of more than 100 loads, the farther half of the loads behind a buffer of the driver's cell,
and puts delay cells (`HB1xp67` to `HB4xp67`) in front of the endpoint pins that the global-route
estimate reads under 15 ps of hold at FF, where setup keeps 15 ps at SS.
`two_lane/hold-buffers.patch`, delay cells on the routed database, is kept out of the build,
since its routing did not converge on `r80`; it applies at commit 065e5a8. Release 1.2's layout
(`r82`) and the layouts before it are recorded in `runs/stream-mend.rst`.

The picture and drop maps of release 1.3 (`r86`) are at 79ab8b4.

| Target | Specification | Measured on `r86` |
|---|---|---|
| Clock, setup | 889 ps at SS, every mode | +15.5 ps at SS in func, mbist and capture, +226.5 ps in shift; +120.0 ps at TT, +153.8 ps at FF |
| Clock, hold | no negative slack | +5.3 / +6.8 / +6.7 ps at SS / TT / FF |
| Clock tree | clock-pin slew at most 60 ps; port registers within 44.45 ps of the mean | slew 27.7 ps; port skew `clk` 32.5 / 25.9 / 23.0 ps at SS / TT / FF, `ctl_clk` 4.8 / 3.7 / 3.3 ps, `tck` 13.9 / 9.6 / 7.9 ps |
| Static drop | 3% per rail at 1.25 x | VDD 1.98%, VSS 2.29% at 1.25 x (1.59% and 1.84% at 1 x), 141.7 mW |
| Cells | about 50,000 (ceiling 100,000) | 69,777 in sign-off's count, 82,455 on the final database (10,680.6 um2), 75,633 synthesized |
| Routing, DRC, LVS | clean | 0 router markers; DRC and LVS pass |
| Electrical | slew at most 0.32 ns | no pin over (worst 0.236 ns at SS) |
| Bench, gate simulation, coverage, mutants | pass; 90%; 85% and 70% | 16 of 16, 24 of 24 gate simulations, 98.3% of lines and 96.2% of branches, mutants 27 of 30 and 18 of 20 |
| Own checks | floorplan rules, scan, four-state, SINR latency, Liberty views | pass: no row under 14 um beside a macro, channels at 42.2%, 46.3%, 59.2% and 50.5%, regions up to 62.3%, 55.1% of the free rows, SLVT 5.4%; 16 chains, 665 shifts; control outputs known from cycle 16 of reset; 15 cycles; Liberty views within 0.09 ps of setup and 0.06 ps of hold at SS and FF, `axil_thru` within 0.01 ps |

### The 1.0 flow on the mended sources

At this commit `make signoff` builds the 1.0 flow (configuration `signoff/walnut_llr.toml`) on the
mended RTL without the release 1.1 patch: the layout of no release, kept signed off so that the
command passes from a clean checkout. Its flow has what the two-lane and four-lane layouts
showed it needs: the hold-cell step after global route (the `ctl_clk` checks, which the global
route's repair leaves out, are planned at FF alone there), the clock rounds ahead of the ECO's
swaps, a 4 um soft placement blockage down the middle of channel 1, and a view writer that
measures each clocked output arc at the port. Without them the layout missed hold by 25.9 ps at
FF on a scan link into the control registers and the port skew by 2.5 ps (reported at
6fbc875), and once the first two were in (`r89`) it missed the floorplan rule in channel 1
(65.9%); with the strip (`r90`) the Liberty check missed by 0.64 ps at FF on `wgt_tready`, which
the view writer's change mended. The causes and runs are in `runs/base-flow-mended.rst`.

`r91` is the layout with the kept first sets (review row E10): a fresh clone of 64e94e1 with an
empty build folder, `make grt`, then `make final views` and `make signoff SIGNOFF_FLAGS=--record`
on 8 threads. Its sign-off run passed every check but `rebuilt`, which compared the committed
views of `r90`. With its views and record committed, `make signoff` in the same clone at 52de779
(`r91-release`, every stage up to date) gave `SIGNOFF PASS walnut_llr: 29 passed; not applicable:
lock, frozen, antenna, levels, faults` with every own check passing, in 25 min 4 s (lock: the
clone has no lock beside it; `signoff run --only lock` in the working checkout passes). The runs are in
`runs/kept-first-sets.rst`; `r90`, the layout before that mend, is in `runs/base-flow-mended.rst`.

| Target | Specification | Measured on `r91` |
|---|---|---|
| Clock, setup | 889 ps at SS, every mode | +17.0 ps at SS in func, mbist and capture, +265.8 ps in shift; +101.9 ps at TT, +138.4 ps at FF |
| Clock, hold | no negative slack | +14.3 / +10.6 / +4.5 ps at SS / TT / FF |
| Clock tree | clock-pin slew at most 60 ps; port registers within 44.45 ps of the mean | slew 27.0 ps; port skew `clk` 20.2 / 14.9 / 13.4 ps at SS / TT / FF, `ctl_clk` 2.7 / 2.5 / 2.5 ps, `tck` 12.5 / 8.4 / 6.5 ps |
| Static drop | 3% per rail at 1.25 x | VDD 1.97%, VSS 2.29% at 1.25 x (1.58% and 1.83% at 1 x), 141.7 mW |
| Cells | about 50,000 (ceiling 100,000) | 69,729 in sign-off's count, 82,468 on the final database (10,652 um2), 75,478 synthesized |
| Routing, DRC, LVS | clean | 0 router markers; DRC and LVS pass |
| Electrical | slew at most 0.32 ns | no pin over (worst 0.238 ns at SS) |
| Bench, gate simulation, coverage, mutants | pass; 90%; 85% and 70% | 16 of 16, 24 of 24 gate simulations, 98.3% of lines and 96.3% of branches, mutants 28 of 30 and 18 of 20 |
| Own checks | floorplan rules, scan, four-state, SINR latency, Liberty views | pass: channels at 37.6%, 48.1%, 60.5% and 54.4%, regions up to 61.7%, 54.9% of the free rows, SLVT 4.8%; 16 chains, 659 shifts; control outputs known from cycle 16 of reset; 15 cycles; Liberty views within 0.13 ps at SS and 0.10 ps at FF |

Its views under `views/` differ from release 1.0's: the pins stand at other places on the same
edges (the pins follow the placement), and the record's `walnut_llr` rows count 74,908 timed
endpoints and 6,288 under the same 13 exceptions, against 74,140 and 5,904 for 1.0, with 96 more
scan flops (8,422). The unit picture, the drop maps and `doc/scan_chains.rst` are still 1.0's
(`r50`, `r53`); they were not drawn again from `r91`.

### Release 1.0

A fresh clone of 3b1b95c with an empty build folder ran `make signoff FLOW_CORES=12
SIGNOFF_FLAGS=--release` (run `r53`, 2 h 10 min, exit status 0). The commits after it add the
run's record and the documents; they change no stage input, view or sign-off configuration of
1.0. The commit was tagged `v1.0` where it was made, but a clone does not carry the tag, so the
release is named by its commit.

| Item | Verdict | Run, commit |
|---|---|---|
| Sign-off command, `--release` | `SIGNOFF PASS walnut_llr: 30 passed; not applicable: frozen, antenna, levels, faults` | r53-release, 3b1b95c |
| Drop per rail at 1.25 x (`scripts/ir_per_rail.py`) | pass: VDD 1.97%, VSS 2.28% against 3% | r53-release, 3b1b95c |
| Floorplan rules on the final database | pass: regions up to 61.4%, 54.3% of the free rows, SLVT 3.7% | r53-final, 3b1b95c |
| Scan shift, four-state, SINR latency on the final netlist | pass: 16 chains, 649 shifts; control outputs known from cycle 16 of reset; 15 cycles against 18 | r53-final, 3b1b95c |
| Liberty check of the hand-off models (pairs, inputs and outputs apart) | pass: largest difference 1.93 ps on setup and 2.04 ps on hold (limit 3 ps) | r53-final, 3b1b95c |
| Hand-off views | GDS, LEF, Liberty SS and FF with their early companions, netlists, SPEF per corner, SDC per mode built by `make views`; the LEF and the four Liberty models committed under `views/` at 3b1b95c equal those built again | r52-final, r53 |

The run records are `runs/sixth-pass.rst` (r52, the early companion models, r53) and
`runs/signoff.csv` at 3b1b95c (written by `r50-signoff`; the `record` check of `r53-release` finds every
figure equal, and `r54-record`, the sign-off command with `--record` on the `r53` layout, wrote it
again byte for byte: `SIGNOFF PASS walnut_llr: 29 passed; not applicable: frozen, antenna,
levels, faults, record`). The unit picture, the drop maps and the scan chain table were redrawn
from `r53` byte for byte as committed.

### Release 1.1

Release 1.1 is commit 6948624. A fresh clone of it with an empty build folder ran `make
release-1.1 FLOW_CORES=12 SIGNOFF_FLAGS=--release` (run `r60`, 2 h 24 min 29 s on 15 cores, the 1.0 part about 1 h 48 min, exit status 0):
it built the 1.0 layout, passed every check of `make signoff` on it, applied the ECO and passed
the ECO's sign-off run and every project check on the ECO layout. The commits after it add the
run's record and the documents; they change no stage input, view or sign-off configuration.

The ECO brings the patched control reset into the 1.0 final database: the OA21 of the reset
becomes an OA31 and a scan flop that samples `ctl_rst_n` joins chain 10, each placed where only
fill cells lay and no kept wire comes near its pins. The nine nets on the new cells' pins are
routed in a scratch session in which every other net is held as special wiring, their wires are
copied back, and the router's own check in their regions, before and after, found two new
corner-spacing markers in the first round, which a blockage for each cleared in the second
(`runs/eighth-pass.rst`). This is the third of the attempts at the ECO's goal on rerouted nets;
the first two (routing on the routed block, which did not converge, and routing every net from
its guides, 35,738 nets) are in `runs/seventh-pass.rst`.

![Region of the ECO](doc/figures/eco_1.1.png)

The picture is the region of the ECO in run `r59-eco-final` (169.2 to 189.7 um in x, -4.0 to 26.5
um in y, drawn by `scripts/eco_picture.py` from the 1.0 and the ECO's final DEF, `make
eco-figures`): standard cells in grey, the OA31 and the sample flop in red (the OA31 in the place
of the removed OA21), the 1.0 wires of the eight rerouted nets in orange, and the ECO's wires of
those and of the new net in blue, over the orange where they are the same. Every other wire is
1.0's and is not drawn.

| Item | Verdict | Run |
|---|---|---|
| 1.0 part of `make release-1.1` | `SIGNOFF PASS walnut_llr: 29 passed; not applicable: lock, frozen, antenna, levels, faults` (lock: the clone has no lock beside it; `signoff run --only lock` in the working checkout passes, 2 of 2) | r60 |
| ECO sign-off command, `--release` | `SIGNOFF PASS walnut_llr_eco: 30 passed; not applicable: lock, antenna, levels, faults` (lock as above, 1 of 1); at the release commit with every stage up to date, `r61-eco-signoff`: `SIGNOFF PASS walnut_llr_eco: 31 passed; not applicable: antenna, levels, faults` | r60 |
| ECO figures (`frozen`, goals) | cells added 2, removed 1, resized 0, moved 0; nets rerouted 8 (goal at most 9: the ninth net on the new pins is new); equivalence of the ECO netlist with the patched RTL's synthesis passes | r60, r61-eco-signoff |
| Setup and hold, every mode | as 1.0: setup at SS +4.5 ps in func, mbist and capture, +178.1 ps in shift (1.0: +178.2); hold at FF +3.9 ps, at SS +24.1 ps | r60, r61-eco-signoff |
| Drop per rail at 1.25 x | pass: VDD 1.97%, VSS 2.28% against 3% (1.58% and 1.83% at 1 x) | r60 |
| Floorplan rules on the ECO database | pass: regions up to 61.4%, 54.3% of the free rows, 8,327 scan flops on 16 chains | r60 |
| Scan shift, four-state, SINR latency on the ECO netlist | pass: 16 chains (chain 10 has 522 flops, `doc/scan_chains_1.1.rst`), 650 shifts; control outputs known from cycle 16 of reset; 15 cycles against 18 | r60 |
| Liberty check of the ECO's views | pass: largest difference 1.93 ps on setup and 2.04 ps on hold, at the `smp_*` outputs at FF (limit 3 ps) | r60 |
| Hand-off views | built by `make eco-views`; the LEF and the four Liberty models of `r59-eco-final` committed under `eco/views/`, equal to those that `r60` built again (`rebuilt`); the LEF equals 1.0's but for its first line | r59, r60 |
| DRC markers of the unjudged rules | the same 248,569 markers as `r53-release`, at the same places | r61-eco-signoff |
| Bench, coverage, mutants on the patched RTL | 12 of 12 runs; 98.4% lines, 96.2% branches; 28 of 30 and 18 of 20 mutants (the survivors of 1.0) | r60, `make eco-function` |

The seventh pass released 1.1 first at bd31234, with every net routed again and not signed off
(`SIGNOFF OPEN`, the goal on rerouted nets missed); that commit is superseded by 6948624.

## Four-lane derivative, releases 2.0 to 2.2

The derivative is release 1.1 with `LANES` = 4: lane k computes layer k in one pass of eight
cycles, so one slice carries 140.6 M RE/s against a carrier's 91.7 M and the chip needs eight
slices, not sixteen. It is built from a patched copy of the sources and the flow, so that no file
of 1.0 or 1.1 changes: `make four-lane-source` copies them to `build/four_lane/source` and applies
`eco/release-1.1.patch` and `eco/control-reset.patch`, then the derivative's patches, and the
copy's own targets build it under `build/four_lane`:

| Patch | What it changes |
|---|---|
| `four_lane/lanes.patch` | `LANES` = 4 |
| `four_lane/floorplan.patch` | the outline, channels of 19, 30, 28 and 19 um, the SINR tables against the LLR FIFO, the drop estimate's logic power with the idle logic counted once, and the ingress guide, which moves the ingress by the west pins after global placement (off; `INGRESS_GUIDE=1` turns it on) |
| `four_lane/clock.patch` | the register tree's branch buffers moved to the centre of their loads (the tree builder's dummy loads left out), and 10 ps as the aim of the ECO stage's setup swaps at SS; the rounds of clock-cell threshold swaps on the routed database (faster buffers for late port registers; slower clock cells for early port registers on setup paths under the ECO's aim, each set back if it costs hold at FF, `flow/scripts/clock_skew_eco.tcl`) came with this patch and are part of the 1.0 flow since `r89` |
| `four_lane/grt-hold-off.patch` | the detailed route without the 1.0 flow's hold-cell step, as every four-lane layout was made |
| `four_lane/route.patch` | global route without the detailed router's pin access, which crashed in the global route's setup repair (`r62`, `r70`; see the open items below and the closure record) |
| (the 1.0 view writer since `r90`) | the Liberty views' clocked output arcs measured at the port at seven loads, which came with the derivative's view patch |
| `four_lane/views-through.patch` | the five combinational arcs from `ctl_rst_n` to the AXI4-Lite handshake outputs measured at the port at the seven loads, late for the model and early for its companion |
| `four_lane/rail-ends.patch` | clock cells off the ends of the rows' rails: in the tree stage each cell that drives a clock net and whose centre lies more than 1 um beyond its row's outermost M5 strap is set beside that strap and held while the row is legalized around it (`r83`'s drop miss); a leaf cell with a register beyond its row's end stays where the tree put it (`r87`'s clock-pin slew miss; release 2.1's layout was built before this rule) |

Its sign-off configuration is `signoff/walnut_llr_4lane.toml` with the locked
`walnut_llr_4lane.limits.toml`. The plan is the specification's section Four-lane derivative and
its review rows D1 to D6 in `doc/design_review.rst`; the first pass is recorded in
`runs/four-lane-first-pass.rst`, and the closure in `runs/four-lane-closure.rst`. The integration
notes give the slice's pins, views, power and drop in their section Four-lane slice, release 2.1.

Release 2.2 is the layout `r93`, the first four-lane layout with the mends of review rows E9 and
E10: a fresh clone of 64e94e1 with an empty build folder, `make four-lane-grt` beside the global
routes of `r91` and `r92` (at a lower priority), then `make four-lane-final` and `make
four-lane-views` on 8 threads, after `r91`'s detailed route. The global route's repair left setup
at +11.9 ps at SS with no overflow. The detailed route took 1 h 8 min and left 0 markers, the ECO
stage's clock rounds made 9 swaps (port skew 28.1 ps at SS), and the final database reads setup
+11.5 ps at SS and hold +6.5 ps at FF, with no pin over the slew limit. Its sign-off run with `--record` at 43ebf5c, with the views committed (`r93-signoff`), gave
`SIGNOFF PASS walnut_llr_4lane: 28 passed; not applicable: lock, frozen, antenna, levels, faults,
record`, with every own check passing: drop per rail, the floorplan rules on the final database, scan shift (16 chains, 793 shifts), four-state, SINR latency (15 cycles), the Liberty check (every group within 0.22 ps at SS and 0.02 ps at FF, `axil_thru` within 0.01 ps) and the reset sample's settling time (466.5 ps at SS), in 66 min 36 s beside the other layouts' runs. The record was committed at 9e00ec3, which is release 2.2. The run of
the sign-off command under `--release` (`make release-2.2`) was not made: the session's time ran
out after the three layouts' sign-off runs.

| Target | Specification | Measured on `r93` (release 2.2) |
|---|---|---|
| Cells | about 100,000 (ceiling 200,000) | 97,336 placed; 89,673 in sign-off's count, 105,556 on the final database (13,725 um2), 96,715 synthesized |
| Clock, setup | 889 ps at SS, 5% OCV, 27 ps uncertainty, every mode | +12.2 ps at SS in func, mbist and capture, +157.9 ps in shift; +97.1 ps at TT, +142.4 ps at FF |
| Clock, hold | no negative slack, 8 ps uncertainty | +8.5 ps at FF, +9.4 ps at TT, +9.2 ps at SS in every mode |
| Clock tree | clock-pin slew at most 60 ps (TT); port registers within 44.45 ps of the mean | worst clock-pin slew 47.7 ps (release 2.1: 56.8 ps); port skew `clk` 28.1 / 25.1 / 24.2 ps at SS / TT / FF, `ctl_clk` 8.2 / 6.3 / 5.1 ps, `tck` 8.7 / 7.7 / 7.3 ps |
| Static drop | 3% per rail at 1.25 x power-virus power (2.4% at 1 x) | VDD 2.05%, VSS 2.87% at 1.25 x (1.64% and 2.29% at 1 x) at 163.1 mW; the worst VSS point is a clock leaf buffer at (262.5, 13.0) um |
| Routing, DRC, LVS | clean | 0 router markers (1 h 8 min on 8 threads); DRC and LVS pass |
| Utilization, regions | at most 65% in any region | pass: channel 2 at 63.8% and channel 1 at 63.0% on the final database, the others up to 60.5%; 55.4% of the free rows; no row under 14 um; SLVT 4.8% |
| Bench, gate simulation, coverage, mutants | pass; 90%; 85% and 70% | 16 of 16 bench items and 24 of 24 gate simulations; 98.3% of lines, 96.3% of branches; mutants 28 of 30 and 18 of 20 |
| Sign-off | SIGNOFF PASS | `SIGNOFF PASS walnut_llr_4lane: 28 passed` with `--record` (`r93-signoff`); no `--release` run |

The record is `runs/kept-first-sets.rst`.

Before it, two four-lane layouts with the mend of row E9 were not signed off. `r87` (7833f51)
failed sign-off's clock-pin slew, 68.2 ps at TT against 60 ps, at seven registers of one leaf of
the LLR generator's capture clock that stand east of the first SINR table, because the rail-end
step had moved their leaf buffer 4.9 um west to the row's outermost strap. The wire sets that
slew, so no threshold swap or resize mends it (`r87-slew-probe`). The step has since left a leaf
cell in place when one of its registers lies beyond its row's end (7cda5a8). `r88`, built with
that step, was stopped in its ECO stage after a clean detailed route. Both are recorded in
`runs/stream-mend.rst`.

Release 2.0 is the layout `r79`: the mended RTL with the lost-slot mask of review row E6, from
a fresh clone of 205c89e with an empty build folder, signed off by `make release-2.0` at ef41d3d
(`r81-release`: `SIGNOFF PASS walnut_llr_4lane: 29 passed; not applicable: lock, frozen,
antenna, levels, faults`). It lacks the mend of row E8, whose bench case fails on release 2.0's
RTL at four lanes (`r84-2p0-bench`: `core_reset` ends on its watchdog at core cycle 37,834, the
other 15 bench items pass). Its record is `runs/stream-mend.rst`; the closure of the layouts
before the mend is `runs/four-lane-closure.rst`.

Release 2.1 is the layout `r85`: the RTL with every mend (rows E1 to E8) and the control reset's
timing. `r83`, the first layout with the mend of row E8 (a fresh clone of fbde7ca with an empty
build folder on a machine started empty), passed every sign-off check that ran but `ir`: VSS
dropped 2.4247% at 1 x against the specification's 2.4%, at a macro clock buffer and a register
tree buffer on the last 5.1 um of a row's rails beyond the row's outermost M5 strap, where the row
ends at the first SINR table's halo. The power and drop checks on a copy of `r83`'s database with
those two buffers moved to the strap read 2.20% (`r85-ir-trial`), so `four_lane/rail-ends.patch`
sets every clock cell that stands more than 1 um beyond its row's outermost strap beside that
strap. `r85` is `r83`'s clone moved on to 576eed9: synthesis, floorplan and placement were up to
date by content, `make four-lane-grt` built the tree again (95 clock cells set beside their
straps) and the global route (setup +3.5 ps at SS, no overflow), then `make four-lane-final` and
`make four-lane-views` ran on 8 threads. The detailed route took 58 min 14 s at a peak of 36.6
GB and left 0 markers; the ECO stage's clock rounds brought the port skew at SS from 32.1 to 28.6
ps (3 swaps), and the final database reads setup +17.7 ps at SS and hold +5.7 ps at FF, with no
pin over the slew limit. The sign-off command with `--record` in groups (`r85-signoff`: function,
logic, layout, then routing, decks and timing, then `rebuilt`) passed every check that it ran;
`goals` run alone errs, since it needs the bench and layout figures of one run, and the release
run judges it. With the views of `r85-final` and the record committed, `make release-2.1` in the
same clone at f689446 (`r85-release`, 27 min: every stage up to date, the views written again
equal to the committed ones, the sign-off run under `--release`, every own check, the port-path
report and the pictures) gave `SIGNOFF PASS walnut_llr_4lane: 29 passed; not applicable: lock,
frozen, antenna, levels, faults` (lock: the clone has no lock beside it; `signoff run --only
lock` in the working checkout passes, 3 of 3) and exited 0, with every own check passing: drop per rail 2.05%
on VDD and 2.75% on VSS at 1.25 x, the floorplan rules on the final database, scan shift (16
chains, 786 shifts), four-state, SINR latency (15 cycles), the Liberty check and the reset
sample's settling time, measured at 502.0 ps at SS: release 2.1. The record is `runs/stream-mend.rst`.

![Four-lane slice, cells by unit](doc/figures/four_lane/units.png)

The picture is the final layout of run `r93-final` (292.302 x 146.070 um), drawn by
`scripts/unit_picture.py` as above. The lanes sit mostly in the band below their layer pairs,
with their word registers in the channels, and the ingress, the SINR unit and the sequencer in
channel 1. The drop maps of `r93-signoff` are `doc/figures/four_lane/drop_VDD.png` and
`drop_VSS.png`, and the scan chains of its final netlist `doc/scan_chains_4lane.rst` (10,528 flops, 651 to 665 a chain).

| Target | Specification | Measured on `r85` (release 2.1) |
|---|---|---|
| Cycles per RE times lanes | at most 32.32 | 8.000 x 4 = 32.0 (bench) |
| RE throughput of one slice | at least 91.7 M RE/s | 140.6 M RE/s, one slice per carrier (bench) |
| Cells | about 100,000 (ceiling 200,000) | 95,848 placed; 89,820 in sign-off's count (buffers and ties aside), 103,812 on the final database (13,596 um2) |
| Outline | 52% of the free area, 2:1; goal 42,696.0 to 42,697.5 um2 | 292.302 x 146.070 um (42,696.6 um2), as from `r64` |
| Clock, setup | 889 ps at SS, 5% OCV, 27 ps uncertainty, every mode | +17.7 ps at SS in func, mbist and capture, +159.1 ps in shift; +117.9 ps at TT, +156.6 ps at FF |
| Clock, hold | no negative slack, 8 ps uncertainty | +5.7 ps at FF, +12.4 ps at TT, +15.9 ps at SS in every mode |
| Clock tree | clock-pin slew at most 60 ps (TT); port registers within 44.45 ps of the mean | worst clock-pin slew 56.8 ps (see the open items); port skew `clk` 28.6 / 19.9 / 15.5 ps at SS / TT / FF, `ctl_clk` 8.6 / 6.6 / 5.4 ps, `tck` 6.6 / 7.8 / 7.1 ps |
| Static drop | 3% per rail at 1.25 x power-virus power (2.4% at 1 x) | VDD 2.05%, VSS 2.75% at 1.25 x (1.64% and 2.20% at 1 x) at 162.5 mW |
| Routing, DRC, LVS | clean | 0 router markers (58 min 14 s, 36.6 GB on 8 threads); DRC and LVS pass |
| Utilization, regions | at most 65% in any region | pass: channel 2 at 61.8% and channel 0 at 60.7% on the final database, the others up to 59.6%; 54.9% of the free rows; no row under 14 um; SLVT 3.4% |
| Bench, gate simulation, coverage, mutants | pass; 90%; 85% and 70% | 16 of 16 bench items and 24 of 24 gate simulations; 98.5% of lines, 96.3% of branches; mutants 27 of 30 and 18 of 20 |
| Scan, four-state, SINR latency | 16 chains; known outputs; at most 18 cycles | 10,518 flops on 16 chains, 786 shifts; known from cycle 16 of reset; 15 cycles |
| Liberty views | within 3 ps of the block | pass at SS and FF: every group within 0.06 ps of setup and 0.04 ps of hold, `axil_thru` within 0.01 ps |
| Sign-off | SIGNOFF PASS under `--release` | `SIGNOFF PASS walnut_llr_4lane: 29 passed; not applicable: lock, frozen, antenna, levels, faults` (`r85-release`, `make release-2.1` at f689446) |

The hand-off views of the derivative are in `views/four_lane/` (LEF, Liberty at SS and FF, each
with its early companion), from `r93-final` (release 2.2; release 2.1's are at f689446), which the `rebuilt` entries of the sign-off
configuration name. The GDS, the netlist, the SPEF per corner and the SDC per mode are built by
`make four-lane-views` into `build/four_lane/views`, and the drop maps and per-rail figures by
`make release-2.2` or `make four-lane-signoff` and `make four-lane-figures`
(`build/four_lane/ir_per_rail.txt`, `doc/figures/four_lane/`). Release 2.0's views are those of
`r79-final`, at ef41d3d.

| Target | What it does |
|---|---|
| `make release-2.2` | the derivative from RTL to GDS, its views, `signoff run signoff/walnut_llr_4lane.toml --release` (the tool refuses `--record` beside `--release`, so the record is written by `make four-lane-signoff SIGNOFF_FLAGS=--record`), every own check of `four-lane-signoff`, the port-path report and the pictures; outside CI |
| `make four-lane-source` | the patched copy under `build/four_lane/source` |
| `make four-lane-function` | the sign-off tool's lock, design, bench, coverage and mutant checks of the derivative; in CI |
| `make four-lane-early`, `make four-lane-check-floorplan` | synthesis, floorplan and global placement in `build/four_lane/ci-flow`, then the early check and the floorplan rules; in CI |
| `make four-lane-grt` | the stages from synthesis to global route under `build/four_lane/flow`, so that the detailed route can wait for memory |
| `make four-lane-final` | every stage from synthesis to the final database and GDS under `build/four_lane/flow` |
| `make four-lane-views` | the hand-off views under `build/four_lane/views` |
| `make four-lane-signoff` | `four-lane-final`, the views, the sign-off run and the own checks (drop per rail, floorplan rules, scan shift through all 16 chains, four-state, SINR latency, Liberty check, the reset sample's settling time) |
| `make four-lane-port-paths` | worst setup and hold slack of each port group and of the two sample broadcast stages at SS and FF, mode func (`scripts/port_paths.tcl`), on the sign-off run's parasitics |
| `make four-lane-reset-sample` | the settling time of the control reset's sample flop at SS on the final database |
| `make four-lane-figures` | the unit picture, the drop maps and `doc/scan_chains_4lane.rst` |

Every run of the derivative uses 8 threads (`FOUR_LANE_CORES` in `four_lane/four_lane.mk`), since
only a fixed thread count repeats a run exactly: `r68`'s placement equals `r64`'s to the last
figure. On 8 threads the detailed route took 1 h 6 min and peaked at 37.8 GB in `r68` (37.6 GB in
`r65`, 38.0 GB in `r65-trial`, 38.7 GB on 10 threads in `r64`). A CI run adds about 7.8 GB at its
peak, so the two fit together in 45.6 GB of the 48 GB. CI ran beside `r68`'s route (its first
passes, with the machine at 36.6 GB at most) and passed in 12 min 47 s; the two peaks did not
meet. `r68` took about 3 h 10 min from synthesis to the end of the own checks, with its ECO stage started three times.
`r72` (a fresh clone, an empty build folder, another machine of the same kind) took 2 h 3 min from
synthesis to the end of detailed route, the router 55 min 55 s of it at a peak of 37.4 GB, and
every figure it reported equals `r71`'s. `r73`'s ECO stage took 10 min, and its final stage,
views, sign-off run and own checks about 1 h. CI ran at fd4d45c beside `r73`'s ECO and final
stages and passed in 10 min 34 s.

`four_lane/port_arrivals/run.sh` tabulates the port registers' clock arrivals by interface on a
sign-off run's layout and parasitics, `four_lane/view_writer_case/run.sh` shows the view writer's
error on a port wire with two flops, and `four_lane/ingress_probe/run.sh` reports the sample
inputs' hold and the tree stage's delay cells on their port nets before the stage's hold rounds
(`results_r67.txt`).

Open for the derivative:

- The Liberty check passes on `r79`. Paths from `ctl_rst_n` to the five handshake outputs are
  judged in rows of their own (`axil_thru`) against constraints without the clock reconvergence
  credit, which the block's timer gives only to paths that a register launches or captures, and
  `four_lane/views-through.patch` measures the five combinational arcs at the port. Views of 1.0
  and 1.1 are written without these patches. The 1.1 views, whose constraints time the pin since
  the control reset patch, were not checked again with this check.
- Hold at FF is +3.6 ps on `r79`, just above the ECO's 2 ps hold margin.
- `r79`'s VSS drop is 2.91% at 1.25 x against 3%, at a clock buffer beside the SINR tables.
- The reset sample's settling time on the 1.1 layout, which only the derivative measured
  (`r73`: 567.3 ps at SS, `r76`: 461.1 ps, `r79`: 512.3 ps).
- The Liberty check judges each port group's worst slack, so a single output arc off by more than
  3 ps behind a group's worst path does not show.
- The router's pin-access crash in the global-route repair (`r62`, `r70`) is a fault of the
  installed tool. `four_lane/route.patch` leaves the stage's `pin_access` out, which avoids it
  (the detailed router still runs its own pin access); the crash itself is not fixed.
- The tap fix's scratch tools in `four_lane/tap_fix` (`move_buffers.tcl`, `move_and_route.tcl`)
  are records of `r69`; the flow's fix is the one in `four_lane/clock.patch`.

## Status

RTL freeze: the RTL was frozen at commit 6194f39 (see the specification's RTL freeze section).
Two changes came after it. At 6c04c79 (reason: `r19-signoff`) the five AXI4-Lite ready and valid
outputs came straight from their flops, and at 8ae2807 (reason: the gatesim failures of
`r37-signoff`) each of them is its flop ANDed with the `ctl_rst_n` pin, so that they are low
from power-up. Later RTL changes need a reason from a report, a review finding or a failing
test. At c010644 (reason: the bench cases of review rows E1 to E4, which fail on the RTL
before it) the loader keeps its place in the weight stream through a core reset or an MBIST run
and skips the slot whose start the ingress lost, a replaced set no longer marks its group valid,
and the ingress ends a slot cut after a whole RE with a zero RE. At dac4a37 (reason: the bench
cases of review row E6) the slots to skip are those whose starts of slot the ingress holds
unmatched at the reset, chosen by a mask of slot numbers. At 763daeb (reason: the bench cases of review row E8) a second core reset or MBIST run adds to that mask while the loader has not locked on a slot since the first, where it replaced it before. At 7833f51 (reason: the bench cases of review row E9) a number leaves the mask when the loader discards that slot's first set, and a reset does not add the number of a slot whose first set the loader has already taken. At 74e932b (reason: the bench cases of review row E10) the loader keeps the numbers of the last two first sets that came to its port through core resets and MBIST runs, until two later first sets come or the slot's buffer is released, and a reset does not add them. Coverage (90% of lines and
branches), the bench and the mutants run in CI on every landing.

The fifth pass (`runs/fifth-pass.rst`) ran `make signoff FLOW_CORES=12 SIGNOFF_FLAGS=--record`
in a fresh clone of 114f61d with an empty `build/` (run `r50`, 4 h 54 min on 15 cores). It built
every stage from synthesis to GDS, the ECO and the views in that one command. The tree step of
69adbb4 moved 11 leaf drivers of the loader's gated clocks onto their registers, and the worst
clock-pin slew fell from 72.8 ps to 22.7 ps at TT. Its sign-off run `r50-signoff` passed every
check but two that the starting commit made fail. The committed views were still the fourth
layout's (`rebuilt`), and the pending row for clock-pin slew had nothing under it (`clocks`). The
views of `r50-final` and the record of `r50-signoff` were committed at 25e95c9 with an empty
`signoff/pending`, and a fresh clone of that commit at the same path, linked to the same build
folder, ran `make signoff SIGNOFF_FLAGS=--release` (`r51-release`). No stage input differs
between the two commits, so every stage was up to date and only the sign-off steps ran. Its
verdict is `SIGNOFF PASS walnut_llr: 30 passed; not applicable: frozen, antenna, levels, faults` (`--release`, about 30 min).

In `r50` and `r51-release` the project's own Liberty check failed, so `make signoff` exited with
an error: the late models alone were optimistic on output hold, by up to 24.9 ps at SS and 12.1
ps at FF as the check now reads them, because the model writer fills each output arc from the
late clock-to-output. The sixth pass (`runs/sixth-pass.rst`) adds an early companion model per
corner and checks each pair with inputs and outputs judged apart. `r52` built the layout again
from a clean checkout of 7a18f6e on another machine, with every stage report, the LEF and the
late models equal to those of `r50`. `r53`, the release run above, built it a third time from a
clean checkout of 3b1b95c, and every sign-off figure equals that of `r50-signoff`.

Open:

- Release 2.1's clock-pin slew reads 56.8 ps at TT against 60 (`r83`: 40.9 ps), and `r87`'s 68.2 ps: the rail-end step moved leaf buffers of the LLR generator's gated capture clock from the east ends of their rows, by the first SINR table's halo, away from registers that stand east of the table. The step now keeps a leaf cell with a register beyond its row's end in place; whether the slew and the drop at those rows' ends then pass is for a sign-off run on a layout built with it, which has not been made (`r88` was stopped in its ECO stage). A leaf buffer on the far side of the macro, beside its registers, would serve both slew and drop better; the step does not do that.
- The rail-end step moves clock cells only; data cells at the ends of rows beside a macro still draw from the rail beyond the last strap (on `r85` the worst VSS point is the first SINR table's own supply pins, 15.4 mV at 1 x).
- The hold-cell step's summary line counts the split buffers among the inserted cells ("32 of 31 planned" on `r82`).
- The hold-cell step's check that every net of two or more pins has guides after its incremental global route (`FLW-0944`) has not been seen to fail on a bad input; its check of the plan's lines (`FLW-0941`) has.
- The lost-slot mask names only slots whose first sets are still to come: a reset leaves out the
  loader's current slot, a first-set header that the loader holds or takes at the port as the
  reset acts, and the last two first sets that came to the loader's port, which it keeps through
  core resets and MBIST runs until two later first sets come or the slot's buffer is released.
  The release rule is checked by the project's own case (`tests/resync`), not by the locked
  bench. The kept numbers are slot numbers alone, so a renumbering after a reset that puts a new
  slot on a kept number whose slot has not ended (which the interface document does not allow)
  is not told apart.
- Mutants: the check passes on the RTL with the kept first sets in every configuration, 28 of 30
  caught and 18 of 20 of the control group (`r91-function`). The survivors are a divider stage's
  subtractor bit, a bit of the SINR unit's queue, the LLR generator's table address enable and a
  lane write's reset. The check draws its mutants from the design, and the survivor of
  `r78-function` and `r86-function` in the ingress's `extra_pending` reset was not drawn this
  time; no run reaches it, since a reset of two cycles or more frees the entries and the stuck
  flag clears itself. `signoff/pending` lists the gate simulation of the committed 1.1 layout,
  whose netlists come from the RTL before the stream mend (`make eco-signoff`); `make signoff`
  builds its netlists from the present RTL.
- The reference model does not count a malformed set that the loader discards while it waits for
  a first set after a reset, where the RTL and the interface document do (`ERR_WGT_SET`). No
  bench run meets the case.
- The flop that samples `ctl_rst_n` for the control reset's assertion is a synchronizer of one
  stage, which the crossing check accepts only by its written reason (the specification gives
  the settling time).
- Routing the changed nets on the routed block, with every other net's wires left as ordinary
  routing, does not converge: the router reads the 1.0 routes back with about 980 markers of its
  own check at its GCell boundaries, which its last pass did not have, and mends them together
  with the changed nets (`r55-eco-trial`, and before it `r25-eco`, `r30-eco-trials` and
  `r49-eco-clock-trial`). The 1.1 ECO therefore holds every other net as special wiring in a
  scratch session. The router does not hold every rule against special wiring (corner spacing
  on M3, twice in `r59`), so the ECO's route is judged by the router's own check afterwards
  with every net ordinary again, and a new marker costs another scratch round with a blockage;
  a marker of a rule that neither the router nor its check knows would not be found there, only
  by the sign-off routing and DRC checks. The flow's own ECO stage still mends setup, slew and
  hold by threshold swaps only.
- The global-route estimate reads the clock 40 to 52 ps late at SS and 23 to 31 ps at FF
  (`r29-estimate`); a fit of the layer values that corrects it made setup estimates on long signal
  wires optimistic, so it is not used.
- The insertion delay fell from 405.1 ps (third layout) to 356.9 ps at SS (fourth) and 357.1 ps
  (fifth) with the same tree settings, because the builder put 10 buffer levels between the clk pin and most registers
  (7,283 registers) where the third tree had 12 (7,892). Why it chose fewer levels on this
  placement we have not traced, so a new layout may get the deeper tree again.
- The placement's drop estimate read VDD 3.38% and VSS 3.29% at 1.25 times in `r41-place` and again in `r50-place`, above
  the sign-off figures and above the third placement's estimate, which we have not explained.
- The bias correction saturates at an MSE of 0.498, so LLRs below 0 dB SINR are too small
  (see the error budget in `doc/spec.rst`).

The power virus does not access every SRAM in every cycle as the requirements ask, because no
function does. It drives every macro port at its functional maximum and SRAM power is charged at
the full estimates (6, 4 and 3 mW) on top of the macros' Liberty power, whatever the activity.

The DRC deck of the sign-off tool ran on 79 of the die's 392 windows. In the 1.0 release run
(`r53-release`) 248,569 markers lie in 19 rules that the tool does not judge because stock blocks
break them too. The table counts them by rule from the run's `drc/violations.txt`, and the
markers of the rules that `r28-signoff` did not have were located on the final database. They
are not waived by the project, and their causes are these:

| Rules | Markers | Where and why |
|---|---|---|
| `V7.M8.AUX.2`, `V6.M7.AUX.2`, `V4.M5.AUX.2`, `V2.M3.AUX.2`, `V5.M6.AUX.2` | 165,629, 56,914, 9,729, 4,649, 3,441 | every cut of the power grid's via arrays: the markers stand on the M5 strap columns and the M6, M7 and M8 strap rows. The rules ask a via to be exactly as wide as the wire that it lands on, which only a minimum-width wire can be. The grid's straps (M5 0.12, M6 0.288, M7 0.544, M8 and M9 2.0 um) are wider than any cut, and straps of a cut's width would raise the drop far beyond the limit, since M8 and M9 carry most of the lateral current |
| `M1.S.2`, `LIG.S.4-5`, `V1.S.4`, `LIG.LISD.S.7`, `M1.S.6`, `V0.S.1`, `GATE.ACTIVE.S.4`, `M1.S.4-5` | 3,235, 2,898, 640, 160, 134, 77, 41, 1 | inside the kit's standard cells (at fixed heights within the rows, away from the M1 rails) and at the router's V1 vias on the cells' M1 pins |
| `GATE.S.1`, `LIG.SDT.S.8` | 33, 24 | also inside the kit's cells: `GATE.S.1` in `FILLERxp5` fill cells (20), in `SDFHx1` scan flops (10) and where a `FILLERxp5` abuts another cell (3); `LIG.SDT.S.8` in the TAP's `DFFASRHQNx1` flops (24). These two rules had no markers in `r28-signoff` |
| `M4.S.5`, `M5.S.5`, `M4.S.3`, `M4.S.4` | 906, 40, 11, 7 | signal wires: the detailed router does not hold the deck's rules on the parallel run and tip-to-tip spacing of wires on adjacent M4 and M5 tracks |

On the release 1.1 layout (`r61-eco-signoff`) the deck found the same 248,569 markers at the same
places. It ran on the same 79 windows; one of them holds the new sample flop and the wires near
it, and none holds the OA31, so the deck has not judged the layout around the OA31. The router's
check of the ECO's route stage and the sign-off routing check cover it.
