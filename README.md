# Walnut-LLR

Walnut-LLR is one slice of an uplink MMSE beamspace combiner. It takes the eight beams of a
carrier's resource elements, combines them into four MIMO layers with per-PRB-group MMSE weights,
computes each layer's post-equalization SINR and bias correction from the inverse-diagonal terms,
removes the MMSE bias and writes 8-bit max-log LLRs for QPSK to 256QAM to the LDPC decoder. It is
hardened flat in ASAP7 at 1.125 GHz (889 ps) with 12 SRAM macros. The block is not signed off yet:
this repository holds the RTL, testbench, reference model, constraints and the flow through
placement, and the open items below.

![Placed floorplan](doc/figures/placed.png)

The picture is the placed design of run `r07-place` (272.6 x 136.1 um, cells dark blue, macro
outlines light, the northeast keep-out red). The eight weight macros stand in four facing pairs
along the north edge with a lane channel between the two macros of each pair. The LLR FIFO macros
stand east of the row, the SINR tables against the east edge, and the south band holds the
ingress, SINR unit, LLR generator and control.

## Targets and results

Timing is flat: the block is one level, with no hardened partition inside it, and sign-off times
the whole layout in each of the four modes (`func`, `mbist`, `shift`, `capture`) at the slow
(SS, max RC) and fast (FF, min RC) corners.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
@@TABLE@@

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
| `make cts`, `make grt`, `make route`, `make final` | back-end stages (outside CI) |
| `make netlist-checks` | scan shift and four-state simulations of the latest netlist |
| `make signoff` | every stage to GDS, the whole sign-off run and the netlist checks (hours) |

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

Closed: the specification and reference model, the RTL at full size with every design-review
fix, the testbench (12 runs), the constraints for the four modes, and the flow through placement
on the designed floorplan with placed setup slack within 5% of the period. CI (`.ci/run`, which
calls `make test`) takes about 25 minutes on 15 cores.

Open (each is listed in `signoff/pending`):

- The clock tree and global route run (`flow/backend.mk`, runs `r08-cts` and `r09-grt`): no
  overflow, but setup is at -49.7 ps on the clock-gating check of the loader's beat gate, which
  `wgt_tvalid` enables late in the cycle, and hold in the two-corner session is not trustworthy
  for `ctl_clk`. Detailed route, GDS and the whole sign-off run in the four modes have not been
  completed.
- The static drop at placement is an estimate with estimated power, and VSS is at 2.99% against
  3%.
- The scan shift and four-state simulations pass on the placed netlist only. No script measures
  the SINR latency on a netlist yet. The SINR deadline is held by an assertion in the RTL in every
  bench run.
- The five AXI4-Lite ready and valid outputs come from a gate of a flop and the control reset, so
  in test mode they have a path through logic from `ctl_rst_n`.
- The bias correction saturates at an MSE of 0.498, so LLRs below 0 dB SINR are too small
  (see the error budget in `doc/spec.rst`).
- The RTL is not frozen.

The power virus does not access every SRAM in every cycle as the requirements ask, because no
function does. It drives every macro port at its functional maximum and SRAM power is charged at
the full estimates (6, 4 and 3 mW) whatever the activity.
