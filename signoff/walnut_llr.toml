# Walnut-LLR slice: sign-off configuration of the flat block

include = "signoff/walnut_llr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/walnut_llr/base/1_2_yosys.v"
odb = "build/flow/results/asap7/walnut_llr/base/6_final.odb"
gds = "build/flow/results/asap7/walnut_llr/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/walnut_llr.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/walnut_llr.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/walnut_llr.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/walnut_llr.sdc"]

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
