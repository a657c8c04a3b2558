include = ["signoff/indexer.limits.toml", "signoff/indexer_power.toml"]
design = "eco/changes/query_cycles/design.json"
patience = 3

# Folders of the base layout and of the slice it holds, the levels' own final layouts unless -D base= and
# -D slice= name others
[vars]
base = "build/indexer"
slice = "build/slice"

[files]
synth = "build/eco/query_cycles/synth/synth.v"
def = "build/eco/query_cycles/eco.def"
gds = "build/eco/query_cycles/eco.gds"

[frozen]
start = "$base/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO revision is made in the metal and via layers alone, on spare cells that the base already places and clocks, so every cell, fill, pin and clock tree cell stays as the base has it"

# Metal-only change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "tsi_slice"
lef = "$slice/abstract/tsi_slice.lef"
gds = "$slice/final.gds"
lib = { slow = "$slice/abstract/tsi_slice_slow.lib", typical = "$slice/abstract/tsi_slice_typical.lib", fast = "$slice/abstract/tsi_slice_fast.lib" }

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
reason = "bridge response, loaded only on a request and so held from the acknowledge toggle until the next request, also through a core reset, and loaded on the APB side only on the synchronized toggle"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_key.ready_seen", "u_query.ready_seen", "u_index.query_done"]
modes = ["func"]
reason = "raw core reset, which gates key_ready, query_ready and index_valid at the ports, so these registers take the same gate to count a transfer exactly where the ports showed one; the synchronized reset clears them three cycles later, and the testbench sweeps the reset over the phases of a cycle"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "raw resets, each synchronized into both clock domains before any register uses it"

# The shift mode is searched here, since the query time register's capture and clear flops take functional
# selects on their scan enables and so do not shift
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
to = ["u_reset.u_core_own.stage_first", "u_reset.u_apb_core.stage_first", "u_reset.u_apb_own.stage_first", "u_reset.u_core_apb.stage_first"]
modes = ["shift"]
reason = "raw resets into the first stages of their synchronizers, as in the functional mode; the resets stay still while the chains shift"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_apb.u_hold_gate.u_cell.ENA"]
modes = ["shift"]
reason = "in test mode the raw core reset bypasses its synchronizer and reaches the APB side's hold gate; the resets stay still while the chains shift"

[[crossing]]
scheme = "other"
from = ["scan_in"]
reason = "scan inputs, read only while scan_en shifts the chains and held off by it in functional mode"

# Coverage
[[coverage.exclude]]
module = "tsi_sequencer"
text = ["if (issue_score) begin"]
reason = "the run's first cycle always issues SCORE, because no pass is in flight to raise decide_valid, a refine needs RUN_REFINE, and a query accepted in that cycle would have needed the waiting slot free two cycles earlier"
