# SIMULATOR RUNS OF THE PROJECT'S OWN CHECKS
# Each run is pinned to SIM_THREADS build threads and one simulation thread.
SIM_THREADS ?= 3
SIM_CACHE ?= $(BUILD)/sims/cache
SIM_COMMON = $(SIM) sim --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_CACHE) -nospecify

# Scan shift on a placed netlist: $(1) is the folder that scripts/scan_shift.py prepared.
scan_shift_sim = $(SIM_COMMON) --top scan_shift_tb --timescale 1ns/10ps -I $(1) -f $(1)/files.f tb/scan_shift_tb.sv

# Four-state run from reset: $(1) are cell models, $(2) the sources, $(3) plusargs.
reset_x_sim = $(SIM_COMMON) --top reset_x_tb --timescale 1ns/1ps $(addprefix -v ,$(1)) $(2) $(3)

# The top-level bench with extra sources, cell models first
bench_sim = $(SIM_COMMON) --top plover_tb --timescale 1ns/1ps $(addprefix -v ,$(1)) $(2) $(3)

# A bench of its own top, $(2), with cell models first
own_bench_sim = $(SIM_COMMON) --top $(2) --timescale 1ns/1ps $(addprefix -v ,$(1)) $(3) $(4)

# The partition bench at a tracker count, $(2), with cell models first
lane_bench_sim = $(SIM_COMMON) --top plover_lane_tb --timescale 1ns/1ps -G TRACKERS=$(2) $(addprefix -v ,$(1)) $(3) $(4)
