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
plover_lane_CTS_INPUTS :=
plover_top_CTS_INPUTS := $(top_views)/plover_lane_core_insertion.txt

# The top's own checks read the database named by TOP_BUILD, the release's plover_top or a functional ECO's
# level (scripts/eco.mk), and their logs go to folders of that name, so they never mix.
TOP_BUILD ?= plover_top
top_suffix = $(patsubst plover_top%,%,$(1))

# Parameter overrides for trial counts only; the RTL default is the design.
plover_lane_PARAMETERS ?=
plover_top_PARAMETERS ?=

tag = $(patsubst plover_%,%,$(1))
upper = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))
lower = $(subst S,s,$(subst T,t,$(subst F,f,$(1))))

level_env = LEVEL=$(1) TOP=$(1) RESULTS=$(BUILD)/$(1) SDC=$($(1)_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) \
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

# The commit of the checkout, marked where tracked files differ from it. Stage times, check logs and
# sign-off runs record it, and the hand-off manifest reads it back.
COMMIT := $(or $(shell git rev-parse --short=7 HEAD 2>/dev/null),unknown)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null),-modified)

# Runs a stage with its log and its wall time; on failure the end of the log is shown.
define logged
	@mkdir -p $(dir $(1))
	@echo "$(notdir $(basename $(1))): $(1)"
	@start=$$(date +%s); ( $(2) ) > $(1) 2>&1 || { tail -40 $(1); exit 1; }; \
	echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s $(COMMIT)" >> $(dir $(1))times.txt
endef

# SYNTHESIS
$(BUILD)/%/synth.hash: $$(call $$*_MACRO_LIBERTY,ss) $$($$*_MACRO_LEFS) FORCE
	$(call stamp,$($*_RTL) $($*_SDC) tools/synth.tcl tools/tools.mk $(call $*_MACRO_LIBERTY,ss) $($*_MACRO_LEFS),$(SYNTH_DONT_USE) $($*_PARAMETERS))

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
$(foreach stage,3_place 4_cts final,$(eval $(call layout_equivalence,$(stage))))

# FLOORPLAN, POWER GRID, PLACEMENT
flow_common = flow/common.tcl flow/$(1).tcl

$(BUILD)/%/1_floorplan.hash: $(BUILD)/%/synth.v $$($$*_MACRO_LEFS) FORCE
	$(call stamp,$< $($*_SDC) $($*_MACRO_LEFS) $(call flow_common,$*) flow/floorplan.tcl \
	    flow/floorplan_$(call tag,$*).tcl flow/scan_swap.tcl $(wildcard flow/$*_pins.tcl),)

$(BUILD)/%/1_floorplan.odb $(BUILD)/%/1_floorplan.def: $(BUILD)/%/1_floorplan.hash
	$(call logged,$(BUILD)/$*/logs/1_floorplan.log,$(call level_env,$*) $(PNR_RUN) flow/floorplan.tcl)

$(BUILD)/%/2_pdn.hash: $(BUILD)/%/1_floorplan.odb FORCE
	$(call stamp,$< $($*_SDC) $(call flow_common,$*) flow/pdn.tcl flow/pdn_$(call tag,$*).tcl,)

$(BUILD)/%/2_pdn.odb $(BUILD)/%/2_pdn.def: $(BUILD)/%/2_pdn.hash
	$(call logged,$(BUILD)/$*/logs/2_pdn.log,$(call level_env,$*) $(PNR_RUN) flow/pdn.tcl)

$(BUILD)/%/3_place.hash: $(BUILD)/%/2_pdn.odb FORCE
	$(call stamp,$< $($*_SDC) $(call flow_common,$*) flow/place.tcl flow/place_$(call tag,$*).tcl \
	    flow/scan_stitch.tcl $(wildcard $(LAYOUT_HOOKS)/place_$(call tag,$*).tcl),)

$(BUILD)/%/3_place.odb $(BUILD)/%/3_place.def $(BUILD)/%/3_place.v: $(BUILD)/%/3_place.hash
	$(call logged,$(BUILD)/$*/logs/3_place.log,$(call level_env,$*) $(PNR_RUN) flow/place.tcl)

# The placed and clocked stages write their estimated parasitics and the chain report beside the database.
$(BUILD)/%/3_place.spef: $(BUILD)/%/3_place.odb ;
$(BUILD)/%/reports/scan_chains.rpt: $(BUILD)/%/3_place.odb ;
$(BUILD)/%/4_cts.spef: $(BUILD)/%/4_cts.odb ;

$(BUILD)/%/4_cts.hash: $(BUILD)/%/3_place.odb $$($$*_CTS_INPUTS) FORCE
	$(call stamp,$< $($*_SDC) $($*_CTS_INPUTS) $(call flow_common,$*) flow/cts.tcl flow/cts_$(call tag,$*).tcl,)

$(BUILD)/%/4_cts.odb $(BUILD)/%/4_cts.def $(BUILD)/%/4_cts.v: $(BUILD)/%/4_cts.hash
	$(call logged,$(BUILD)/$*/logs/4_cts.log,$(call level_env,$*) $(PNR_RUN) flow/cts.tcl)

$(BUILD)/%/5_route.hash: $(BUILD)/%/4_cts.odb FORCE
	$(call stamp,$< $($*_SDC) $(call flow_common,$*) flow/route.tcl flow/routing_figures.tcl,)

# Repair after global routing times the slow and the fast corner together.
$(BUILD)/%/5_route.odb $(BUILD)/%/5_route.def $(BUILD)/%/5_route.v: $(BUILD)/%/5_route.hash
	$(call logged,$(BUILD)/$*/logs/5_route.log,$(call level_env,$*) CORNERS="SS FF" $(PNR_RUN) flow/route.tcl)

# ECO
# The top's last violations are mended on its routed database by a scripted stage.
plover_lane_FINAL_FROM := 5_route
plover_top_FINAL_FROM := 6_eco

$(BUILD)/plover_top/6_eco.hash: $(BUILD)/plover_top/5_route.odb FORCE
	$(call stamp,$< $(plover_top_SDC) $(call flow_common,plover_top) flow/eco.tcl flow/extract_top.tcl \
	    flow/routing_figures.tcl,)

$(BUILD)/plover_top/6_eco.odb $(BUILD)/plover_top/6_eco.def $(BUILD)/plover_top/6_eco.v: $(BUILD)/plover_top/6_eco.hash
	$(call logged,$(BUILD)/plover_top/logs/6_eco.log,$(call level_env,plover_top) CORNERS="SS FF" EXTRACT_RUN="$(EXTRACT_RUN)" \
	    $(PNR_RUN) flow/eco.tcl)

$(BUILD)/plover_top/6_eco.spef: $(BUILD)/plover_top/6_eco.odb ;

$(BUILD)/%/final.hash: $(BUILD)/%/$$($$*_FINAL_FROM).odb FORCE
	$(call stamp,$< $(call flow_common,$*) flow/final.tcl,$($*_FINAL_FROM))

# The database is written first and stands for the stage. With the four files as targets of one rule,
# make ran the stage again whenever a later target was asked for after the first had been judged.
$(BUILD)/%/final.odb: $(BUILD)/%/final.hash
	$(call logged,$(BUILD)/$*/logs/final.log,$(call level_env,$*) FINAL_FROM=$($*_FINAL_FROM) $(PNR_RUN) flow/final.tcl)

$(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

# GDS
# The routed layout is merged with the cell layouts by KLayout. The SRAM view has no layout.
PYTHON_EXE ?= python3
cell_gds := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
plover_lane_GDS := $(cell_gds)
plover_top_GDS := $(cell_gds) $(BUILD)/plover_lane/final.gds
plover_lane_GDS_EMPTY :=
plover_top_GDS_EMPTY := fakeregfile_128x64

$(BUILD)/%/gds.hash: $(BUILD)/%/final.def $$($$*_GDS) FORCE
	$(call stamp,$< flow/gds.py $($*_GDS) $($*_MACRO_LEFS),$($*_GDS_EMPTY))

$(BUILD)/%/final.gds: $(BUILD)/%/gds.hash
	$(call logged,$(BUILD)/$*/logs/gds.log, \
	    MACRO_LEFS="$($*_MACRO_LEFS)" GDS_ALLOW_EMPTY="$($*_GDS_EMPTY)" \
	    $(PYTHON_EXE) flow/gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(BUILD)/$*/final.def $* $@ $($*_GDS))

# PARTITION VIEWS
# Each corner is written in a session of its own, from the layout with its tree and constraints
# without the driving cell: with several corners loaded the fast view would carry the slow
# clock-to-output.
# The views come from the routed layout with its extracted parasitics; before the partition
# first routed, LANE_VIEW_STAGE=4_cts gave the top views from the placed tree.
LANE_VIEW_STAGE ?= final
lane_view_inputs = $(BUILD)/plover_lane/$(LANE_VIEW_STAGE).odb $(if $(filter final,$(LANE_VIEW_STAGE)),$(BUILD)/plover_lane/final.spef)

$(BUILD)/plover_lane/views.hash: $(lane_view_inputs) FORCE
	$(call stamp,$(lane_view_inputs) $(plover_lane_VIEW_SDC) $(call flow_common,plover_lane) flow/views.tcl,$(LANE_VIEW_STAGE))

$(BUILD)/plover_lane/plover_lane_%.lib: $(BUILD)/plover_lane/views.hash
	$(call logged,$(BUILD)/plover_lane/logs/views_$*.log, \
	    $(call level_env,plover_lane) CORNER=$(call upper,$*) SDC=$(plover_lane_VIEW_SDC) \
	    VIEW_STAGE=$(LANE_VIEW_STAGE) $(PNR_RUN) flow/views.tcl)

$(BUILD)/plover_lane/plover_lane.lef: $(BUILD)/plover_lane/plover_lane_ss.lib ;
$(BUILD)/plover_lane/plover_lane_core_insertion.txt: $(BUILD)/plover_lane/plover_lane_ss.lib ;

$(top_views)/%: $(BUILD)/plover_lane/%
	@mkdir -p $(@D)
	@cmp -s $< $@ || cp $< $@

# PICTURES
# The layout is drawn at a quarter micron a pixel or finer, so that rows of cells show, then
# reduced to a small palette picture.
$(PICTURES)/%_place.png: $(BUILD)/%/3_place.def flow/picture.tcl
	$(call logged,$(BUILD)/$*/logs/picture.log, \
	    $(call level_env,$*) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=3_place IMAGE=$(BUILD)/$*/place_full.png \
	    $(VIEWER_RUN) flow/picture.tcl)
	magick $(BUILD)/$*/place_full.png -resize 60% -colors 32 $@

$(PICTURES)/%_routed.png: $(BUILD)/%/final.def flow/picture.tcl
	$(call logged,$(BUILD)/$*/logs/picture_routed.log, \
	    $(call level_env,$*) QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final IMAGE=$(BUILD)/$*/routed_full.png \
	    $(VIEWER_RUN) flow/picture.tcl)
	magick $(BUILD)/$*/routed_full.png -resize 60% -colors 32 $@

# TOP VIEWS
# The top's own timing views and abstract for the chip, one corner a session as for the partition.
$(BUILD)/plover_top/views.hash: $(BUILD)/plover_top/final.odb $(BUILD)/plover_top/final.spef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(plover_top_SDC) $(call flow_common,plover_top) flow/views.tcl,final)

$(BUILD)/plover_top/plover_top_%.lib: $(BUILD)/plover_top/views.hash
	$(call logged,$(BUILD)/plover_top/logs/views_$*.log, \
	    $(call level_env,plover_top) CORNER=$(call upper,$*) VIEW_STAGE=final $(PNR_RUN) flow/views.tcl)

$(BUILD)/plover_top/plover_top.lef: $(BUILD)/plover_top/plover_top_ss.lib ;

# HAND-OFF
# What the chip takes of each level, from the build of one make signoff: the views, sign-off's
# extraction, the constraints of each mode and the reports of the checks, with a manifest that
# names for each file the target and commit that wrote it and the sign-off report that covers it.
# HANDOFF_TOP names the top's database, and where it is a functional ECO's the manifest names each ECO's
# patches and verdict from the release's top up to it.
# The layouts and views are prerequisites, but no check runs here, so a missing report fails it.
HANDOFF := $(BUILD)/handoff
SIGNOFF_OUT := $(BUILD)/signoff
HANDOFF_TOP ?= plover_top

handoff_files = $(addprefix $(BUILD)/plover_lane/,final.gds final.v plover_lane.lef \
        $(foreach corner,ss tt ff,plover_lane_$(corner).lib)) \
    $(addprefix $(BUILD)/$(HANDOFF_TOP)/,final.gds final.v plover_top.lef $(foreach corner,ss tt ff,plover_top_$(corner).lib))
handoff_run = python3 scripts/handoff.py --build $(BUILD) --top $(HANDOFF_TOP) --checks $(call check_dir,plover_top) \
    --top-checks $(call check_dir,$(HANDOFF_TOP)) --ports $(PORT_OUT) --views $(call view_dir,$(HANDOFF_TOP)) \
    --signoff $(SIGNOFF_OUT) --commit $(COMMIT) --out $(HANDOFF) \
    $(foreach level,$(eco_levels),--eco $(level) $(filter-out $($($(level)_START)_PATCHES),$($(level)_PATCHES)))

.PHONY: handoff
handoff: $(handoff_files)
	$(handoff_run)

# The tables of the integration notes come from the package. Name the run that made it, for example
# INTEGRATION_RUN="official run 14 (layout at 5fb47e9)".
INTEGRATION_RUN ?=

.PHONY: integration-tables
integration-tables:
	python3 scripts/integration_tables.py --package $(HANDOFF) --pending signoff/pending --run "$(INTEGRATION_RUN)" \
	    --static "$(VIEW_STATIC_PORTS)" --out doc/integration

# TARGETS
.PHONY: synth-lane equiv-lane floorplan-lane pdn-lane place-lane cts-lane route-lane final-lane gds-lane handoff-lane equiv-place-lane equiv-cts-lane equiv-final-lane views-lane picture-lane
synth-lane: $(BUILD)/plover_lane/synth.v
equiv-lane: $(BUILD)/plover_lane/equiv_synth.pass
floorplan-lane: $(BUILD)/plover_lane/1_floorplan.odb
pdn-lane: $(BUILD)/plover_lane/2_pdn.odb
place-lane: $(BUILD)/plover_lane/3_place.odb
cts-lane: $(BUILD)/plover_lane/4_cts.odb
route-lane: $(BUILD)/plover_lane/5_route.odb
final-lane: $(BUILD)/plover_lane/final.def
gds-lane: $(BUILD)/plover_lane/final.gds
handoff-lane: gds-lane views-lane $(BUILD)/plover_lane/final.v $(BUILD)/plover_lane/final.spef
equiv-place-lane: $(BUILD)/plover_lane/equiv_3_place.pass
equiv-cts-lane: $(BUILD)/plover_lane/equiv_4_cts.pass
equiv-final-lane: $(BUILD)/plover_lane/equiv_final.pass
views-lane: $(BUILD)/plover_lane/plover_lane.lef $(foreach corner,ss tt ff,$(BUILD)/plover_lane/plover_lane_$(corner).lib)
picture-lane: $(PICTURES)/plover_lane_place.png $(PICTURES)/plover_lane_routed.png

lane_views := $(top_views)/plover_lane.lef $(foreach corner,ss tt ff,$(top_views)/plover_lane_$(corner).lib)
$(BUILD)/plover_top/synth.hash: $(lane_views)

.PHONY: synth-top equiv-top floorplan-top pdn-top place-top cts-top route-top eco-top final-top equiv-final-top gds-top views-top picture-top
synth-top: $(lane_views) $(BUILD)/plover_top/synth.v
equiv-top: $(BUILD)/plover_top/equiv_synth.pass
floorplan-top: $(lane_views) $(BUILD)/plover_top/1_floorplan.odb
pdn-top: $(BUILD)/plover_top/2_pdn.odb
place-top: $(BUILD)/plover_top/3_place.odb
cts-top: $(BUILD)/plover_top/4_cts.odb
route-top: $(BUILD)/plover_top/5_route.odb
eco-top: $(BUILD)/plover_top/6_eco.odb
final-top: $(BUILD)/plover_top/final.def
equiv-final-top: $(BUILD)/plover_top/equiv_final.pass
gds-top: $(BUILD)/plover_top/final.gds
views-top: $(BUILD)/plover_top/plover_top.lef $(foreach corner,ss tt ff,$(BUILD)/plover_top/plover_top_$(corner).lib)
picture-top: $(PICTURES)/plover_top_place.png $(PICTURES)/plover_top_routed.png

.PHONY: ci-flow tool-versions
ci-flow: equiv-lane place-lane cts-lane equiv-cts-lane views-lane equiv-final-lane equiv-top final-top equiv-final-top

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

# PORT BUDGETS AGAINST THE NEIGHBOURS' CLOCKS
# Each corner in a session of its own, the slow corner first, because the others scale by its
# insertion. The layout and the parasitics written beside it are prerequisites, so make builds them
# first, and the check fails where a stage fails. The logs of each database go to a folder of its name.
PORT_STAGE ?= final
PORT_OUT ?= $(BUILD)/port_timing
port_level_lane := plover_lane
port_level_top = $(TOP_BUILD)
port_files = $(addprefix $(BUILD)/$(port_level_$(1))/$(PORT_STAGE).,def spef) $(plover_$(1)_MACRO_LEFS) \
    $(foreach corner,ss tt ff,$(call plover_$(1)_MACRO_LIBERTY,$(corner)))

# The top judges every port that has a delay. The partition judges only its line inputs, which
# face the front end through the top's column buffers, against the neighbours' clock at its pin:
# 640 ps less the 30 ps that the top budgets before the pin. Its core-side ports face the top's
# registers and are timed by the flat timing check.
port_lane_ports := hs[*] lp_dp lp_dn
port_lane_neighbour := 610
port_top_ports :=
port_top_neighbour := 640

.PHONY: port-timing port-timing-bad
port-timing: port-timing-lane port-timing-top

# Every corner runs and shows its table, and the target fails if any corner failed.
port-timing-%: $$(call port_files,$$*)
	@mkdir -p $(PORT_OUT)/$(port_level_$*)
	@failed=0; $(foreach corner,SS TT FF, \
	    { echo "commit $(COMMIT)"; PORT_LEF="$(LEFS) $(plover_$*_MACRO_LEFS)" \
	    PORT_LIBERTY="$(LIBERTY_$(corner)) $(call plover_$*_MACRO_LIBERTY,$(call lower,$(corner)))" \
	    PORT_CORNER=$(corner) PORT_DEF=$(BUILD)/$(port_level_$*)/$(PORT_STAGE).def \
	    PORT_SPEF=$(BUILD)/$(port_level_$*)/$(PORT_STAGE).spef PORT_SDC=constraints/plover_$*.func.sdc \
	    PORT_PORTS="$(port_$*_ports)" PORT_NEIGHBOUR_PS=$(port_$*_neighbour) PORT_OUT=$(PORT_OUT)/$(port_level_$*) \
	    $(VIEWER_RUN) scripts/port_timing.tcl; } > $(PORT_OUT)/$(port_level_$*)/port_timing_$(corner).log 2>&1; \
	    log=$(PORT_OUT)/$(port_level_$*)/port_timing_$(corner).log; \
	    if grep -q '^corner ' $$log; then sed -n '/^corner /,$$p' $$log | grep -v '^\['; else tail -3 $$log; fi; \
	    tail -1 $$log | grep -q '^PORT TIMING PASS: $(corner)$$' || failed=1;) \
	exit $$failed

# The plan's first trees of 450 ps must fail, at the outputs that the neighbours capture at 640 ps.
port-timing-bad: $(addprefix $(BUILD)/plover_top/3_place.,def spef) $(plover_top_MACRO_LEFS) $(call plover_top_MACRO_LIBERTY,ss)
	@mkdir -p $(PORT_OUT)
	! PORT_LEF="$(LEFS) $(plover_top_MACRO_LEFS)" PORT_LIBERTY="$(LIBERTY_SS) $(call plover_top_MACRO_LIBERTY,ss)" \
	    PORT_CORNER=SS PORT_DEF=$(BUILD)/plover_top/3_place.def PORT_SPEF=$(BUILD)/plover_top/3_place.spef \
	    PORT_SDC=constraints/plover_top.func.sdc PORT_TREE_PS=450 PORT_NEIGHBOUR_PS=$(port_top_neighbour) \
	    PORT_OUT=$(PORT_OUT)/bad $(VIEWER_RUN) scripts/port_timing.tcl > $(PORT_OUT)/port_timing_bad.log 2>&1
	grep -q '^PORT TIMING FAIL: .* negative slack' $(PORT_OUT)/port_timing_bad.log
	@for item in $$(cat tests/cases/port_timing_bad/expected_misses.txt); do \
	    grep -q "^FAIL $$item " $(PORT_OUT)/port_timing_bad.log || { echo "expected miss $$item not seen"; exit 1; }; \
	done

# TOP VIEW AGAINST FLAT TIMING
# The top's Liberty view against flat timing of the routed levels at the same ports, each corner in
# sessions of its own. The flat session reads the constraints that the view was written from, without
# the driving cell, and writes its figures; the view session times the view and compares.
view_dir = $(BUILD)/view_timing$(call top_suffix,$(1))
VIEW_OUT ?= $(call view_dir,$(TOP_BUILD))
VIEW_CORNERS ?= SS FF

# Both signed-off modes hold these by case analysis, so their arcs in the view are not compared.
VIEW_STATIC_PORTS := test_mode scan_en

.PHONY: view-timing view-timing-bad
view-timing: $(foreach corner,ss ff,$(BUILD)/$(TOP_BUILD)/plover_top_$(corner).lib) \
    $(foreach level,plover_lane $(TOP_BUILD),$(addprefix $(BUILD)/$(level)/final.,v spef))
	@mkdir -p $(VIEW_OUT)
	@failed=0; for corner in $(VIEW_CORNERS); do \
	    case $$corner in SS) liberty="$(LIBERTY_SS)";; TT) liberty="$(LIBERTY_TT)";; FF) liberty="$(LIBERTY_FF)";; esac; \
	    VIEW_SIDE=flat CHECK_CORNER=$$corner CHECK_MODE=flow CHECK_LIBERTY="$$liberty $(SRAM_LIBERTY)" \
	        CHECK_LANE_NETLIST=$(BUILD)/plover_lane/final.v CHECK_LANE_SPEF=$(BUILD)/plover_lane/final.spef \
	        CHECK_TOP_NETLIST=$(BUILD)/$(TOP_BUILD)/final.v CHECK_TOP_SPEF=$(BUILD)/$(TOP_BUILD)/final.spef CHECK_TOP_TREE=1 \
	        CHECK_LANE_SDC=$(plover_lane_VIEW_SDC) CHECK_TOP_SDC=$(plover_top_SDC) VIEW_FIGURES=$(VIEW_OUT)/flat_$$corner.txt \
	        $(PNR_RUN) scripts/view_timing.tcl > $(VIEW_OUT)/flat_$$corner.log 2>&1 || \
	        { echo "$(VIEW_OUT)/flat_$$corner.log: the flat session failed"; tail -3 $(VIEW_OUT)/flat_$$corner.log; failed=1; continue; }; \
	    { echo "commit $(COMMIT)"; VIEW_SIDE=view VIEW_CORNER=$$corner VIEW_STATIC_PORTS="$(VIEW_STATIC_PORTS)" \
	        VIEW_LIBERTY=$(BUILD)/$(TOP_BUILD)/plover_top_$$(echo $$corner | tr A-Z a-z).lib \
	        VIEW_NETLIST=$(BUILD)/$(TOP_BUILD)/final.v VIEW_FIGURES=$(VIEW_OUT)/flat_$$corner.txt \
	        $(PNR_RUN) scripts/view_timing.tcl; } > $(VIEW_OUT)/view_timing_$$corner.log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|NOTE|CHECK) ' $(VIEW_OUT)/view_timing_$$corner.log; \
	    tail -1 $(VIEW_OUT)/view_timing_$$corner.log | grep -q '^CHECK view_timing \(PASS\|FAIL\)$$' || \
	        { echo "$(VIEW_OUT)/view_timing_$$corner.log: no verdict"; failed=1; }; \
	done; exit $$failed

# The fast view against the slow corner's flat figures must fail, at the lane inputs among others.
view-timing-bad: $(addprefix $(BUILD)/$(TOP_BUILD)/,plover_top_ff.lib final.v)
	@test -r $(VIEW_OUT)/flat_SS.txt || { echo "$(VIEW_OUT)/flat_SS.txt is missing: run make view-timing first"; exit 1; }
	! VIEW_SIDE=view VIEW_CORNER=SS VIEW_STATIC_PORTS="$(VIEW_STATIC_PORTS)" VIEW_LIBERTY=$(BUILD)/$(TOP_BUILD)/plover_top_ff.lib \
	    VIEW_NETLIST=$(BUILD)/$(TOP_BUILD)/final.v VIEW_FIGURES=$(VIEW_OUT)/flat_SS.txt \
	    $(PNR_RUN) scripts/view_timing.tcl > $(VIEW_OUT)/view_timing_bad.log 2>&1
	tail -1 $(VIEW_OUT)/view_timing_bad.log | grep -q '^CHECK view_timing FAIL$$'
	grep -q '^FAIL port/lane_hs0/lane_clk0/setup ' $(VIEW_OUT)/view_timing_bad.log
	grep -q '^FAIL tree/core_clk/max ' $(VIEW_OUT)/view_timing_bad.log

# CONTINUOUS INTEGRATION
SIGNOFF_RUN = signoff run -j $(THREADS)

.PHONY: ci ci-rest ci-signoff ci-early
# The sign-off command's checks on the RTL run beside the flow, each on its own share of the cores,
# and their log is shown at the end. They take the partition and the top. The rest runs two targets at
# a time, so that the simulations, each on one thread, go on while the flow builds the layouts; every
# run keeps its own thread count.
CI_SIGNOFF_THREADS ?= 6
CI_JOBS ?= 2

ci:
	@mkdir -p $(BUILD)/signoff
	@$(MAKE) --no-print-directory ci-signoff THREADS=$(CI_SIGNOFF_THREADS) > $(BUILD)/signoff/ci_signoff.log 2>&1 & \
	signoff=$$!; $(MAKE) --no-print-directory -j$(CI_JOBS) ci-rest; rest=$$?; wait $$signoff; checks=$$?; \
	cat $(BUILD)/signoff/ci_signoff.log; echo "ci-rest exit $$rest, ci-signoff exit $$checks"; \
	test $$rest = 0 && test $$checks = 0

ci-rest: ci-flow ci-early check-targets check-targets-bad port-timing-bad scan-shift scan-shift-bad reset-x reset-x-bad \
    lock-scan lock-scan-bad lane-trackers lane-trackers-bad lane-trackers-jitter-bad lane-trackers-middle-bad \
    lane-trackers-balance-bad lane-trackers-groups-probe-bad lane-trackers-listed-bad long-stall long-stall-bad extra-resets \
    check-copies cases cases-bad checks-bad ci-gate gating-check gating-check-bad reset-x-gate-bad mutant-survivors mutant-survivors-bad

ci-signoff:
	$(SIGNOFF_RUN) signoff/plover_lane.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_plover_lane
	$(SIGNOFF_RUN) signoff/plover_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_plover_top

ci-early: $(BUILD)/plover_lane/3_place.def $(BUILD)/plover_top/3_place.def
	$(SIGNOFF_RUN) signoff/plover_lane.toml -D build=$(BUILD)/plover_lane --early $(BUILD)/plover_lane/3_place.def \
	    --out $(BUILD)/signoff/early_plover_lane
	$(SIGNOFF_RUN) signoff/plover_top.toml -D build=$(BUILD)/plover_top -D lane=$(BUILD)/plover_lane \
	    --early $(BUILD)/plover_top/3_place.def --out $(BUILD)/signoff/early_plover_top

# SIGN-OFF
# One command from a clean checkout builds both levels to GDS, runs the sign-off command on the partition
# and then on the top, and beside those runs the project's own checks, simulations and directed cases, on
# the RTL and on the final netlists. Each check has the files it reads as prerequisites, so it starts once
# they exist. The last step gathers the hand-off package from the same build, and make handoff gathers it
# again without running a check. Run with -k so that every check reports.
signoff_levels := plover_lane plover_top

.PHONY: signoff signoff-lane signoff-top
signoff: CHECK_TOP_STAGE = final
signoff: CHECK_LANE_STAGE = final
signoff: SCAN_STAGE_plover_lane = final
signoff: SCAN_STAGE_plover_top = final
signoff: signoff-lane signoff-top checks port-timing view-timing scan-shift reset-x reset-x-final lock-scan lane-trackers \
    long-stall extra-resets cases cases-gates gating-runs gating-check-bad gating-cases reset-x-gate-bad \
    mutant-survivors $(handoff_files)
	@$(handoff_run); package=$$?; failed=0; \
	for level in $(signoff_levels); do \
	    echo "$$level: $$(tail -n 1 $(BUILD)/signoff/$$level.log)"; \
	    test "$$(cat $(BUILD)/signoff/$$level.rc)" = 0 || failed=1; \
	done; test $$package = 0 && test $$failed = 0

# The top's run reads the partition's finished run (levels, and each copy's power), so the two never
# overlap. Each run's exit code is kept, so that the top runs even after a failing partition.
# RELEASE=1 applies the release bars; RECORD=1 writes the figures to runs/signoff.csv, in a run of its own.
SIGNOFF_FLAGS = $(if $(filter 1,$(RELEASE)),--release) $(if $(filter 1,$(RECORD)),--record)
ifeq ($(RELEASE)$(RECORD),11)
$(error RELEASE=1 and RECORD=1 need runs of their own: the release run compares its figures with the record)
endif

signoff-lane: $(BUILD)/signoff/plover_lane.rc
signoff-top: $(BUILD)/signoff/plover_top.rc

$(BUILD)/signoff/plover_lane.rc: handoff-lane
	@mkdir -p $(@D) && echo "$(COMMIT)" > $(BUILD)/signoff/plover_lane.commit
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/plover_lane.toml -D build=$(BUILD)/plover_lane \
	    --out $(BUILD)/signoff/plover_lane >$(BUILD)/signoff/plover_lane.log 2>&1; echo $$? >$@
	@tail -n 1 $(BUILD)/signoff/plover_lane.log

$(BUILD)/signoff/plover_top.rc: gds-top $(BUILD)/signoff/plover_lane.rc
	@mkdir -p $(@D) && echo "$(COMMIT)" > $(BUILD)/signoff/plover_top.commit
	$(SIGNOFF_RUN) $(SIGNOFF_FLAGS) signoff/plover_top.toml -D build=$(BUILD)/plover_top -D lane=$(BUILD)/plover_lane \
	    --out $(BUILD)/signoff/plover_top >$(BUILD)/signoff/plover_top.log 2>&1; echo $$? >$@
	@tail -n 1 $(BUILD)/signoff/plover_top.log

.PHONY: help
help:
	@echo "partition: synth-lane equiv-lane floorplan-lane pdn-lane place-lane cts-lane route-lane final-lane gds-lane handoff-lane equiv-place-lane equiv-cts-lane equiv-final-lane views-lane picture-lane"
	@echo "top:       synth-top equiv-top floorplan-top pdn-top place-top cts-top route-top eco-top final-top equiv-final-top gds-top views-top picture-top"
	@echo "eco:       $(or $(foreach level,$(eco_levels),$(addsuffix -$($(level)_NAME),synth final gds views equiv scan-shift ci signoff) $(addprefix $($(level)_NAME)-,sources cone frozen)),none (scripts/eco.mk defines no level))"
	@echo "checks:    check-targets check-targets-bad port-timing port-timing-bad view-timing view-timing-bad check-copies check-copies-bad ci-flow ci signoff handoff integration-tables"
	@echo "sims:      scan-shift scan-shift-lane scan-shift-top scan-shift-bad reset-x reset-x-inputs reset-x-bad reset-x-final lock-scan lock-scan-bad lane-trackers lane-trackers-bad lane-trackers-jitter-bad lane-trackers-middle-bad lane-trackers-balance-bad lane-trackers-groups-probe-bad lane-trackers-listed-bad lane-trackers-all lane-trackers-fast lane-trackers-groups lane-trackers-placed long-stall long-stall-bad extra-resets"
	@echo "cases:     cases cases-bad cases-gates cases-NAME (NAME in: $(bench_cases))"
	@echo "gating:    gating-check gating-check-bad gating-runs gating-cases gating-mutant reset-x-gate-bad"
	@echo "mutants:   mutant-survivors mutant-survivors-bad"

include scripts/sims.mk
include scripts/lane_trackers.mk
include scripts/cases.mk
include scripts/mutants.mk
include scripts/checks.mk
include scripts/eco.mk
