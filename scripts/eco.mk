# FUNCTIONAL ECOS OF THE TOP
# The released RTL and bench stay as they are. Each ECO patches a copy of them with its own list of
# patches from eco/, and its stage carries the changed logic into the routed database that it starts
# from. Release 1.1 starts from release 1.0's top, release 1.2 from release 1.1's ECO. Each ECO
# level gives the stage its settings (flow/eco_function.tcl reads them).
eco_levels := plover_top_eco plover_top_eco2

# Release 1.1
plover_top_eco_NAME := eco
plover_top_eco_PATCHES := eco/01-window-modulo.patch eco/02-settings-hold.patch eco/03-start-tag.patch \
    eco/04-two-sot-late.patch
plover_top_eco_START := plover_top
plover_top_eco_SETTINGS := ECO_PREFIX=eco ECO_GRAY_SWAPS="u_lane0 5 u_lane1 9" ECO_DENSITY=0.8 ECO_SETUP_MARGIN=10 ECO_GLOBAL_HOLD=1 ECO_GLOBAL_DESIGN=1 \
    ECO_KEEP_START_CELLS=0 ECO_PROVE_SHARED=0
plover_top_eco_FROZEN := --start build/plover_top/final.def --out signoff/plover_top_eco.frozen.toml

# Release 1.2
# Repair leaves every start cell as it is, at its place, and repairs slew, load and hold only in rounds
# on sign-off's extraction.
# The Gray inverters are swapped in the start already.
plover_top_eco2_NAME := eco2
plover_top_eco2_PATCHES := $(plover_top_eco_PATCHES) eco/05-reset-sot.patch
plover_top_eco2_START := plover_top_eco
plover_top_eco2_SETTINGS := ECO_PREFIX=eco2 ECO_GRAY_SWAPS= ECO_DENSITY=0.8 ECO_SETUP_MARGIN=0 ECO_GLOBAL_HOLD=0 ECO_GLOBAL_DESIGN=0 \
    ECO_KEEP_START_CELLS=1 ECO_PROVE_SHARED=1
plover_top_eco2_FROZEN := --start build/plover_top_eco/final.def --target eco2-frozen --goals cone \
    --goals-in signoff/plover_top_eco2.toml --out signoff/plover_top_eco2.frozen.toml

ECO_SRC := $(BUILD)/eco/src
ECO_TOP := $(BUILD)/plover_top_eco
ECO2_SRC := $(BUILD)/eco2/src
ECO2_TOP := $(BUILD)/plover_top_eco2
plover_top_eco_RTL := $(addprefix $(ECO_SRC)/,$(plover_top_RTL))
plover_top_eco2_RTL := $(addprefix $(ECO2_SRC)/,$(plover_top_RTL))
eco_lane_RTL := $(addprefix $(ECO_SRC)/,$(plover_lane_RTL))
eco2_lane_RTL := $(addprefix $(ECO2_SRC)/,$(plover_lane_RTL))
eco_env = $(call level_env,plover_top) RESULTS=$(BUILD)/$(1)

# The GDS is stamped by content as the release's is, and its top cell keeps the name plover_top.
$(foreach level,$(eco_levels),$(eval $(level)_GDS = $$(plover_top_GDS)))
$(foreach level,$(eco_levels),$(eval $(level)_GDS_EMPTY = $$(plover_top_GDS_EMPTY)))
$(foreach level,$(eco_levels),$(eval $(level)_MACRO_LEFS = $$(plover_top_MACRO_LEFS)))

# $(1) is the ECO's level, $(2) its name in targets and in the folder of its copy.
define eco_rules
# PATCHED SOURCES
$$(BUILD)/$(2)/src.hash: FORCE
	$$(call stamp,$$(sort $$(shell find rtl tb -type f)) $$($(1)_PATCHES),$$($(1)_PATCHES))

$$(BUILD)/$(2)/src/patched: $$(BUILD)/$(2)/src.hash
	@rm -rf $$(@D) && mkdir -p $$(@D)
	cp -r rtl tb $$(@D)/
	@for patch in $$($(1)_PATCHES); do \
	    echo "applying $$$$patch"; \
	    patch -d $$(@D) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$$$patch || exit 1; \
	done
	@touch $$@

# SYNTHESIS
# The same script and settings as the release top, with the partition a black box through the same views.
$$(BUILD)/$(1)/synth.hash: $$(BUILD)/$(2)/src/patched $$(lane_views) FORCE
	$$(call stamp,$$($(1)_RTL) $$(plover_top_SDC) tools/synth.tcl tools/tools.mk \
	    $$(call plover_top_MACRO_LIBERTY,ss) $$(plover_top_MACRO_LEFS),$$(SYNTH_DONT_USE) $$(plover_top_PARAMETERS))

$$(BUILD)/$(1)/synth.v: $$(BUILD)/$(1)/synth.hash
	@rm -rf $$(BUILD)/$(1)/stages && mkdir -p $$(BUILD)/$(1)/reports
	$$(call logged,$$(BUILD)/$(1)/logs/synth.log, \
	    TOP=plover_top RTL_FILES="$$($(1)_RTL)" SDC=$$(plover_top_SDC) STAGES=$$(BUILD)/$(1)/stages \
	    REPORTS=$$(BUILD)/$(1)/reports NETLIST=$$@ SYNTH_LIBS="$$(LIBERTY_SS) $$(call plover_top_MACRO_LIBERTY,ss)" \
	    SYNTH_LEFS="$$(LEFS) $$(plover_top_MACRO_LEFS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	    SYNTH_BLACKBOXES="$$(plover_top_BLACKBOXES)" SYNTH_PARAMETERS="$$(plover_top_PARAMETERS)" $$(SYNTH_RUN))

# CONE BEFORE THE LAYOUT
# The stage's cone finder on the two synthesized netlists alone, with the cone's figures and the goals
# that the specification derives from them.
$$(BUILD)/$(1)/cone/eco_cones.tcl: $$(BUILD)/$$($(1)_START)/synth.v $$(BUILD)/$(1)/synth.v scripts/eco_cones.py
	@mkdir -p $$(@D)
	python3 scripts/eco_cones.py --reference $$(BUILD)/$$($(1)_START)/synth.v --netlist $$(BUILD)/$(1)/synth.v \
	    --prefix $(2) $$(if $$(filter ECO_PROVE_SHARED=1,$$($(1)_SETTINGS)),--prove-shared) --lef $$(LEFS) $$(plover_top_MACRO_LEFS) --liberty $$(LIBERTY_SS) --out $$@ \
	    > $$(@D)/eco_cones.log 2>&1 || { cat $$(@D)/eco_cones.log; exit 1; }

# ECO STAGE
# The start's routed database with its sign-off extraction is the start, and the start's synthesized
# netlist tells which registers the patches changed.
$$(BUILD)/$(1)/eco.hash: $$(addprefix $$(BUILD)/$$($(1)_START)/,final.odb final.spef synth.v) $$(BUILD)/$(1)/synth.v FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(plover_top_SDC) $$(call flow_common,plover_top) flow/eco_function.tcl \
	    scripts/eco_cones.py flow/extract_top.tcl flow/routing_figures.tcl,$$($(1)_SETTINGS))

$$(BUILD)/$(1)/eco.odb: $$(BUILD)/$(1)/eco.hash
	$$(call logged,$$(BUILD)/$(1)/logs/eco.log, \
	    $$(call eco_env,$(1)) CORNERS="SS FF" EXTRACT_RUN="$$(EXTRACT_RUN)" ECO_START=$$(BUILD)/$$($(1)_START)/final \
	    ECO_REFERENCE=$$(BUILD)/$$($(1)_START)/synth.v ECO_NETLIST=$$(BUILD)/$(1)/synth.v $$($(1)_SETTINGS) \
	    $$(PNR_RUN) flow/eco_function.tcl)

# The release's final stage writes the hand-off files of the ECO's database.
$$(BUILD)/$(1)/final.hash: $$(BUILD)/$(1)/eco.odb FORCE
	$$(call stamp,$$< $$(call flow_common,plover_top) flow/final.tcl,eco)

$$(BUILD)/$(1)/final.odb: $$(BUILD)/$(1)/final.hash
	$$(call logged,$$(BUILD)/$(1)/logs/final.log,$$(call eco_env,$(1)) FINAL_FROM=eco $$(PNR_RUN) flow/final.tcl)

$$(BUILD)/$(1)/final.def $$(BUILD)/$(1)/final.v $$(BUILD)/$(1)/final.spef: $$(BUILD)/$(1)/final.odb ;

# The stage stitches the new registers into the start's chains and writes the chain report again.
$$(BUILD)/$(1)/reports/scan_chains.rpt $$(BUILD)/$(1)/reports/eco_cells.txt $$(BUILD)/$(1)/eco_cones.tcl: $$(BUILD)/$(1)/eco.odb ;

# GDS AND VIEWS
$$(BUILD)/$(1)/final.gds: $$(BUILD)/$(1)/gds.hash
	$$(call logged,$$(BUILD)/$(1)/logs/gds.log, \
	    MACRO_LEFS="$$(plover_top_MACRO_LEFS)" GDS_ALLOW_EMPTY="$$(plover_top_GDS_EMPTY)" \
	    $$(PYTHON_EXE) flow/gds.py $$(PLATFORM_DIR)/KLayout/asap7.lyt $$(BUILD)/$(1)/final.def plover_top $$@ $$(plover_top_GDS))

$$(BUILD)/$(1)/views.hash: $$(BUILD)/$(1)/final.odb $$(BUILD)/$(1)/final.spef FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(plover_top_SDC) $$(call flow_common,plover_top) flow/views.tcl,final)

$$(BUILD)/$(1)/plover_top_%.lib: $$(BUILD)/$(1)/views.hash
	$$(call logged,$$(BUILD)/$(1)/logs/views_$$*.log, \
	    $$(call eco_env,$(1)) CORNER=$$(call upper,$$*) VIEW_STAGE=final $$(PNR_RUN) flow/views.tcl)

$$(BUILD)/$(1)/plover_top.lef: $$(BUILD)/$(1)/plover_top_ss.lib ;

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, guided by the stages of the patched synthesis.
$$(BUILD)/$(1)/equiv_final.hash: $$(BUILD)/$(1)/final.v $$(BUILD)/$(1)/synth.v FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$($(1)_RTL) tools/equivalence.sh tools/tools.mk,$$(plover_top_CLOCKS))

$$(BUILD)/$(1)/equiv_final.pass: $$(BUILD)/$(1)/equiv_final.hash
	$$(call logged,$$(BUILD)/$(1)/logs/equiv_final.log, \
	    TOP=plover_top RTL_FILES="$$($(1)_RTL)" LIBERTY="$$(LIBERTY_SS) $$(call plover_top_MACRO_LIBERTY,ss)" \
	    CLOCKS="$$(plover_top_CLOCKS)" SYNTH_BLACKBOXES="$$(plover_top_BLACKBOXES)" \
	    SYNTH_PARAMETERS="$$(plover_top_PARAMETERS)" REMOVE_PORTS=scan_out EQUIV_BUDGET_S=$$(EQUIV_BUDGET_S) \
	    $$(EQUIV_RUN) $$(BUILD)/$(1)/equiv_final $$(BUILD)/$(1)/final.v $$(BUILD)/$(1)/stages)
	@touch $$@

# SIGN-OFF'S FROZEN TABLE
# Written from the ECO stage's lists into the sign-off configuration of the ECO. Run it after each
# change of the patches, and commit the file it writes.
.PHONY: $(2)-frozen
$(2)-frozen: $$(BUILD)/$(1)/eco.odb
	python3 scripts/eco_frozen.py --cones $$(BUILD)/$(1)/eco_cones.tcl --cells $$(BUILD)/$(1)/reports/eco_cells.txt \
	    $$($(1)_FROZEN)

# SCAN SHIFT
# Every chain of the ECO's netlist, with the new registers where the stage put them.
.PHONY: scan-shift-$(2)
scan-shift-$(2): $$(BUILD)/$(1)/final.v $$(BUILD)/$(1)/reports/scan_chains.rpt $$(BUILD)/$(2)/src/patched
	$$(call sim_check,scan_$(2), \
	    python3 scripts/scan_shift.py --netlist $$(BUILD)/$(1)/final.v --top plover_top \
	        --chains $$(BUILD)/$(1)/reports/scan_chains.rpt --kit $$(CELL_MODELS) --out $$(SIMS)/scan_$(2) \
	        --partition plover_lane --partition-netlist $$(BUILD)/plover_lane/$$(SCAN_STAGE_plover_lane).v \
	        --rtl $$(BUILD)/$(2)/src/rtl/plover_top.sv --model $$(SRAM_MODEL) \
	    && $$(call scan_shift_sim,$$(SIMS)/scan_$(2)),scan_shift_$(2),SCAN_SHIFT PASS,)

# TARGETS
.PHONY: $(2)-sources synth-$(2) $(2)-cone final-$(2) gds-$(2) views-$(2) equiv-$(2) ci-$(2)
$(2)-sources: $$(BUILD)/$(2)/src/patched
synth-$(2): $$(lane_views) $$(BUILD)/$(1)/synth.v
$(2)-cone: $$(BUILD)/$(1)/cone/eco_cones.tcl
	@grep -E "^(endpoints|registers|cone):" $$(BUILD)/$(1)/cone/eco_cones.log
	@python3 scripts/eco_frozen.py --cones $$< --goals cone --print-goals
final-$(2): $$(BUILD)/$(1)/final.def
gds-$(2): $$(BUILD)/$(1)/final.gds
views-$(2): $$(BUILD)/$(1)/plover_top.lef $$(foreach corner,ss tt ff,$$(BUILD)/$(1)/plover_top_$$(corner).lib)
equiv-$(2): $$(BUILD)/$(1)/equiv_final.pass
ci-$(2): final-$(2) equiv-$(2)
endef
$(foreach level,$(eco_levels),$(eval $(call eco_rules,$(level),$($(level)_NAME))))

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

# FOUR-STATE RESET ON THE ECO'S NETLIST
# The reset bench of the top on release 1.2's final netlist, with the kit's cell models and the
# partitions as their patched RTL.
ECO2_RESET_X := $(SIMS)/reset_x_eco2

$(ECO2_RESET_X)/cells.v: $(ECO2_TOP)/final.v scripts/eco_cell_models.py scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/eco_cell_models.py --netlist $< --kit $(CELL_MODELS) --out $@

.PHONY: reset-x-eco2
reset-x-eco2: $(ECO2_RESET_X)/cells.v $(ECO2_SRC)/patched
	$(call sim_check,reset_x_eco2, \
	    $(call reset_x_sim,$(ECO2_RESET_X)/cells.v,$(ECO2_TOP)/final.v $(eco2_lane_RTL) $(ECO2_SRC)/$(SRAM_MODEL) \
	        $(ECO2_SRC)/tb/plover_tb_lane.sv $(ECO2_SRC)/tb/reset_x_tb.sv,),reset_x_eco2,RESET_X PASS,)

# DIRECTED CASES ON THE PATCHED RTL
# Every directed case on the patched copy, in a make of its own so that its runs never share a folder
# with the release's. Release 1.0's listed misses pass there, so the copy is judged by its own list.
.PHONY: cases-eco
cases-eco: $(ECO_SRC)/patched
	$(MAKE) --no-print-directory CASES_SOURCE=$(ECO_SRC) SIMS=$(SIMS)/eco_rtl \
	    CASES_MISSES=tests/bench_cases/misses_eco.txt cases-listed
