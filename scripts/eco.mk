# FUNCTIONAL ECO OF THE TOP
# The released RTL and bench stay as they are. Their copy in $(ECO_SRC) takes the patches of eco/ in
# name order, and the ECO stage carries the changed logic into the top's routed database of the release.
ECO_SRC := $(BUILD)/eco/src
ECO_TOP := $(BUILD)/plover_top_eco
eco_patches := $(sort $(wildcard eco/*.patch))
eco_inputs = $(sort $(shell find rtl tb -type f)) $(eco_patches)
plover_top_eco_RTL := $(addprefix $(ECO_SRC)/,$(plover_top_RTL))
eco_lane_RTL := $(addprefix $(ECO_SRC)/,$(plover_lane_RTL))
eco_env = $(call level_env,plover_top) RESULTS=$(ECO_TOP)

# PATCHED SOURCES
$(BUILD)/eco/src.hash: FORCE
	$(call stamp,$(eco_inputs),$(eco_patches))

$(ECO_SRC)/patched: $(BUILD)/eco/src.hash
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(eco_patches); do \
	    echo "applying $$patch"; \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	@touch $@

# SYNTHESIS
# The same script and settings as the release top, with the partition a black box through the same views.
$(ECO_TOP)/synth.hash: $(ECO_SRC)/patched $(lane_views) FORCE
	$(call stamp,$(plover_top_eco_RTL) $(plover_top_SDC) tools/synth.tcl tools/tools.mk \
	    $(call plover_top_MACRO_LIBERTY,ss) $(plover_top_MACRO_LEFS),$(SYNTH_DONT_USE) $(plover_top_PARAMETERS))

$(ECO_TOP)/synth.v: $(ECO_TOP)/synth.hash
	@rm -rf $(ECO_TOP)/stages && mkdir -p $(ECO_TOP)/reports
	$(call logged,$(ECO_TOP)/logs/synth.log, \
	    TOP=plover_top RTL_FILES="$(plover_top_eco_RTL)" SDC=$(plover_top_SDC) STAGES=$(ECO_TOP)/stages \
	    REPORTS=$(ECO_TOP)/reports NETLIST=$@ SYNTH_LIBS="$(LIBERTY_SS) $(call plover_top_MACRO_LIBERTY,ss)" \
	    SYNTH_LEFS="$(LEFS) $(plover_top_MACRO_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    SYNTH_BLACKBOXES="$(plover_top_BLACKBOXES)" SYNTH_PARAMETERS="$(plover_top_PARAMETERS)" $(SYNTH_RUN))

# ECO STAGE
# The release's routed database with its extraction is the start, and the release's synthesized
# netlist tells which registers the patches changed.
$(ECO_TOP)/eco.hash: $(BUILD)/plover_top/final.odb $(BUILD)/plover_top/final.spef $(BUILD)/plover_top/synth.v \
    $(ECO_TOP)/synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) $(plover_top_SDC) $(call flow_common,plover_top) flow/eco_function.tcl \
	    scripts/eco_cones.py flow/extract_top.tcl flow/routing_figures.tcl,)

$(ECO_TOP)/eco.odb: $(ECO_TOP)/eco.hash
	$(call logged,$(ECO_TOP)/logs/eco.log, \
	    $(eco_env) CORNERS="SS FF" EXTRACT_RUN="$(EXTRACT_RUN)" ECO_START=$(BUILD)/plover_top/final \
	    ECO_REFERENCE=$(BUILD)/plover_top/synth.v ECO_NETLIST=$(ECO_TOP)/synth.v $(PNR_RUN) flow/eco_function.tcl)

# The release's final stage writes the hand-off files of the ECO's database.
$(ECO_TOP)/final.hash: $(ECO_TOP)/eco.odb FORCE
	$(call stamp,$< $(call flow_common,plover_top) flow/final.tcl,eco)

$(ECO_TOP)/final.odb: $(ECO_TOP)/final.hash
	$(call logged,$(ECO_TOP)/logs/final.log,$(eco_env) FINAL_FROM=eco $(PNR_RUN) flow/final.tcl)

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb ;

# The stage stitches the new registers into the release's chains and writes the chain report again.
$(ECO_TOP)/reports/scan_chains.rpt $(ECO_TOP)/reports/eco_cells.txt $(ECO_TOP)/eco_cones.tcl: $(ECO_TOP)/eco.odb ;

# GDS AND VIEWS
# The GDS is stamped by content as the release's is, and its top cell keeps the name plover_top.
plover_top_eco_GDS = $(plover_top_GDS)
plover_top_eco_GDS_EMPTY = $(plover_top_GDS_EMPTY)
plover_top_eco_MACRO_LEFS = $(plover_top_MACRO_LEFS)

$(ECO_TOP)/final.gds: $(ECO_TOP)/gds.hash
	$(call logged,$(ECO_TOP)/logs/gds.log, \
	    MACRO_LEFS="$(plover_top_MACRO_LEFS)" GDS_ALLOW_EMPTY="$(plover_top_GDS_EMPTY)" \
	    $(PYTHON_EXE) flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_TOP)/final.def plover_top $@ $(plover_top_GDS))

$(ECO_TOP)/views.hash: $(ECO_TOP)/final.odb $(ECO_TOP)/final.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(plover_top_SDC) $(call flow_common,plover_top) flow/views.tcl,final)

$(ECO_TOP)/plover_top_%.lib: $(ECO_TOP)/views.hash
	$(call logged,$(ECO_TOP)/logs/views_$*.log, \
	    $(eco_env) CORNER=$(call upper,$*) VIEW_STAGE=final $(PNR_RUN) flow/views.tcl)

$(ECO_TOP)/plover_top.lef: $(ECO_TOP)/plover_top_ss.lib ;

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, guided by the stages of the patched synthesis.
$(ECO_TOP)/equiv_final.hash: $(ECO_TOP)/final.v $(ECO_TOP)/synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) $(plover_top_eco_RTL) tools/equivalence.sh tools/tools.mk,$(plover_top_CLOCKS))

$(ECO_TOP)/equiv_final.pass: $(ECO_TOP)/equiv_final.hash
	$(call logged,$(ECO_TOP)/logs/equiv_final.log, \
	    TOP=plover_top RTL_FILES="$(plover_top_eco_RTL)" LIBERTY="$(LIBERTY_SS) $(call plover_top_MACRO_LIBERTY,ss)" \
	    CLOCKS="$(plover_top_CLOCKS)" SYNTH_BLACKBOXES="$(plover_top_BLACKBOXES)" \
	    SYNTH_PARAMETERS="$(plover_top_PARAMETERS)" REMOVE_PORTS=scan_out EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	    $(EQUIV_RUN) $(ECO_TOP)/equiv_final $(ECO_TOP)/final.v $(ECO_TOP)/stages)
	@touch $@

# TARGETS
.PHONY: eco-sources synth-eco final-eco gds-eco views-eco equiv-eco ci-eco
eco-sources: $(ECO_SRC)/patched
synth-eco: $(lane_views) $(ECO_TOP)/synth.v
final-eco: $(ECO_TOP)/final.def
gds-eco: $(ECO_TOP)/final.gds
views-eco: $(ECO_TOP)/plover_top.lef $(foreach corner,ss tt ff,$(ECO_TOP)/plover_top_$(corner).lib)
equiv-eco: $(ECO_TOP)/equiv_final.pass
ci-eco: final-eco equiv-eco

# DIRECTED CASES ON THE ECO'S NETLIST
# The three cases that the patches answer, and the drift run, on the ECO's final netlist with the kit's
# cell models and the partitions as their patched RTL. The netlist gets probes for the signals inside
# the RTL's top that the cases read. A probe of a signal that no register holds reads as unknown, so
# the checks that rest on one are listed misses; every other check must pass.
ECO_GATES := $(SIMS)/eco_gates
eco_gate_cases := two_sot_queue settings_hold sot_time_extend
eco_gate_misses := tests/bench_cases/eco_gate_misses.txt
eco_gate_sources = $(ECO_GATES)/netlist.v $(eco_lane_RTL) $(ECO_SRC)/$(SRAM_MODEL) $(ECO_SRC)/tb/plover_tb_lane.sv \
    $(ECO_SRC)/tb/plover_cases_tb.sv

$(ECO_GATES)/netlist.v: $(ECO_TOP)/final.v $(ECO_SRC)/patched scripts/gate_probes.py scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/gate_probes.py --netlist $< --kit $(CELL_MODELS) --models $(ECO_GATES)/cells.v \
	    --bench $(ECO_SRC)/tb/plover_cases_tb.sv --out $@

.PHONY: cases-eco-gates $(addprefix case-eco-gates-,$(eco_gate_cases))
$(addprefix case-eco-gates-,$(eco_gate_cases)): case-eco-gates-%: $(ECO_GATES)/netlist.v
	@mkdir -p $(ECO_GATES)/$*
	@status=0; ( $(call own_bench_sim,$(ECO_GATES)/cells.v,plover_cases_tb,$(eco_gate_sources),+case=$*) ) \
	    > $(ECO_GATES)/$*/run.log 2>&1 || status=$$?; echo $$status > $(ECO_GATES)/$*/status

.PHONY: drift-eco-gates
drift-eco-gates: $(ECO_GATES)/netlist.v
	$(call sim_check,eco_gates/drift, \
	    $(call bench_sim,$(ECO_GATES)/cells.v,$(ECO_GATES)/netlist.v $(eco_lane_RTL) $(ECO_SRC)/$(SRAM_MODEL) \
	        $(ECO_SRC)/tb/plover_tb_lane.sv $(ECO_SRC)/tb/plover_tb.sv,+test=drift +period_ns=0.711), \
	    eco_gates_drift,BENCH PASS,)

cases-eco-gates: $(addprefix case-eco-gates-,$(eco_gate_cases)) drift-eco-gates
	python3 scripts/cases_verdict.py --dir $(ECO_GATES) --cases $(eco_gate_cases) --misses $(eco_gate_misses)

# SIGN-OFF'S FROZEN TABLE
# Written from the ECO stage's lists into the sign-off configuration of the ECO, whose goals it derives
# from the cone. Run it after each change of the patches, and commit the file it writes.
.PHONY: eco-frozen
eco-frozen: $(ECO_TOP)/eco.odb
	python3 scripts/eco_frozen.py --cones $(ECO_TOP)/eco_cones.tcl --cells $(ECO_TOP)/reports/eco_cells.txt \
	    --start build/plover_top/final.def --out signoff/plover_top_eco.frozen.toml

# SCAN SHIFT OF THE ECO
# Every chain of the ECO's netlist, with the new registers where the stage put them.
.PHONY: scan-shift-eco
scan-shift-eco: $(ECO_TOP)/final.v $(ECO_TOP)/reports/scan_chains.rpt $(ECO_SRC)/patched
	$(call sim_check,scan_eco, \
	    python3 scripts/scan_shift.py --netlist $(ECO_TOP)/final.v --top plover_top \
	        --chains $(ECO_TOP)/reports/scan_chains.rpt --kit $(CELL_MODELS) --out $(SIMS)/scan_eco \
	        --partition plover_lane --partition-netlist $(BUILD)/plover_lane/$(SCAN_STAGE_plover_lane).v \
	        --rtl $(ECO_SRC)/rtl/plover_top.sv --model $(SRAM_MODEL) \
	    && $(call scan_shift_sim,$(SIMS)/scan_eco),scan_shift_eco,SCAN_SHIFT PASS,)

# DIRECTED CASES ON THE PATCHED RTL
# Every directed case on the patched copy, in a make of its own so that its runs never share a folder
# with the release's. Release 1.0's listed misses pass there, so the copy is judged by its own list.
.PHONY: cases-eco
cases-eco: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory CASES_SOURCE=$(ECO_SRC) SIMS=$(SIMS)/eco_rtl \
	    CASES_MISSES=tests/bench_cases/misses_eco.txt cases-listed
