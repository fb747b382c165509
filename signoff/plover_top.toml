include = "signoff/plover_top.limits.toml"
design = "designs/plover_top.json"

[vars]
build = "build/plover_top"
lane = "build/plover_lane"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

# ROUTING
[routing]
top_supply_layer = "M9"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/plover_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/plover_top.shift.sdc"]

# PORT BUDGETS
# Scan ports in functional mode and every port in shift carry the project's own budgets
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

# MACROS
# The kit ships a typical view only, so the SDC derates the SRAM by 10%
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/macros/fakeregfile_128x64.sv"]

# Hardened lane partition, placed four times
[[macro]]
name = "plover_lane"
lef = "$lane/plover_lane.lef"
gds = "$lane/final.gds"
lib = { slow = "$lane/plover_lane_ss.lib", typical = "$lane/plover_lane_tt.lib", fast = "$lane/plover_lane_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan, and scan_en is low in functional mode"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
reason = "asynchronous port resets, each asserted and released through a reset synchronizer here or in its partition"
