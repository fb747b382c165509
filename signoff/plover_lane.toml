include = "signoff/plover_lane.limits.toml"
design = "designs/plover_lane.json"

[vars]
build = "build/plover_lane"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# ROUTING
[routing]
top_supply_layer = "M6"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/plover_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plover_lane.shift.sdc"]

# PORT BUDGETS
# The partition's share of the top's budgets and routes, as derived in the specification
[[timing.port]]
name = ["hs*", "lp_dp", "lp_dn"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["word_*", "set_ack", "lane_ready", "burst_*"]
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.200]

# In shift every data port is on test_clk, with a fifth of its period outside the block
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MACROS
# The top's deskew SRAMs, simulated with the rest of the top when the top's bench tests this partition
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and scan_en is low in functional mode"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["lane_rst_n", "core_rst_n"]
reason = "asynchronous port resets, each asserted and released through its domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["tb_gray", "set_req"]
reason = "timebase Gray count and settings request from core_clk registers in the top"

[[crossing]]
scheme = "qualified"
from = ["set_data"]
reason = "settings held by the top until the acknowledge returns, loaded only when the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_elastic.write_gray", "u_elastic.read_gray"]
reason = "elastic buffer Gray pointers, one bit changes a step"

[[crossing]]
scheme = "qualified"
from = ["u_elastic.storage"]
to = ["u_elastic.word_data"]
reason = "elastic buffer words, which leave the same lane_clk edge as the write pointer and are read a core_clk cycle after that pointer has passed three core_clk flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_state.warm_up[3]", "u_core_state.warm_up[3]", "u_elastic.core_ready"]
reason = "run and ready flags of the other side, which change only around a reset and stay for at least 4 cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings.acknowledge", "u_status.error_toggle"]
reason = "settings acknowledge and burst error, both toggles read by edge on the core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_lp_decoder.burst_open", "u_winner.burst_locked"]
reason = "burst status levels, each held for a whole burst"

# GOALS OF RELEASE 1.3
# Power on the workload, as derived in the specification (Power), fixed before the revision's first layout
[[goal]]
figure = "power_mw"
max = 12.0
