# SCAN SHIFT AND RESET SIMULATIONS
include tools/sims.mk

SIMS := $(BUILD)/sims
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := tb/macros/fakeregfile_128x64.sv

include scripts/patched.mk

# Layout stage whose netlist is shifted at each level.
SCAN_STAGE_plover_lane ?= 4_cts
SCAN_STAGE_plover_top ?= 3_place

# Runs the preparation and the simulation of one check with its log, then judges the log.
# A missing input, a crash or a missing last line of the bench fails the check.
define sim_check
	@mkdir -p $(SIMS)/$(1)
	@status=0; ( $(2) ) > $(SIMS)/$(1)/run.log 2>&1 || status=$$?; \
	python3 scripts/sims_verdict.py --name $(3) --status $$status --log $(SIMS)/$(1)/run.log \
	    --pass-line '$(4)' $(5)
endef

# SCAN SHIFT
# Every chain of a level's placed netlist, in shift mode. At the top each partition is a
# stand-in of one stage, and its scan slice must reach the top's ports unchanged.
scan_level_lane := plover_lane
scan_level_top = $(TOP_BUILD)
scan_netlist = $(BUILD)/$(scan_level_$(1))/$(SCAN_STAGE_plover_$(1)).v
scan_chains = $(or $($(1)_SCAN_CHAINS),$(BUILD)/$(1)/reports/scan_chains.rpt)
scan_prepare_plover_lane :=
scan_prepare_plover_top = --partition plover_lane --partition-netlist $(call scan_netlist,lane) \
    --rtl rtl/plover_top.sv --model $(SRAM_MODEL)
scan_files_lane = $(call scan_netlist,lane) $(call scan_chains,plover_lane)
scan_files_top = $(call scan_netlist,top) $(call scan_chains,$(TOP_BUILD)) $(call scan_netlist,lane)

.PHONY: scan-shift scan-shift-lane scan-shift-top scan-shift-bad
scan-shift: scan-shift-lane scan-shift-top

scan-shift-lane scan-shift-top: scan-shift-%: $$(scan_files_$$*)
	$(call sim_check,scan_$(call tag,$(scan_level_$*)), \
	    python3 scripts/scan_shift.py --netlist $(call scan_netlist,$*) --top plover_$* \
	        --chains $(call scan_chains,$(scan_level_$*)) --kit $(CELL_MODELS) --out $(SIMS)/scan_$(call tag,$(scan_level_$*)) \
	        $(scan_prepare_plover_$*) \
	    && $(call scan_shift_sim,$(SIMS)/scan_$(call tag,$(scan_level_$*))),scan_shift_$(call tag,$(scan_level_$*)),SCAN_SHIFT PASS,)

# One chain cut and two flops in another chain in the opposite order to the report.
scan-shift-bad:
	$(call sim_check,scan_bad, \
	    python3 scripts/scan_shift.py --netlist tests/cases/scan_shift_bad/netlist.v --top scan_sample \
	        --chains tests/cases/scan_shift_bad/scan_chains.rpt --kit $(CELL_MODELS) --out $(SIMS)/scan_bad \
	    && $(call scan_shift_sim,$(SIMS)/scan_bad),scan_shift_bad,SCAN_SHIFT PASS, \
	    --expect tests/cases/scan_shift_bad/expected.txt)

# NO UNKNOWN AFTER RESET
# The top with its partitions as RTL, from an unknown start through the power-up reset.
reset_x_models := $(addprefix $(CELL_MODELS)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_AO_RVT_TT_201020.v \
    asap7sc7p5t_INVBUF_RVT_TT_201020.v)
reset_x_sources = $(1) $(SRAM_MODEL) tb/plover_tb_lane.sv tb/reset_x_tb.sv tb/gate_latch_summary.sv \
    tb/gate_latch_probe.sv
reset_x_bad_rtl := $(patsubst rtl/lane_status.sv,tests/cases/reset_x_bad/lane_status.sv,$(plover_top_RTL))

.PHONY: reset-x reset-x-inputs reset-x-bad
reset-x:
	$(call sim_check,reset_x, \
	    $(call reset_x_sim,$(reset_x_models),$(call reset_x_sources,$(plover_top_RTL)),),reset_x,RESET_X PASS,)

# The same with every data and handshake input unknown while its reset port is asserted.
reset-x-inputs:
	$(call sim_check,reset_x_inputs, \
	    $(call reset_x_sim,$(reset_x_models),$(call reset_x_sources,$(plover_top_RTL)),+x_inputs), \
	    reset_x_inputs,RESET_X PASS,)

# A copy of the lane status unit whose error toggle has lost its reset.
reset-x-bad:
	$(call sim_check,reset_x_bad, \
	    $(call reset_x_sim,$(reset_x_models),$(call reset_x_sources,$(reset_x_bad_rtl)),),reset_x_bad,RESET_X PASS, \
	    --expect tests/cases/reset_x_bad/expected.txt)

# The tracker gates' enable register without its reset: every gate latch behind it must be seen unknown.
.PHONY: reset-x-gate-bad
reset-x-gate-bad: $(PATCHED)/gate_enable_no_reset/patched
	$(call sim_check,reset_x_gate_bad, \
	    $(call reset_x_sim,$(reset_x_models),$(call reset_x_sources,$(call patched_copy,gate_enable_no_reset, \
	        $(plover_top_RTL))),),reset_x_gate_bad,RESET_X PASS,--expect tests/gating/gate_enable_no_reset.txt)

# LOCK SCAN
# The bench on the lock-scan cases, with a probe of each lane's winner: every burst must lock
# within 48 UI of the sync's first edge at the lane, where the bench's own reads allow 4 lane and 5 core cycles more.
lock_scan_cases := lock_centre lock_jitter lock_rates
lock_scan_sources := $(plover_top_RTL) $(SRAM_MODEL) tb/plover_tb_lane.sv tb/plover_tb.sv tb/lock_probe.sv

.PHONY: lock-scan $(addprefix lock-scan-,$(lock_scan_cases))
lock-scan: $(addprefix lock-scan-,$(lock_scan_cases))

$(addprefix lock-scan-,$(lock_scan_cases)): lock-scan-%:
	$(call sim_check,$*, \
	    $(call bench_sim,$(reset_x_models),$(lock_scan_sources),+test=$* +period_ns=0.711),$*,LOCK_SCAN PASS,)

# The winner before the even group took the nearer middle tracker, on the scan that found its late locks. The fault is
# a patch of today's winner selection, applied to a copy.
lock_scan_bad_sources = $(call patched_copy,lock_scan_bad,$(lock_scan_sources))

.PHONY: lock-scan-bad
lock-scan-bad: $(PATCHED)/lock_scan_bad/patched
	$(call sim_check,lock_scan_bad, \
	    $(call bench_sim,$(reset_x_models),$(lock_scan_bad_sources),+test=lock_centre +period_ns=0.711), \
	    lock_scan_bad,LOCK_SCAN PASS,--expect tests/cases/lock_scan_bad/expected.txt)

# LONG STALL
# An output stall past the wrap of the 24-bit lane tag, with every packet's 48-bit tag checked: about
# 1.1 million core cycles, far beyond the bench's time, so it runs here and not in sign-off.
extra_sources = $(1) $(SRAM_MODEL) tb/plover_tb_lane.sv tb/plover_extra_tb.sv

# The plan's tag extension, which took a burst's upper time bits from the timebase as the parser started it,
# applied as a patch to today's stream path (tests/cases/long_stall_bad/ keeps the fault's first copy).
.PHONY: long-stall long-stall-bad
long-stall:
	$(call sim_check,long_stall, \
	    $(call own_bench_sim,$(reset_x_models),plover_extra_tb,$(call extra_sources,$(plover_top_RTL)), \
	        +test=long_stall +period_ns=0.711),long_stall,BENCH PASS,)

long-stall-bad: $(PATCHED)/long_stall_bad/patched
	$(call sim_check,long_stall_bad, \
	    $(call own_bench_sim,$(reset_x_models),plover_extra_tb,$(call extra_sources,$(call patched_copy,long_stall_bad, \
	        $(plover_top_RTL))),+test=long_stall +period_ns=0.711),long_stall_bad,BENCH PASS, \
	    --expect tests/cases/long_stall_bad/expected.txt)

# RESETS AT THE EDGES OF A TRANSFER
# Each lane reset followed by an LP exit in its first cycles, a core reset with a lane reset around it, and a
# core reset that ends as a burst's SOT word crosses into the core.
extra_reset_runs := lane_access reset_overlap core_sot

.PHONY: extra-resets $(addprefix extra-,$(extra_reset_runs))
extra-resets: $(addprefix extra-,$(extra_reset_runs))

$(addprefix extra-,$(extra_reset_runs)): extra-%:
	$(call sim_check,$*, \
	    $(call own_bench_sim,$(reset_x_models),plover_extra_tb,$(call extra_sources,$(plover_top_RTL)), \
	        +test=$* +period_ns=0.711),$*,BENCH PASS,)

# FOUR-STATE RESET ON THE TOP'S FINAL NETLIST
# The reset bench of the top on the final netlist of the top (TOP_BUILD), with the kit's cell models and the
# partitions as their RTL.
RESET_X_FINAL := $(SIMS)/reset_x_final

$(RESET_X_FINAL)/cells.v: $$(BUILD)/$$(TOP_BUILD)/final.v scripts/eco_cell_models.py scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/eco_cell_models.py --netlist $< --kit $(CELL_MODELS) --rtl $(plover_lane_RTL) --out $@

.PHONY: reset-x-final
reset-x-final: $(RESET_X_FINAL)/cells.v
	$(call sim_check,reset_x_final, \
	    $(call reset_x_sim,$(RESET_X_FINAL)/cells.v,$(BUILD)/$(TOP_BUILD)/final.v $(plover_lane_RTL) $(SRAM_MODEL) \
	        tb/plover_tb_lane.sv tb/reset_x_tb.sv,),reset_x_final,RESET_X PASS,)

