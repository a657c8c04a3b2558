include = "signoff/indexer.limits.toml"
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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"
