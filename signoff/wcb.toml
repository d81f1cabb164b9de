# Sign-off configuration of the bridge: what follows the implementation
include = "signoff/wcb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/wcb/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wcb/base/6_final.odb"
gds = "build/flow/results/asap7/wcb/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Memories
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into 16 chains in the flow after synthesis"
