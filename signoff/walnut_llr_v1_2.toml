# Walnut-LLR slice, release 1.2: sign-off configuration of release 1.1 with the stream mend and the
# control reset's timing, laid out from RTL with the 1.0 flow

include = ["signoff/walnut_llr.limits.toml", "signoff/bump_sources.toml"]
design = "two_lane/design.json"
patience = 3

# The patched copy's database stage that layout checks read
[vars]
stage = "6_final"

[files]
synth = "build/two_lane/flow/results/asap7/walnut_llr/base/1_2_yosys.v"
odb = "build/two_lane/flow/results/asap7/walnut_llr/base/$stage.odb"
gds = "build/two_lane/flow/results/asap7/walnut_llr/base/6_final.gds"

# The chip launches ctl_rst_n from a flop on its ctl_clk in mission and MBIST modes, so that the
# AXI4-Lite handshake outputs that the pin gates fall together inside one ctl_clk period
[[timing.port]]
name = ["ctl_rst_n"]
modes = ["func", "mbist"]
input_pct = [0.0, 25.0]

# Hand-off views of the release layout, built by make two-lane-views and committed under
# views/two_lane/
[[rebuilt]]
committed = "views/two_lane/walnut_llr.lef"
built = "build/two_lane/views/walnut_llr.lef"

[[rebuilt]]
committed = "views/two_lane/walnut_llr_SS.lib"
built = "build/two_lane/views/walnut_llr_SS.lib"

[[rebuilt]]
committed = "views/two_lane/walnut_llr_FF.lib"
built = "build/two_lane/views/walnut_llr_FF.lib"

[[rebuilt]]
committed = "views/two_lane/walnut_llr_SS_early.lib"
built = "build/two_lane/views/walnut_llr_SS_early.lib"

[[rebuilt]]
committed = "views/two_lane/walnut_llr_FF_early.lib"
built = "build/two_lane/views/walnut_llr_FF_early.lib"

[[mode]]
name = "func"
sdc = ["build/two_lane/source/flow/constraints/walnut_llr.sdc"]

[[mode]]
name = "mbist"
sdc = ["build/two_lane/source/flow/constraints/walnut_llr.sdc"]

[[mode]]
name = "shift"
sdc = ["build/two_lane/source/flow/constraints/walnut_llr.sdc"]

[[mode]]
name = "capture"
sdc = ["build/two_lane/source/flow/constraints/walnut_llr.sdc"]

# Macros with the project's behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

# Clock-domain crossings and asynchronous inputs
# The TAP runs on tck, the rest on clk (ctl_clk is clk through an ICG and belongs to it).
[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.start_request"]
reason = "MBIST start from the TAP: a level held for a whole tck period (20 ns, over 22 clk cycles), two flops on clk, edge taken after the second"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.status_ack"]
reason = "status handshake acknowledge, a toggle from tck, two flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.status_request"]
reason = "status handshake request, a toggle from clk, two flops on tck"

[[crossing]]
scheme = "qualified"
from = ["u_jtag_tap.status_hold"]
reason = "MBIST status held on clk from one request toggle to its acknowledge; tck loads it only when the synchronized request differs from its acknowledge"

# The control reset is asserted from one flop that samples the pin, and released through the
# two-flop synchronizer. Only reset logic reads the sample, the tightest reader on clk one core
# period (889 ps) after the edge that takes it, so it has that period less the reset path to
# settle. The crossing check knows synchronizers of two stages or more, so this one is listed by
# its reason.
[[crossing]]
scheme = "other"
from = ["ctl_rst_n"]
to = ["u_ctl_rst_sync.rst_n_sampled"]
modes = ["func", "mbist"]
reason = "assertion of the control reset: one flop on ctl_clk read only by reset logic, the tightest reader on clk one core period later"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func", "mbist"]
reason = "asserted and released through two plain flops on the running clock (clk for rst_n, ctl_clk for ctl_rst_n)"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so that the tester drives the resets from the pins in scan modes"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's asynchronous reset (IEEE 1149.1): TMS is held high while TRST* is released, so the TAP stays in Test-Logic-Reset whatever the release time against tck"

# Ports that the register map leaves constant or unread (the interface's register section)
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "constant_output"
names = ["axil_rdata[29]", "axil_rdata[31]"]
reason = "no register has a field in bits 29 or 31, and ID (0x574C_0100) is 0 there"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "registers are 32-bit words and address bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "every writable field lies in bits [15:0], so the upper data bytes and their strobes are not read"
