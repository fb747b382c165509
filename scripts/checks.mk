# LAYOUTS UNDER CHECK
# The latest stage of each level. A stage after placement has its clock tree; at the top, until
# then, insertion and skew are measured on the partition alone and the flat checks take ideal clocks.
CHECK_LANE_STAGE ?= final
CHECK_TOP_STAGE ?= 3_place
check_dir = $(BUILD)/checks$(call top_suffix,$(1))
CHECK_DIR ?= $(call check_dir,$(TOP_BUILD))

# The timing sessions run in the layout tool, which links the netlists without their LEF and reads a
# flat design within seconds. A plain OpenSTA session (sta -exit) gives the same Gray figures flat.
CHECK_RUN ?= $(PNR_RUN)
check_top_tree = $(if $(filter 1_floorplan 2_pdn 3_place,$(CHECK_TOP_STAGE)),0,1)
check_stage = $(if $(filter plover_lane,$(1)),$(CHECK_LANE_STAGE),$(CHECK_TOP_STAGE))

# PARASITICS
# The flow writes a SPEF beside the placed, clocked and final stages, extracted once routed and
# estimated before. Another stage gets an estimate from its placement, in a session of that level alone.
# The layouts under check are prerequisites of each check, so make builds a missing stage first, and a
# stage that fails leaves the check failed.
flow_spef_stages := 3_place 4_cts 6_eco final
check_spef = $(if $(filter $(2),$(flow_spef_stages)),$(BUILD),$(CHECK_DIR))/$(1)/$(2).spef
CHECK_LANE_SPEF ?= $(call check_spef,plover_lane,$(CHECK_LANE_STAGE))
CHECK_TOP_SPEF ?= $(call check_spef,$(TOP_BUILD),$(CHECK_TOP_STAGE))
check_estimated = $(filter $(CHECK_DIR)/%,$(CHECK_LANE_SPEF) $(CHECK_TOP_SPEF))

# $(call check_layout,level,stage): the netlist, and the parasitics or the placement they are estimated from
check_layout = $(BUILD)/$(1)/$(2).v $(if $(filter $(2),$(flow_spef_stages)),$(BUILD)/$(1)/$(2).spef,$(BUILD)/$(1)/$(2).def)
check_lane_files = $(call check_layout,plover_lane,$(CHECK_LANE_STAGE))
check_top_files = $(call check_layout,$(TOP_BUILD),$(CHECK_TOP_STAGE))

.PHONY: check-parasitics
check-parasitics: $$(patsubst $$(CHECK_DIR)/%.spef,$$(BUILD)/%.def,$$(check_estimated))
	@for spef in $(check_estimated); do \
	    level=$$(basename $$(dirname $$spef)); stage=$$(basename $$spef .spef); mkdir -p $$(dirname $$spef); \
	    case $$level in \
	        plover_lane) lefs="$(LEFS)"; liberty="$(LIBERTY_SS)"; sdc=$(plover_lane_SDC);; \
	        *) lefs="$(LEFS) $(plover_top_MACRO_LEFS)"; liberty="$(LIBERTY_SS) $(call plover_top_MACRO_LIBERTY,ss)"; \
	            sdc=$(plover_top_SDC);; \
	    esac; \
	    echo "parasitics: $$spef from $(BUILD)/$$level/$$stage.def"; \
	    CHECK_LEFS="$$lefs" CHECK_LIBERTY="$$liberty" CHECK_DEF=$(BUILD)/$$level/$$stage.def CHECK_SDC=$$sdc \
	        CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_SPEF=$$spef \
	        $(PNR_RUN) scripts/placed_parasitics.tcl > $${spef%.spef}.log 2>&1 || { tail -5 $${spef%.spef}.log; exit 1; }; \
	done

# SESSIONS
# One corner and one mode a session. Every session runs, every item line is shown, the whole output
# stays in the log, and the target fails if any session failed or gave no verdict.
check_lane_inputs = CHECK_LANE_NETLIST=$(BUILD)/plover_lane/$(CHECK_LANE_STAGE).v CHECK_LANE_SPEF=$(CHECK_LANE_SPEF)
check_top_inputs = CHECK_TOP_NETLIST=$(BUILD)/$(TOP_BUILD)/$(CHECK_TOP_STAGE).v CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) \
    CHECK_TOP_TREE=$(check_top_tree)

# $(call check_sessions,script,log name,modes,corners,inputs)
define check_sessions
	@mkdir -p $(CHECK_DIR)
	@failed=0; for corner in $(4); do for mode in $(3); do \
	    case $$corner in SS) liberty="$(LIBERTY_SS)";; TT) liberty="$(LIBERTY_TT)";; FF) liberty="$(LIBERTY_FF)";; esac; \
	    log=$(CHECK_DIR)/$(2)_$${mode}_$$corner.log; \
	    { echo "commit $(COMMIT)"; CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_LIBERTY="$$liberty $(SRAM_LIBERTY)" \
	        CHECK_LANE_SDC=constraints/plover_lane.$$mode.sdc CHECK_TOP_SDC=constraints/plover_top.$$mode.sdc \
	        CHECK_REPORT=$(CHECK_DIR)/$(2)_$${mode}_$$corner.rpt $(5) \
	        $(CHECK_RUN) $(1); } > $$log 2>&1 || failed=1; \
	    grep -E '^(PASS|FAIL|NOTE|CHECK) ' $$log; \
	    tail -1 $$log | grep -q '^CHECK [a-z_]* \(PASS\|FAIL\)$$' || { echo "$$log: no verdict"; tail -3 $$log; failed=1; }; \
	done; done; exit $$failed
endef

# INSERTION AND SKEW
# The limits are the slow corner's. The typical and fast corners are measured as well, for the chip's
# own trees, and held to the same limits.
.PHONY: check-clocks check-gray check-flat-timing check-slvt checks
# The choice is made in the recipe, where the stage that make signoff sets for its checks is known.
check-clocks: check-parasitics $$(check_lane_files) $$(if $$(filter 1,$$(check_top_tree)),$$(check_top_files))
	$(if $(filter 1,$(check_top_tree)), \
	    $(call check_sessions,scripts/check_clocks.tcl,clocks,func shift,SS TT FF,$(check_lane_inputs) $(check_top_inputs)), \
	    $(call check_sessions,scripts/check_clocks.tcl,clocks_partition,func shift,SS,$(check_lane_inputs)))

# GRAY BUSES
# The partition alone gives its own pointers with its tree and its share of tb_gray; the flat run
# gives every bus from the top's Gray registers.
.PHONY: check-gray-partition check-gray-flat
check-gray: check-gray-partition check-gray-flat

check-gray-partition: check-parasitics $$(check_lane_files)
	$(call check_sessions,scripts/check_gray.tcl,gray_partition,func,SS,$(check_lane_inputs))

check-gray-flat: check-parasitics $$(check_lane_files) $$(check_top_files)
	$(call check_sessions,scripts/check_gray.tcl,gray_flat,func,SS,$(check_lane_inputs) $(check_top_inputs))

# FLAT TIMING
check-flat-timing: check-parasitics $$(check_lane_files) $$(check_top_files)
	$(call check_sessions,scripts/check_flat_timing.tcl,flat,func shift,SS FF,$(check_lane_inputs) $(check_top_inputs))

# SLVT SHARE
check_cell_lefs = $(filter-out %tech_1x_201209.lef,$(LEFS)) $(SRAM_LEF) $(top_views)/plover_lane.lef

check-slvt: $(top_views)/plover_lane.lef $$(BUILD)/plover_lane/$$(CHECK_LANE_STAGE).def $$(BUILD)/$$(TOP_BUILD)/$$(CHECK_TOP_STAGE).def
	@mkdir -p $(CHECK_DIR)
	@{ echo "commit $(COMMIT)"; python3 scripts/check_slvt.py $(foreach lef,$(check_cell_lefs),--lef $(lef)) \
	    plover_lane=$(BUILD)/plover_lane/$(CHECK_LANE_STAGE).def plover_top=$(BUILD)/$(TOP_BUILD)/$(CHECK_TOP_STAGE).def; } \
	    > $(CHECK_DIR)/slvt.log 2>&1; status=$$?; grep -v '^commit ' $(CHECK_DIR)/slvt.log; exit $$status

# UTILIZATION OF THE ROUTED LAYOUTS
# The floorplan and scan targets check holds placement; here it reads each level's routed layout.
# Both levels are read even when the first fails.
check_routed = $(if $(findstring route,$(1))$(findstring final,$(1)),1,0)
check_database = $(if $(filter plover_top,$(1)),$(TOP_BUILD),$(1))

.PHONY: check-utilization
check-utilization: $(plover_top_MACRO_LEFS) $$(BUILD)/plover_lane/$$(CHECK_LANE_STAGE).def \
    $$(BUILD)/$$(TOP_BUILD)/$$(CHECK_TOP_STAGE).def
	@test $(call check_routed,$(CHECK_LANE_STAGE)) = 1 && test $(call check_routed,$(CHECK_TOP_STAGE)) = 1 || \
	    { echo "FAIL utilization: no routed layout yet ($(CHECK_LANE_STAGE), $(CHECK_TOP_STAGE)); check-targets holds placement"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@failed=0; $(foreach level,plover_lane plover_top, \
	    { echo "commit $(COMMIT)"; MACRO_LEFS="$($(level)_MACRO_LEFS)" CHECK_LEVEL=$(level) CHECK_STAGE=final \
	    CHECK_DEF=$(BUILD)/$(call check_database,$(level))/$(call check_stage,$(level)).def \
	    $(VIEWER_RUN) scripts/check_targets.tcl; } \
	    > $(CHECK_DIR)/utilization_$(level).log 2>&1 || failed=1; grep -v '^commit ' $(CHECK_DIR)/utilization_$(level).log;) \
	exit $$failed

# CI GATE
# The stages that the flow has reached in CI, in order; the last one of each level is judged for slack.
CI_GATE_LANE_STAGES ?= 1_floorplan 2_pdn 3_place 4_cts 5_route
CI_GATE_TOP_STAGES ?= 1_floorplan 2_pdn 3_place 4_cts 5_route 6_eco
comma := ,
check_stage_list = $(subst $(eval) ,$(comma),$(strip $(1)))

.PHONY: ci-gate
ci-gate: $(foreach stage,$(CI_GATE_LANE_STAGES),$(BUILD)/plover_lane/$(stage).odb) \
    $(foreach stage,$(CI_GATE_TOP_STAGES),$(BUILD)/plover_top/$(stage).odb)
	python3 scripts/ci_gate.py --build $(BUILD) --pending signoff/pending \
	    plover_lane=$(call check_stage_list,$(CI_GATE_LANE_STAGES)) plover_top=$(call check_stage_list,$(CI_GATE_TOP_STAGES))

# ONE PARTITION BUILD
# The flat checks join the top's layout with the partition's, so both must come from one partition
# build: the top's copies of the views equal the partition's, and the partition layout under check
# is the one they were written from. A rerun stage that gave the same content leaves a newer file, so
# the view stage is compared by the digest that the views were stamped with, and other stages by date.
# The top's layout under check is a prerequisite too, so that make rebuilds it on views that changed.
.PHONY: check-levels
check-levels: $(lane_views) $(BUILD)/plover_lane/views.hash $$(BUILD)/plover_lane/$$(CHECK_LANE_STAGE).def \
    $$(BUILD)/$$(TOP_BUILD)/$$(CHECK_TOP_STAGE).def
	@for view in plover_lane.lef plover_lane_ss.lib plover_lane_tt.lib plover_lane_ff.lib; do \
	    cmp -s $(top_views)/$$view $(BUILD)/plover_lane/$$view || \
	        { echo "FAIL levels/views: $(top_views)/$$view differs from $(BUILD)/plover_lane/$$view"; exit 1; }; \
	done
ifeq ($(CHECK_LANE_STAGE),$(LANE_VIEW_STAGE))
	@{ sha1sum $(lane_view_inputs) $(plover_lane_VIEW_SDC) $(call flow_common,plover_lane) flow/views.tcl && echo '$(LANE_VIEW_STAGE)'; } | \
	    sha1sum | cmp -s - $(BUILD)/plover_lane/views.hash || \
	    { echo "FAIL levels/views: the views were not written from the content of $(BUILD)/plover_lane/$(CHECK_LANE_STAGE)"; exit 1; }
else
	@test ! $(BUILD)/plover_lane/$(CHECK_LANE_STAGE).def -nt $(BUILD)/plover_lane/plover_lane.lef || \
	    { echo "FAIL levels/views: $(BUILD)/plover_lane/$(CHECK_LANE_STAGE).def is newer than the views the top was built on"; exit 1; }
endif
	@echo "PASS levels/views: the top was built on the views of the partition layout under check"

# SAMPLE-WORD COPIES
# The partition's ten trackers take the sample word from five copies of 17 bits, one a pair of
# trackers, which synthesis must keep apart. Counted on the synthesized and the final netlist.
COPY_STAGES ?= synth $(CHECK_LANE_STAGE)

.PHONY: check-copies
check-copies: $$(foreach stage,$$(COPY_STAGES),$$(BUILD)/plover_lane/$$(stage).v)
	python3 scripts/check_copies.py --top plover_lane --pairs 5 --width 17 \
	    $(foreach stage,$(COPY_STAGES),$(stage)=$(BUILD)/plover_lane/$(stage).v)

checks: check-levels check-clocks check-gray check-flat-timing check-slvt check-utilization check-copies

# The checks that read the top's database, which make signoff runs again on the ECO's.
.PHONY: checks-top
checks-top: check-levels check-clocks check-gray-flat check-flat-timing check-slvt check-utilization port-timing-top \
    view-timing scan-shift-top

# BAD INPUTS
# Each check must fail on its small damaged case, and on each miss that the case was made with.
.PHONY: check-clocks-bad check-clocks-gated-bad check-gray-bad check-flat-timing-bad check-slvt-bad ci-gate-bad check-copies-bad checks-bad
check_bad = tests/cases/$(1)_bad
check_liberty = CHECK_LIBERTY="$(LIBERTY_$(1)) $(SRAM_LIBERTY)"

# $(call expect_misses,log,case)
define expect_misses
	@tail -1 $(1) | grep -q '^CHECK [a-z_]* FAIL$$' || { echo "$(1): the check did not fail"; exit 1; }
	@for item in $$(cat $(2)/expected_misses.txt); do \
	    grep -q "^FAIL $$item " $(1) || { echo "$(1): expected miss $$item not seen"; exit 1; }; \
	done
	@echo "$(notdir $(2)): failed as expected"
endef

check-clocks-bad:
	@mkdir -p $(CHECK_DIR)
	! CHECK_CORNER=SS CHECK_MODE=func $(call check_liberty,SS) CHECK_LANE_NETLIST=$(call check_bad,check_clocks)/lane.v \
	    CHECK_LANE_SPEF=$(call check_bad,check_clocks)/lane.spef CHECK_LANE_SDC=$(call check_bad,check_clocks)/lane.sdc \
	    $(CHECK_RUN) scripts/check_clocks.tcl > $(CHECK_DIR)/check_clocks_bad.log 2>&1
	$(call expect_misses,$(CHECK_DIR)/check_clocks_bad.log,$(call check_bad,check_clocks))

# A clock gate fed from a data input: the registers behind it are found and reported unmeasured.
check-clocks-gated-bad:
	@mkdir -p $(CHECK_DIR)
	! CHECK_CORNER=SS CHECK_MODE=func $(call check_liberty,SS) CHECK_LANE_NETLIST=$(call check_bad,check_clocks_gated)/lane.v \
	    CHECK_LANE_SPEF=$(call check_bad,check_clocks_gated)/lane.spef CHECK_LANE_SDC=$(call check_bad,check_clocks_gated)/lane.sdc \
	    $(CHECK_RUN) scripts/check_clocks.tcl > $(CHECK_DIR)/check_clocks_gated_bad.log 2>&1
	$(call expect_misses,$(CHECK_DIR)/check_clocks_gated_bad.log,$(call check_bad,check_clocks_gated))

check-gray-bad:
	@mkdir -p $(CHECK_DIR)
	! CHECK_CORNER=SS CHECK_MODE=func $(call check_liberty,SS) CHECK_LANE_NETLIST=$(call check_bad,check_gray)/lane.v \
	    CHECK_LANE_SPEF=$(call check_bad,check_gray)/lane.spef \
	    CHECK_TOP_NETLIST=$(call check_bad,check_gray)/top.v CHECK_TOP_SPEF=$(call check_bad,check_gray)/top.spef \
	    CHECK_TOP_SDC=$(call check_bad,check_gray)/top.sdc CHECK_TOP_TREE=1 \
	    $(CHECK_RUN) scripts/check_gray.tcl > $(CHECK_DIR)/check_gray_bad.log 2>&1
	$(call expect_misses,$(CHECK_DIR)/check_gray_bad.log,$(call check_bad,check_gray))

check-flat-timing-bad:
	@mkdir -p $(CHECK_DIR)
	! CHECK_CORNER=SS CHECK_MODE=func $(call check_liberty,SS) CHECK_LANE_NETLIST=$(call check_bad,check_gray)/lane.v \
	    CHECK_LANE_SPEF=$(call check_bad,check_gray)/lane.spef CHECK_LANE_SDC=$(call check_bad,check_flat_timing)/lane.sdc \
	    CHECK_TOP_NETLIST=$(call check_bad,check_gray)/top.v CHECK_TOP_SPEF=$(call check_bad,check_gray)/top.spef \
	    CHECK_TOP_SDC=$(call check_bad,check_flat_timing)/top.sdc CHECK_TOP_TREE=1 \
	    $(CHECK_RUN) scripts/check_flat_timing.tcl > $(CHECK_DIR)/check_flat_timing_bad.log 2>&1
	$(call expect_misses,$(CHECK_DIR)/check_flat_timing_bad.log,$(call check_bad,check_flat_timing))

check-slvt-bad:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/check_slvt.py $(foreach lef,$(filter-out %tech_1x_201209.lef,$(LEFS)),--lef $(lef)) \
	    plover_lane=$(call check_bad,check_slvt)/lane.def > $(CHECK_DIR)/check_slvt_bad.log 2>&1
	$(call expect_misses,$(CHECK_DIR)/check_slvt_bad.log,$(call check_bad,check_slvt))

ci-gate-bad:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/ci_gate.py --build $(call check_bad,ci_gate)/layout --pending $(call check_bad,ci_gate)/pending \
	    plover_lane=1_floorplan,2_pdn,3_place,4_cts,5_route > $(CHECK_DIR)/ci_gate_bad.log 2>&1
	$(call expect_misses,$(CHECK_DIR)/ci_gate_bad.log,$(call check_bad,ci_gate))
	@grep -q '^OPEN plover_lane/5_route/wns_ps ' $(CHECK_DIR)/ci_gate_bad.log || { echo "the pending row was not taken"; exit 1; }

# Three copies of two bits expected: the third copy is removed, and the second's bit 1 lost its loads.
check-copies-bad:
	@mkdir -p $(CHECK_DIR)
	! python3 scripts/check_copies.py --top copy_sample --pairs 3 --width 2 \
	    bad=$(call check_bad,check_copies)/netlist.v > $(CHECK_DIR)/check_copies_bad.log 2>&1
	$(call expect_misses,$(CHECK_DIR)/check_copies_bad.log,$(call check_bad,check_copies))

checks-bad: check-clocks-bad check-clocks-gated-bad check-gray-bad check-flat-timing-bad check-slvt-bad ci-gate-bad check-copies-bad
