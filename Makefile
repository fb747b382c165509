THREADS ?= 8
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SDC_HELPER_DIR ?= /opt/signoff
PICTURES ?= doc

include tools/tools.mk

.DEFAULT_GOAL := help

export THREADS PLATFORM_DIR SDC_HELPER_DIR

.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
.PHONY: FORCE

# KIT VIEWS
lib_dir := $(PLATFORM_DIR)/lib/NLDM
cell_liberty = $(foreach vt,RVT LVT SLVT, \
    $(lib_dir)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(lib_dir)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(lib_dir)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(lib_dir)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(lib_dir)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export LIBERTY_SS := $(strip $(call cell_liberty,SS))
export LIBERTY_TT := $(strip $(call cell_liberty,TT))
export LIBERTY_FF := $(strip $(call cell_liberty,FF))
export LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SRAM_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# LEVELS
wrappers := rtl/plover_clock_mux.sv rtl/plover_icg.sv rtl/plover_reset_sync.sv rtl/plover_sync.sv

plover_lane_RTL := $(wrappers) $(sort $(wildcard rtl/lane_*.sv)) rtl/plover_lane.sv
plover_lane_SDC := constraints/plover_lane.flow.sdc
plover_lane_VIEW_SDC := constraints/plover_lane.flow.sdc
plover_lane_CLOCKS := lane_clk core_clk test_clk
plover_lane_BLACKBOXES :=
plover_lane_MACRO_LEFS :=
plover_lane_MACRO_LIBERTY :=

# The top reads each partition as a black box through the placed views, copied into its own
# folder so that a partition rerun reaches the top only through a change of content.
top_views := $(BUILD)/plover_top/views
plover_top_RTL := $(plover_lane_RTL) rtl/plover_sram_128x64.sv $(sort $(wildcard rtl/top_*.sv)) rtl/plover_top.sv
plover_top_SDC := constraints/plover_top.flow.sdc
plover_top_CLOCKS := core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 test_clk
plover_top_BLACKBOXES := plover_lane
plover_top_MACRO_LEFS := $(SRAM_LEF) $(top_views)/plover_lane.lef
plover_top_MACRO_LIBERTY = $(SRAM_LIBERTY) $(top_views)/plover_lane_$(1).lib

# Parameter overrides for trial counts only; the RTL default is the design.
plover_lane_PARAMETERS ?=
plover_top_PARAMETERS ?=

tag = $(patsubst plover_%,%,$(1))
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

level_env = LEVEL=$(1) TOP=$(1) RESULTS=$(BUILD)/$(1) SDC=$($(1)_SDC) \
    MACRO_LEFS="$($(1)_MACRO_LEFS)" \
    MACRO_LIBERTY_SS="$(call $(1)_MACRO_LIBERTY,ss)" \
    MACRO_LIBERTY_TT="$(call $(1)_MACRO_LIBERTY,tt)" \
    MACRO_LIBERTY_FF="$(call $(1)_MACRO_LIBERTY,ff)"

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: each .hash file is
# rewritten only when the digest of its inputs and settings differs from the one it holds.
define stamp
	@mkdir -p $(@D)
	@{ sha1sum $(1) && echo '$(2)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage with its log and its wall time; on failure the end of the log is shown.
define logged
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(basename $(1))): $(1)"
	@start=$$(date +%s); ( $(2) ) > $(1) 2>&1 || { tail -40 $(1); exit 1; }; \
	echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s" >> $(dir $(1))times.txt
endef

# SYNTHESIS
$(BUILD)/%/synth.hash: $$(call $$*_MACRO_LIBERTY,ss) FORCE
	$(call stamp,$($*_RTL) $($*_SDC) tools/synth.tcl tools/tools.mk $(call $*_MACRO_LIBERTY,ss),$(SYNTH_DONT_USE) $($*_PARAMETERS))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.hash
	@rm -rf $(BUILD)/$*/stages && mkdir -p $(BUILD)/$*/reports
	$(call logged,$(BUILD)/$*/logs/synth.log, \
	    TOP=$* RTL_FILES="$($*_RTL)" SDC=$($*_SDC) STAGES=$(BUILD)/$*/stages REPORTS=$(BUILD)/$*/reports \
	    NETLIST=$@ SYNTH_LIBS="$(LIBERTY_SS) $(call $*_MACRO_LIBERTY,ss)" SYNTH_LEFS="$(LEFS) $($*_MACRO_LEFS)" \
	    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_BLACKBOXES="$($*_BLACKBOXES)" \
	    SYNTH_PARAMETERS="$($*_PARAMETERS)" $(SYNTH_RUN))

# EQUIVALENCE
$(BUILD)/%/equiv_synth.hash: $(BUILD)/%/synth.v FORCE
	$(call stamp,$< $($*_RTL) tools/equivalence.sh tools/tools.mk,$($*_CLOCKS))

$(BUILD)/%/equiv_synth.pass: $(BUILD)/%/equiv_synth.hash
	$(call logged,$(BUILD)/$*/logs/equiv_synth.log, \
	    TOP=$* RTL_FILES="$($*_RTL)" LIBERTY="$(LIBERTY_SS) $(call $*_MACRO_LIBERTY,ss)" \
	    CLOCKS="$($*_CLOCKS)" SYNTH_BLACKBOXES="$($*_BLACKBOXES)" SYNTH_PARAMETERS="$($*_PARAMETERS)" \
	    EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) $(EQUIV_RUN) $(BUILD)/$*/equiv_synth $(BUILD)/$*/synth.v $(BUILD)/$*/stages)
	@touch $@

# A netlist from the layout has stitched chains, whose scan outputs the RTL ties low.
define layout_equivalence
$$(BUILD)/%/equiv_$(1).hash: $$(BUILD)/%/$(1).v FORCE
	$$(call stamp,$$< $$($$*_RTL) tools/equivalence.sh tools/tools.mk,$$($$*_CLOCKS))

$$(BUILD)/%/equiv_$(1).pass: $$(BUILD)/%/equiv_$(1).hash
	$$(call logged,$$(BUILD)/$$*/logs/equiv_$(1).log, \
	    TOP=$$* RTL_FILES="$$($$*_RTL)" LIBERTY="$$(LIBERTY_SS) $$(call $$*_MACRO_LIBERTY,ss)" \
	    CLOCKS="$$($$*_CLOCKS)" SYNTH_BLACKBOXES="$$($$*_BLACKBOXES)" SYNTH_PARAMETERS="$$($$*_PARAMETERS)" \
	    REMOVE_PORTS=scan_out EQUIV_BUDGET_S=$$(EQUIV_BUDGET_S) \
	    $$(EQUIV_RUN) $$(BUILD)/$$*/equiv_$(1) $$(BUILD)/$$*/$(1).v $$(BUILD)/$$*/stages)
	@touch $$@
endef
$(foreach stage,3_place 4_cts,$(eval $(call layout_equivalence,$(stage))))

# FLOORPLAN, POWER GRID, PLACEMENT
flow_common = flow/common.tcl flow/$(1).tcl

$(BUILD)/%/1_floorplan.hash: $(BUILD)/%/synth.v $$($$*_MACRO_LEFS) FORCE
	$(call stamp,$< $($*_SDC) $($*_MACRO_LEFS) $(call flow_common,$*) flow/floorplan.tcl \
	    flow/floorplan_$(call tag,$*).tcl flow/scan_swap.tcl,)

$(BUILD)/%/1_floorplan.odb $(BUILD)/%/1_floorplan.def: $(BUILD)/%/1_floorplan.hash
	$(call logged,$(BUILD)/$*/logs/1_floorplan.log,$(call level_env,$*) $(PNR_RUN) flow/floorplan.tcl)

$(BUILD)/%/2_pdn.hash: $(BUILD)/%/1_floorplan.odb FORCE
	$(call stamp,$< $($*_SDC) $(call flow_common,$*) flow/pdn.tcl flow/pdn_$(call tag,$*).tcl,)

$(BUILD)/%/2_pdn.odb $(BUILD)/%/2_pdn.def: $(BUILD)/%/2_pdn.hash
	$(call logged,$(BUILD)/$*/logs/2_pdn.log,$(call level_env,$*) $(PNR_RUN) flow/pdn.tcl)

$(BUILD)/%/3_place.hash: $(BUILD)/%/2_pdn.odb FORCE
	$(call stamp,$< $($*_SDC) $(call flow_common,$*) flow/place.tcl flow/place_$(call tag,$*).tcl \
	    flow/scan_stitch.tcl,)

$(BUILD)/%/3_place.odb $(BUILD)/%/3_place.def $(BUILD)/%/3_place.v: $(BUILD)/%/3_place.hash
	$(call logged,$(BUILD)/$*/logs/3_place.log,$(call level_env,$*) $(PNR_RUN) flow/place.tcl)

$(BUILD)/%/4_cts.hash: $(BUILD)/%/3_place.odb FORCE
	$(call stamp,$< $($*_SDC) $(call flow_common,$*) flow/cts.tcl flow/cts_$(call tag,$*).tcl,)

$(BUILD)/%/4_cts.odb $(BUILD)/%/4_cts.def $(BUILD)/%/4_cts.v: $(BUILD)/%/4_cts.hash
	$(call logged,$(BUILD)/$*/logs/4_cts.log,$(call level_env,$*) $(PNR_RUN) flow/cts.tcl)

# PARTITION VIEWS
# Each corner is written in a session of its own, from the layout with its tree and constraints
# without the driving cell: with several corners loaded the fast view would carry the slow
# clock-to-output.
$(BUILD)/plover_lane/views.hash: $(BUILD)/plover_lane/4_cts.odb FORCE
	$(call stamp,$< $(plover_lane_VIEW_SDC) $(call flow_common,plover_lane) flow/views.tcl,)

$(BUILD)/plover_lane/plover_lane_%.lib: $(BUILD)/plover_lane/views.hash
	$(call logged,$(BUILD)/plover_lane/logs/views_$*.log, \
	    $(call level_env,plover_lane) CORNER=$(call upper,$*) SDC=$(plover_lane_VIEW_SDC) $(PNR_RUN) flow/views.tcl)

$(BUILD)/plover_lane/plover_lane.lef: $(BUILD)/plover_lane/plover_lane_ss.lib ;

$(top_views)/%: $(BUILD)/plover_lane/%
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# PICTURES
$(PICTURES)/%_place.png: $(BUILD)/%/3_place.def flow/picture.tcl
	$(call logged,$(BUILD)/$*/logs/picture.log, \
	    $(call level_env,$*) QT_QPA_PLATFORM=offscreen IMAGE=$@ $(VIEWER_RUN) flow/picture.tcl)

# TARGETS
.PHONY: synth-lane equiv-lane floorplan-lane pdn-lane place-lane cts-lane equiv-place-lane equiv-cts-lane views-lane picture-lane
synth-lane: $(BUILD)/plover_lane/synth.v
equiv-lane: $(BUILD)/plover_lane/equiv_synth.pass
floorplan-lane: $(BUILD)/plover_lane/1_floorplan.odb
pdn-lane: $(BUILD)/plover_lane/2_pdn.odb
place-lane: $(BUILD)/plover_lane/3_place.odb
cts-lane: $(BUILD)/plover_lane/4_cts.odb
equiv-place-lane: $(BUILD)/plover_lane/equiv_3_place.pass
equiv-cts-lane: $(BUILD)/plover_lane/equiv_4_cts.pass
views-lane: $(BUILD)/plover_lane/plover_lane.lef $(foreach corner,ss tt ff,$(BUILD)/plover_lane/plover_lane_$(corner).lib)
picture-lane: $(PICTURES)/plover_lane_place.png

lane_views := $(top_views)/plover_lane.lef $(foreach corner,ss tt ff,$(top_views)/plover_lane_$(corner).lib)
$(BUILD)/plover_top/synth.hash: $(lane_views)

.PHONY: synth-top equiv-top floorplan-top pdn-top place-top picture-top
synth-top: $(lane_views) $(BUILD)/plover_top/synth.v
equiv-top: $(BUILD)/plover_top/equiv_synth.pass
floorplan-top: $(lane_views) $(BUILD)/plover_top/1_floorplan.odb
pdn-top: $(BUILD)/plover_top/2_pdn.odb
place-top: $(BUILD)/plover_top/3_place.odb
picture-top: $(PICTURES)/plover_top_place.png

.PHONY: ci-flow tool-versions
ci-flow: equiv-lane place-lane cts-lane equiv-cts-lane views-lane equiv-top place-top

tool-versions:
	@$(TOOL_VERSIONS)

# FLOORPLAN AND SCAN TARGETS
CHECK_STAGE ?= place

.PHONY: check-targets check-targets-bad
check-targets: check-targets-lane check-targets-top

check-targets-%: $(BUILD)/plover_%/3_place.def
	MACRO_LEFS="$(plover_$*_MACRO_LEFS)" CHECK_LEVEL=plover_$* CHECK_STAGE=$(CHECK_STAGE) CHECK_DEF=$< \
	    $(VIEWER_RUN) scripts/check_targets.tcl

# The bad floorplan must fail, and on each of the misses it was made with.
check-targets-bad:
	@mkdir -p $(BUILD)
	! MACRO_LEFS="$(SRAM_LEF) tests/cases/check_targets_bad/plover_lane.lef" CHECK_LEVEL=plover_top \
	    CHECK_STAGE=place CHECK_DEF=tests/cases/check_targets_bad/top.def \
	    CHECK_SETTINGS=tests/cases/check_targets_bad/settings.tcl \
	    $(VIEWER_RUN) scripts/check_targets.tcl > $(BUILD)/check_targets_bad.log 2>&1
	grep -q '^CHECK_TARGETS FAIL' $(BUILD)/check_targets_bad.log
	for item in $$(cat tests/cases/check_targets_bad/expected_misses.txt); do \
	    grep -q "^FAIL $$item " $(BUILD)/check_targets_bad.log || { echo "expected miss $$item not seen"; exit 1; }; \
	done

# CONTINUOUS INTEGRATION
SIGNOFF_RUN = signoff run -j $(THREADS)

.PHONY: ci ci-signoff ci-early
ci: ci-signoff ci-flow ci-early check-targets check-targets-bad

ci-signoff:
	$(SIGNOFF_RUN) signoff/plover_lane.toml --only lock,design,bench --out $(BUILD)/signoff/ci_plover_lane
	$(SIGNOFF_RUN) signoff/plover_top.toml --only lock,design,bench --out $(BUILD)/signoff/ci_plover_top

ci-early: $(BUILD)/plover_lane/3_place.def $(BUILD)/plover_top/3_place.def
	$(SIGNOFF_RUN) signoff/plover_lane.toml --early $(BUILD)/plover_lane/3_place.def --out $(BUILD)/signoff/early_plover_lane
	$(SIGNOFF_RUN) signoff/plover_top.toml --early $(BUILD)/plover_top/3_place.def --out $(BUILD)/signoff/early_plover_top

.PHONY: help
help:
	@echo "partition: synth-lane equiv-lane floorplan-lane pdn-lane place-lane cts-lane equiv-place-lane equiv-cts-lane views-lane picture-lane"
	@echo "top:       synth-top equiv-top floorplan-top pdn-top place-top picture-top"
	@echo "checks:    check-targets check-targets-bad ci-flow ci"
