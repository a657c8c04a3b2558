include = "signoff/slice.limits.toml"
design = "eco/trials/slice_trial/design.json"

# Folder of the base layout, the slice's own final layout unless -D base= names another
[vars]
base = "build/slice"

[files]
synth = "build/eco/slice_trial/synth/synth.v"
def = "build/eco/slice_trial/eco.def"
gds = "build/eco/slice_trial/eco.gds"

[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO rewires spare cells that the base already places, so every cell, fill and pin stays as the base has it"

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

# Results: the top's decision logic behind result_valid takes a larger share
# Sign-off binds the first entry that a port matches, so this one stands first.
[[timing.port]]
name = "result_*"
modes = ["func"]
output_ns = [0.0, 0.610]

# Driver and load that the constraints state for every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Functional ports: half the core period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4445]
output_ns = [0.0, 0.4445]

# Scan shift: half the 10 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

