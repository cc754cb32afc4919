Trial synthesis and the lane count
==================================

Runs ``r01-trial-l4`` and ``r02-trial-l2`` synthesized the full RTL (commit 4dc94ad, LANES set
in a copy of the package) with the flow's recipe: Yosys with the slang front end, ABC mapped
for delay at 889 ps, LVT and RVT cells, no full-adder extraction, flat.

=========  ============  ==================  =====================
LANES      Cells         Cell area (um2)     Total with macros
=========  ============  ==================  =====================
4          86,667        10,444              23,646
2          65,203         7,823              21,025
=========  ============  ==================  =====================

The planned size is about 50,000 placed cells. LANES is set within its range to come nearest
it, so we set LANES to 2. An area-oriented ABC script gave 55,128 cells at four lanes, but the
arithmetic units missed the clock by about 220 ps each with it, so it is not the recipe we use.

At two lanes an RE takes 16 cycles. The power-virus run measures 16.000 cycles per RE and 70.3 M
RE/s, and the specification's limit of 32.32 on cycles per RE times lanes holds at 32.0. A
carrier needs 91.7 M RE/s, so the chip gives each carrier two slices.
