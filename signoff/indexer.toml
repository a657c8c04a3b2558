include = ["signoff/indexer.limits.toml", "signoff/indexer_power.toml"]
design = "designs/indexer.json"
patience = 3

[files]
synth = "build/indexer/synth.v"
def = "build/indexer/final.def"
gds = "build/indexer/final.gds"

[[macro]]
name = "tsi_slice"
lef = "build/slice/abstract/tsi_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/abstract/tsi_slice_slow.lib", typical = "build/slice/abstract/tsi_slice_typical.lib", fast = "build/slice/abstract/tsi_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/indexer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/indexer_shift.sdc"]

# Driver and load that the constraints state for every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Scan shift: the tester drives and samples at 40% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports in functional mode: half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[rebuilt]]
committed = "signoff/indexer_power.toml"
built = "build/indexer/power_sources.toml"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
