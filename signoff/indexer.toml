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

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers sit at word addresses, so the two low bits of the byte address are ignored, as the interface specification states"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request_toggle", "u_bridge.acknowledge_toggle"]
reason = "register bridge handshake, one toggle each way through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_control", "u_apb.request_tokens", "u_apb.request_select"]
reason = "APB request fields, held from the request toggle until its acknowledge returns, and loaded in the core only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.response_data"]
reason = "bridge response, held from the acknowledge toggle until the next request, and loaded on the APB side only on the synchronized toggle; a core reset clears it a few core_clk cycles after core_rst_n falls, which can meet the APB side taking an acknowledge that came just before the reset, so this revision can return a cleared or mixed word without apb_pslverr there"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "raw resets, each synchronized into both clock domains before any register uses it"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan inputs, read only while scan_en shifts the chains and held off by it in functional mode"

# Coverage
[[coverage.exclude]]
module = "tsi_sequencer"
text = ["if (issue_score) begin"]
reason = "the run's first cycle always issues SCORE, because no pass is in flight to raise decide_valid, a refine needs RUN_REFINE, and a query accepted in that cycle would have needed the waiting slot free two cycles earlier"
