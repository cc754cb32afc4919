Placement with the committed flow
=================================

Run ``r07-place`` is ``make place FLOW_CORES=8`` from a clean build folder with the flow as
committed: hierarchical synthesis, the designed floorplan, scan flops swapped in and stitched by
location into 16 chains, timing-driven global placement, and the setup repair after detailed
placement. It reproduced ``r06-place-repair`` exactly and took 19.5 minutes.

From ``3_place_report.txt``::

   Die 272.592 x 136.080 um
   Cells 73282, area 9596.4 um2, SLVT 0.1%
   Setup WNS -3.1 ps, TNS -8.4 ps
   Region channel0 cells    336.1 um2, rows   1188.4 um2, density  28.3%
   Region channel1 cells    604.6 um2, rows   1188.4 um2, density  50.9%
   Region channel2 cells    632.8 um2, rows   1188.4 um2, density  53.2%
   Region channel3 cells    414.8 um2, rows   1188.4 um2, density  34.9%
   Region north    cells    235.1 um2, rows   1225.8 um2, density  19.2%
   Region south    cells   4915.1 um2, rows   8611.0 um2, density  57.1%
   Region east     cells   2191.7 um2, rows   4331.2 um2, density  50.6%

Every region stays under the 65% at which the floorplan would be redrawn. The channels of
layers 0 and 3 are the emptiest, because at two lanes each lane's logic is shared between two
channels and the placer pulls it toward the south band.

The drop estimate from ``3_place_ir.txt``, with the bumps as sources::

   Static drop VDD 17.7 mV, 2.53% of 0.70 V, worst at u_sinr_table\[1\].u_sram/u_macro/VDD (267.3320, 51.6480)
   Static drop VSS 20.9 mV, 2.99% of 0.70 V, worst at u_sinr_table\[0\].u_sram/u_macro/VSS (267.3320, 17.6640)

Both rails are under the 3% limit at 1.25 times the estimated power, the VSS rail by only
0.01%. The worst points are the SINR table macros against the east edge, about 31 um east of
the last bump column. The figure rests on estimated power and typical-only SRAM views, so it is
an estimate. It leaves no margin, so the grid under the east edge is the first thing to
strengthen before routing.

The first version of this run left the 3 buffers and the 10,465 other cells that placement
repair had added without supply connections: a supply item added to
``scripts/check_floorplan.tcl`` found 10,468 supply pins off VDD and VSS. The repair stage now
applies the global connection rules again before it writes the database, and the figures above
are from the rerun of the place stage. ``scripts/check_floorplan.tcl`` then passed every item (every supply pin on VDD or VSS, utilization 49.5% of the free rows, no row
under 14 um, keep-out empty, no signal shape above M7, 482 pins on their sides, macros in R0 or
MY, 8,326 scan flops on 16 chains, SLVT 0.1%). The sign-off tool's early check on the placed
database passed lock, placement taps, sdc, constrained and exceptions.

Not run: clock tree, routing, hold, parasitic extraction, the whole sign-off run.
