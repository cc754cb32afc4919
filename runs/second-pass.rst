Second pass: drop at the SINR tables, test-mode outputs, ECO on the routed database
===================================================================================

These runs follow the whole sign-off run ``r19-signoff`` (SIGNOFF OPEN). Each stage ran with the
commit named in ``README.rst`` of this folder and the thread counts pinned in ``flow/flow.mk``
(8), detailed route and the ECO as stated below.

Test-mode AXI4-Lite outputs (RTL change after the freeze)
---------------------------------------------------------

``r19-signoff`` read output setup of -4.34 ns (shift, SS) and -0.23 ns (capture, SS) from
``ctl_rst_n`` to ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and
``axil_rvalid``. Each output was its flop AND the inverted control reset; in test mode the reset
is the pin itself, so the pin reached the outputs through one gate. The outputs now come straight
from their flops (commit ``6c04c79``), which clear at edge 3 after the pin falls, as the interface
document's reset table gives. ``make function`` passed on the changed RTL: lock, design, bench
(16 of 16 items), coverage and mutants.

Drop at the SINR tables (``r20-ir-trials``)
-------------------------------------------

Sign-off's drop analysis of ``r19-signoff`` read VDD 2.57% and VSS 3.33% (limit 2.4% at the
power-virus power), worst at the two SINR tables in the south-east corner. Its log shows what the
placement estimate had missed: it takes 0.401 ohm a square on M8 and M9 (the estimate took 0.01),
and it charges each macro its view's power plus the estimate of the limits, so a table draws
9.18 mW (6.18 + 3) on 8.36 x 33.6 um, a weight macro 9.17 mW and a FIFO macro 7.17 mW.

The analysis script that sign-off wrote for ``r19-signoff`` was run again in a scratch folder on
the ``r18-final`` database, with the same instance powers, layer resistances and feed points,
after a change to the database: a layer's resistance lowered (what-if), the tables moved, or the
grid ripped up and built again by pdngen from a variant of ``flow/scripts/pdn.tcl``. Nothing of
these sessions is in the repository, and they cannot be rebuilt from it; they chose the changes,
and the sign-off run at the end judges them. Each session took about 2 minutes on one thread.

What-if, VSS only (the layer's resistance and its vias cut to a tenth or less):

===========================================  ========
Change                                       VSS
===========================================  ========
none                                         3.33%
M8, M9 and V8                                1.06%
M5, M6, V4 and V5                            1.67%
M7, V6 and V7                                2.19%
M1 to M4 and V1 to V3                        2.63%
the tables' power removed                    1.71%
===========================================  ========

Variants (the M7 width of 1.0 um is not in M7's width table, so it served only as a measure):

====================================================================  ========  ========
Variant                                                               VDD       VSS
====================================================================  ========  ========
grid as built (ripped up and built again)                             2.57%     3.33%
M5 at 2.7 um                                                          2.34%     3.04%
M7 1.0 um wide                                                        2.20%     2.89%
M5 at 2.7 um, M7 1.0 um wide                                          1.99%     2.61%
tables moved to x = 242.36 um                                         2.03%     2.58%
tables moved, M7 1.0 um wide                                          1.77%     2.22%
tables moved, M7 1.0 um, M8 and M9 2.0 um at 6.0 um                   1.71%     2.00%
tables moved, M5 at 2.7 um, M7 1.0 um                                 1.61%     1.94%
tables moved to x = 242.86 um, M8 and M9 2.0 um at 6.0 um             1.93%     2.30%
the same, M5 at 2.7 um everywhere                                     1.75%     1.93%
the same, M5 at 1.35 um over the tables only (chosen)                 1.84%     1.94%
the same, M5 at 1.35 um over the tables and the LLR FIFO              1.85%     1.93%
====================================================================  ========  ========

The chosen change keeps the core's M5 straps (and their M2 to M5 via stacks, which block M3 and
M4) as they were and touches only layers that carry no signal (M8, M9) or only the tables' own
outline. Feeding each strap over the pad's full 16 um instead of a 1.6 um square read lower still
(VSS 2.10% with the tables moved, 1.64% with the M7 and M8/M9 change), but the feed points stay as
sign-off's squares.

The placement estimate (``flow/scripts/ir_estimate.tcl``) now sets sign-off's layer resistances
and charges each macro its view's power plus the estimate, both at 1.25 times.

Placement (``r21-place``)
-------------------------

``make place`` on commit ``06e5f67`` (new RTL, tables moved, new grid): 74,032 cells in 9,653 um2
(49.8% of the free rows), setup WNS +16.7 ps at SS before the tree (the repair's 20 ps margin),
regions 20.5% (north) to 57.2% (south), SLVT 1.5%; ``make check-floorplan`` passes every item.
The drop estimate at 1.25 times the estimated power: VDD 3.10% at the loader's write gate in the
north strip (177.8, 121.8 um) and VSS 2.48%. The estimate spreads 37.5 mW of logic at one activity
over every net, so the loader's 1,000-odd beat registers in the north strip draw more than they do
under the power virus; on ``r18-final`` the sign-off powers gave about 1% at that spot. The
sign-off run judges the drop; the estimate's VDD figure stays listed until then.

Tree, global route and detailed route (``r22-cts`` to ``r24-route``)
--------------------------------------------------------------------

``make cts`` ran on the placed database of ``r21-place``; ``make grt`` and ``make route
FLOW_CORES=12`` on commit ``7ec5ff1``, which adds the repair margins after global route and the
leaf-driver step before it.

============  ==========================================================================
Run           Result
============  ==========================================================================
r22-cts       83,500 cells, 10,568 um2. One corner at a time: slow setup -9.5 ps (one
              endpoint, ``g_lane[1].u_cmac_lane/nibble_product[1][38]``), hold +10.8 ps
              slow and +9.6 ps fast. Mean arrival at the slow corner: registers 415.5 ps
              (390.5 to 449.5), registers on port paths 422.9 ps, ``ctl_clk`` registers
              418.6 ps, macros 453.2 ps (414.6 to 531.5). The three weight macros of
              channels 0 and 1 hang on ``clknet_leaf_80_clk_regs``, 12.8, 46.2 and 64.4 um
              from its buffer.
r23-grt       leaf drivers: four leaves upsized, ``clknet_leaf_80_clk_regs`` in three steps
              to BUFx24 (107.9 ps at its clock pins at the slow corner on placement
              parasitics, 78.4 ps before the last step). No overflow (M2 38.6%, M3 35.0%,
              M4 17.7%, M5 8.5%, M6 18.9%, M7 1.1%). Repair to the 15 ps margin: setup
              +15.1 ps in the repair's own view (1,114 cells resized, 168 buffers), hold
              +10.0 ps; 83,987 cells, 10,613 um2; 22 min 49 s.
r24-route     22,698 violations after the first pass, then 2,466, 1,553, 27, 6, 3, 3 and 1.
              452,197 um of wire, 803,268 vias; 1 h 45 min on 12 threads, 32 GB at the peak.
============  ==========================================================================

The one marker left is the first pass's: M4 spacing between the wire of ``bist_fifo_rdata[64]``
and ``u_llr_buffer/u_sram_low/u_macro`` at (224.34, 62.06) um. The two LLR FIFO macros abut, and
the upper macro's lowest pin (``rd_out[0]``, 48 to 72 nm above its bottom edge) lies 48 nm above
the lower macro's M4 obstruction, which covers the whole outline. Any wire that reaches the pin
runs that close to the obstruction, so no route can clear it. The fix is a gap of a few tracks
between the two FIFO macros in ``flow/scripts/macros.tcl``, which moves a macro and so needs a
new layout from the floorplan on.

ECO on the routed database (``r25-eco``, stopped)
-------------------------------------------------

``flow/scripts/eco.tcl`` was first tried on the routed database of ``r18-final`` (four threads).
Its slow-corner session read the same figures as sign-off had (setup -15.5 ps, TNS -86.3 ps, 44
slew violations), inserted 6 buffers on the six nets with slew misses, upsized four leaf clock
drivers and resized 8 cells for setup, and then its detailed route ran at about 10% of the first
pass in 5 minutes; it was stopped to free memory for ``r24-route``.

On ``r24-route`` (12 threads) the session read::

   before (slow): setup WNS -3.8 ps, TNS -3.8 ps; hold WNS 1.3 ps
   before (slow): slew violations 0, capacitance 0
   clock leaf clknet_leaf_80_clk_regs: 103.6 ps, driver BUFx24_ASAP7_75t_L left as is

It inserted one buffer (a net within the 5% slew margin) and resized two cells, destroyed the
wires of 60 nets and started the detailed route. After a third of the router's first pass it
reported 857,437 violations with 35 GB in use, where the full route of ``r24-route`` had 4,131
at the same point, so it was stopped. The cause was not found. The stage stays as ``make eco``,
outside the chain to ``make final``, and the final database is the router's.

Final stage and sign-off (``r26-final`` to ``r28-signoff``)
------------------------------------------------------------

``make final FLOW_CORES=12`` on the router's database (commit ``ef2c627``) took 10 minutes. Its
one-corner reports::

   slow   setup WNS    -3.8 TNS      -3.8 ps  hold WNS     1.3 TNS       0.0 ps
   fast   setup WNS   139.8 TNS       0.0 ps  hold WNS    -6.5 TNS     -36.9 ps

Mean clock arrival at the slow corner: registers 378.6 ps (358.0 to 417.1), registers on port
paths 401.3 ps, macros 413.7 ps (383.3 to 477.0). From global route to extraction the
registers' mean arrival fell by 52 ps at the slow corner, and the weight port's hold paths lost
up to 16.5 ps at the fast corner.

The whole sign-off run ``r27-signoff`` (``make signoff``, 33 minutes) gave SIGNOFF FAIL only
because two rows of the old ``signoff/pending`` (electrical, ir) had nothing left to fail and
the run record held the first layout's figures. Its own lines::

   OPEN  slack        77 of 84 items passed
         fail setup/func/SS: -0.00377 ns (at least 0), u_smp_ingress/lookup_group[3]$_SDFFE_PP0P_/QN to u_wgt_loader/row_good[5]$_SDFF_PP0_/D; 1 of 18276 endpoints miss
         fail hold/func/FF: -0.004711 ns (at least 0), wgt_tdata[49] to u_wgt_loader/beat_data[49]$_DFFE_PP_/D; 7 of 18269 endpoints miss, by 0.0203 ns in all
   OPEN  clocks       40 of 44 items passed
         fail slew/func/TT: 90.627 ps (at most 60), u_wgt_loader/write_address[4]$_SDFFE_PP0P_/CLK; 10 of 8404 pins over
   OPEN  routing      4 of 5 items passed
         fail rules/Metal_Spacing/M4: 1 ... bist_fifo_rdata[64] and inst:u_llr_buffer/u_sram_low/u_macro at 224.348 62.088 um

The drop, the electrical limits, the shift mode's output paths and every other check passed. The
project's own checks on the same layout::

   PASS VDD: 11.5 mV at the workload (1.64%), 14.4 mV = 2.05% at 1.25 x, worst at (188.4, 102.9) um clkbuf_6_60__f_clk_regs
   PASS VSS: 12.8 mV at the workload (1.83%), 16.0 mV = 2.29% at 1.25 x, worst at (247.0, 17.7) um u_sinr_table\[0\].u_sram/u_macro
   check_floorplan: all passed   (regions 22.6% to 63.7%, 54.8% of the free rows, SLVT 4.2%)
   SCAN SHIFT PASS: 16 chains, 652 shifts
   FOUR STATE PASS: control outputs known from cycle 16 of reset to 64 cycles after release
   SINR LATENCY PASS: 8 sets, worst 15 cycles against 18, 32 table writes

================================  ====================  ====================
Figure                            ``r19-signoff``       ``r27-signoff``
================================  ====================  ====================
drop VDD / VSS (1 x)              2.57% / 3.33%         1.64% / 1.83%
setup at SS (func)                -15.5 ps, 7 endpoints -3.77 ps, 1 endpoint
output setup in shift (SS)        -4.34 ns              +165 ps (passes)
hold at FF                        +2.1 ps               -4.71 ps, 7 endpoints
slew over 0.32 ns                 44 to 65 pins         none
clock-pin slew at TT              67.0 ps at 8 pins     90.6 ps at 10 pins
router markers                    1                     1
cells after routing               83,855                83,987
wire length                       440,501 um            452,197 um
================================  ====================  ====================

``signoff/pending`` was then rewritten from this run, and ``r28-signoff`` is the same whole run
with ``--record``, which wrote ``signoff.csv``.

``r28-signoff`` (commit ``8a19194``, 25 minutes)::

   SIGNOFF OPEN walnut_llr (not signed off): 25 passed; open: routing, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are those of ``r27-signoff``. The DRC deck ran on 79 of the 392 windows; 247,410
markers lie in 17 rules that the tool does not judge (165,265 of them ``V7.M8.AUX.2`` and 56,308
``V6.M7.AUX.2`` at the grid's vias). Nothing was left unchecked by the run apart from what its
notes say: the macros are black boxes in DRC and LVS, and the shift mode is not searched for
crossings.
