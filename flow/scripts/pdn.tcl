# Power grid from the M1 rails to the M9 straps under the bumps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 and M7 at half the M5 pitch: on the placed design of the frozen RTL, with the bumps as
# sources and 1.25 times the estimated power, the drop estimate was VDD 2.75% and VSS 3.00-3.06%
# with both at 5.4 um, VSS 2.54% with M6 at 2.7 um and 2.67% with M7 at 2.7 um. M6 and M7 carry
# 17% and 1% of the signal demand at global route, so the straps cost little routing.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 2.7 -offset 1.2
# M8 and M9 are covered with alternating straps, at the widest that the technology allows on M8
# (2.0 um, 1.0 um apart). The sign-off drop analysis takes 0.401 ohm a square on both, so they
# carry most of the lateral drop: on the r18-final layout with the SINR tables moved (run
# r20-ir-trials), 2.0 um straps at 6.0 um read VSS 2.30% where 1.6 um at 5.2 um read 2.58%.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen spaces V6 cuts 34 nm apart where the deck asks for 45 (V7 alike), so the pitch is given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
# The default V8 arrays fail the GDS wire check
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grids
# The core M5 straps cross every macro's M4 supply stripes.
define_pdn_grid -name macros -macro -voltage_domains CORE -orient {R0 MY} -halo {2 2 2 2} \
  -cells {fakeram_256x128 fakeram_256x64}
add_pdn_connect -grid macros -layers {M4 M5}
# A SINR table draws about 9 mW at sign-off on an 8.4 um wide outline, which the core's M5 straps
# at 5.4 um cross once or twice. Over the tables M5 straps stand at a quarter of that pitch (same
# width and spacing as the core's): in run r20-ir-trials VSS fell from 2.30% to 1.94% and VDD from
# 1.93% to 1.84%. The same over the LLR FIFO changed nothing (1.93%), so it has the plain grid.
define_pdn_grid -name tables -macro -voltage_domains CORE -orient {R0 MY} -halo {2 2 2 2} \
  -cells {fakeregfile_128x64}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}
