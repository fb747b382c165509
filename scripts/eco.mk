# FUNCTIONAL ECOS OF THE TOP
# An ECO patches a copy of rtl/ and tb/ with its own list of patches from eco/, and its stage carries the
# changed logic into the routed database that it starts from. No level is defined in this revision.
# To add one, name it in eco_levels and give it NAME (its name in targets and folders), PATCHES, START
# (the level whose routed database it starts from), SETTINGS for flow/eco_function.tcl and the arguments
# of scripts/eco_frozen.py in FROZEN, as the ECOs of releases 1.1 and 1.2 did at commit 0d623c7, then
# add signoff/LEVEL.toml with its frozen table and the level to signoff_levels in the Makefile.
eco_levels :=

$(foreach level,$(eco_levels),$(eval $(level)_SRC = $$(BUILD)/$$($(level)_NAME)/src))
$(foreach level,$(eco_levels),$(eval $(level)_RTL = $$(addprefix $$($(level)_SRC)/,$$(plover_top_RTL))))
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

# SIGN-OFF
# The ECO's run reads its start's layout as its frozen start, and follows the start's run, since two
# whole runs of the top side by side could exceed the machine's memory.
$$(BUILD)/signoff/$(1).rc: $$(BUILD)/$(2)/src/patched $$(addprefix $$(BUILD)/$(1)/,synth.v final.def final.v final.spef final.gds) \
    $$(BUILD)/$$($(1)_START)/final.def $$(BUILD)/signoff/$$($(1)_START).rc
	@mkdir -p $$(@D) && echo "$$(COMMIT)" > $$(BUILD)/signoff/$(1).commit
	$$(SIGNOFF_RUN) $$(SIGNOFF_FLAGS) signoff/$(1).toml -D build=$$(BUILD)/$(1) -D lane=$$(BUILD)/plover_lane \
	    --out $$(BUILD)/signoff/$(1) >$$(BUILD)/signoff/$(1).log 2>&1; echo $$$$? >$$@
	@tail -n 1 $$(BUILD)/signoff/$(1).log

# TARGETS
.PHONY: $(2)-sources synth-$(2) $(2)-cone final-$(2) gds-$(2) views-$(2) equiv-$(2) ci-$(2) signoff-$(2)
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
signoff-$(2): $$(BUILD)/signoff/$(1).rc
endef
$(foreach level,$(eco_levels),$(eval $(call eco_rules,$(level),$($(level)_NAME))))
