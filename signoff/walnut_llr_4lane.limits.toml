# Walnut-LLR four-lane slice: the specification's limits for sign-off

kind = "block"
kit = "asap7"

# Planned size is about 100,000 cells at four lanes: the four-lane trial synthesis gave 86,667,
# before the timing changes that took the two-lane design from 65,203 to 75,610. This is a
# ceiling at twice that, because synthesis settings alone move the count by half.
cells = 200000

[limits]
# 3% per rail at 1.25 times the power-virus power; static drop is linear in current
ir_drop_pct = 2.4

[timing]
# crossings and asynchronous inputs within one core period
max_delay_ns = 0.889

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ctl_clk is clk through an ICG; every pulse passes while scan_en is 1
[[timing.clock]]
name = ["ctl_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist", "capture"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

# AXI4-Lite clock, clk divided by 2 through an ICG
[[timing.clock]]
name = ["ctl_clk"]
modes = ["func", "mbist", "capture"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist", "shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# Port budgets by edge, as shares of each port's own clock
[[timing.port]]
name = ["smp_*"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["wgt_*"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

[[timing.port]]
name = ["llr_*"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["axil_*"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["ctl_phase"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["tms", "tdi"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 50.0]

# TDO changes on the falling edge of TCK
[[timing.port]]
name = ["tdo"]
modes = ["func", "mbist", "shift", "capture"]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist", "shift", "capture"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[routing]
# signals on M1 to M7; M8 and M9 carry power only
top_layer = "M7"

[power]
workload = "test=power_virus"

[power.macro_mw]
# SRAM power estimates for IR analysis
fakeram_256x128 = 6.0
fakeram_256x64 = 4.0
fakeregfile_128x64 = 3.0

# Throughput: one resource element in 32/lanes cycles, and one slice carries a 100 MHz, 30 kHz
# carrier (91.7 M RE/s)
[[goal]]
figure = "lane_cycles_per_re"
value = "bench_re_cycles * bench_lanes"
max = 32.32

[[goal]]
figure = "bench_re_throughput_mps"
min = 91.7

# Outline fixed at the four-lane RTL freeze: 292.302 x 146.070 um (2:1, 52% of the free area at
# the start)
[[goal]]
figure = "die_area_um2"
min = 42696.0
max = 42697.5
