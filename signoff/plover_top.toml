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

# POWER
# Supply bumps of 16 um on a 50 um pitch for each rail, VDD at 25 + 50i um and VSS at 50 + 50i um in both
# directions, each fed at the M9 straps of its rail under the bump
[power]
sources.VDD = [
    ["M9", 18.68, 25.00],
    ["M9", 25.08, 25.00],
    ["M9", 31.48, 25.00],
    ["M9", 69.88, 25.00],
    ["M9", 76.28, 25.00],
    ["M9", 82.68, 25.00],
    ["M9", 121.08, 25.00],
    ["M9", 127.48, 25.00],
    ["M9", 172.28, 25.00],
    ["M9", 178.68, 25.00],
    ["M9", 18.68, 75.00],
    ["M9", 25.08, 75.00],
    ["M9", 31.48, 75.00],
    ["M9", 69.88, 75.00],
    ["M9", 76.28, 75.00],
    ["M9", 82.68, 75.00],
    ["M9", 121.08, 75.00],
    ["M9", 127.48, 75.00],
    ["M9", 172.28, 75.00],
    ["M9", 178.68, 75.00],
    ["M9", 18.68, 125.00],
    ["M9", 25.08, 125.00],
    ["M9", 31.48, 125.00],
    ["M9", 69.88, 125.00],
    ["M9", 76.28, 125.00],
    ["M9", 82.68, 125.00],
    ["M9", 121.08, 125.00],
    ["M9", 127.48, 125.00],
    ["M9", 172.28, 125.00],
    ["M9", 178.68, 125.00],
    ["M9", 18.68, 175.00],
    ["M9", 25.08, 175.00],
    ["M9", 31.48, 175.00],
    ["M9", 69.88, 175.00],
    ["M9", 76.28, 175.00],
    ["M9", 82.68, 175.00],
    ["M9", 121.08, 175.00],
    ["M9", 127.48, 175.00],
    ["M9", 172.28, 175.00],
    ["M9", 178.68, 175.00],
    ["M9", 18.68, 225.00],
    ["M9", 25.08, 225.00],
    ["M9", 31.48, 225.00],
    ["M9", 69.88, 225.00],
    ["M9", 76.28, 225.00],
    ["M9", 82.68, 225.00],
    ["M9", 121.08, 225.00],
    ["M9", 127.48, 225.00],
    ["M9", 172.28, 225.00],
    ["M9", 178.68, 225.00],
    ["M9", 18.68, 275.00],
    ["M9", 25.08, 275.00],
    ["M9", 31.48, 275.00],
    ["M9", 69.88, 275.00],
    ["M9", 76.28, 275.00],
    ["M9", 82.68, 275.00],
    ["M9", 121.08, 275.00],
    ["M9", 127.48, 275.00],
    ["M9", 172.28, 275.00],
    ["M9", 178.68, 275.00]
]
sources.VSS = [
    ["M9", 47.48, 50.00],
    ["M9", 53.88, 50.00],
    ["M9", 92.28, 50.00],
    ["M9", 98.68, 50.00],
    ["M9", 105.08, 50.00],
    ["M9", 143.48, 50.00],
    ["M9", 149.88, 50.00],
    ["M9", 156.28, 50.00],
    ["M9", 47.48, 100.00],
    ["M9", 53.88, 100.00],
    ["M9", 92.28, 100.00],
    ["M9", 98.68, 100.00],
    ["M9", 105.08, 100.00],
    ["M9", 143.48, 100.00],
    ["M9", 149.88, 100.00],
    ["M9", 156.28, 100.00],
    ["M9", 47.48, 150.00],
    ["M9", 53.88, 150.00],
    ["M9", 92.28, 150.00],
    ["M9", 98.68, 150.00],
    ["M9", 105.08, 150.00],
    ["M9", 143.48, 150.00],
    ["M9", 149.88, 150.00],
    ["M9", 156.28, 150.00],
    ["M9", 47.48, 200.00],
    ["M9", 53.88, 200.00],
    ["M9", 92.28, 200.00],
    ["M9", 98.68, 200.00],
    ["M9", 105.08, 200.00],
    ["M9", 143.48, 200.00],
    ["M9", 149.88, 200.00],
    ["M9", 156.28, 200.00],
    ["M9", 47.48, 250.00],
    ["M9", 53.88, 250.00],
    ["M9", 92.28, 250.00],
    ["M9", 98.68, 250.00],
    ["M9", 105.08, 250.00],
    ["M9", 143.48, 250.00],
    ["M9", 149.88, 250.00],
    ["M9", 156.28, 250.00]
]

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
# The partitions' own synchronizers sit inside them, where the top's search does not look, and each
# partition's run checks them (the partition's crossings). Here the crossings end at the partition pins.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "asynchronous port resets passed to the partitions, which assert and release them through their own reset synchronizers"

[[crossing]]
scheme = "other"
from = ["u_timebase.u_tb_gray*.count_gray", "u_config.set_req"]
to = ["u_lane*.tb_gray", "u_lane*.set_req"]
reason = "timebase Gray count and settings request, each bit taken by a three-flop synchronizer inside the partition"

[[crossing]]
scheme = "other"
from = ["u_config.g_hold[*].settings"]
to = ["u_lane*.set_data"]
reason = "settings held by the top until the acknowledge returns, and loaded by the partition only behind its synchronized request"

# The lane resets reach the partitions alone, so only the core reset has a synchronizer at this level.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous core reset, asserted and released through the top's own reset synchronizer"

# GOALS OF RELEASE 1.3
# Power on the workload, each partition at its own run's figure, and the top's own logic without the
# partitions and SRAMs, as derived in the specification (Power), fixed before the revision's first layout
[[goal]]
figure = "power_mw"
max = 100.0

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 21.0
