# TRACKER CLOCK GATING
# The bench's workload and drift runs with a probe bound beside it (tb/gating_probe.sv) that counts the edges of
# every partition's gated tracker clocks. Losers must see no edge from a few cycles after the choice to the next LP
# exit, every tracker an edge in every cycle from its re-seed to the choice, and the gated tracker-cycles are
# printed. GATING_SOURCE names the folder whose rtl/ is judged, with the benches of this tree.
GATING_SOURCE ?= .
gating_runs := workload drift
gating_sources = $(addprefix $(1)/,$(plover_top_RTL)) $(SRAM_MODEL) tb/plover_tb_lane.sv tb/plover_tb.sv \
    tb/gating_monitor.sv tb/gating_lanes.sv tb/gating_probe.sv
gating_sim = $(call bench_sim,$(reset_x_models),$(call gating_sources,$(1)),+test=$(2) +period_ns=0.711)

.PHONY: gating-check gating-check-bad gating-mutant $(addprefix gating-check-,$(gating_runs))
gating-check: $(addprefix gating-check-,$(gating_runs))

$(addprefix gating-check-,$(gating_runs)): gating-check-%:
	$(call sim_check,gating/$*,$(call gating_sim,$(GATING_SOURCE),$*),gating_$*,GATING_CHECK PASS,)

# The other runs of the bench with the same probe: missed syncs, resets, configuration writes and the test clock
# meet gated trackers there.
gating_more_runs := rates latency protocol line missed_sync config stall reset_alone reset_together test_clock

.PHONY: gating-runs $(addprefix gating-run-,$(gating_more_runs))
gating-runs: gating-check $(addprefix gating-run-,$(gating_more_runs))

$(addprefix gating-run-,$(gating_more_runs)): gating-run-%:
	$(call sim_check,gating/$*,$(call gating_sim,$(GATING_SOURCE),$*),gating_$*,GATING_CHECK PASS,)

# Every gate held open, so every loser is clocked after the choice, and every gate held shut, so no tracker is
# clocked before the choice: the check must fail on both, each for its own fault.
gating_bad_cases := tracker_gates_open tracker_gates_shut

gating-check-bad: $(addprefix gating-check-bad-,$(gating_bad_cases))

.PHONY: $(addprefix gating-check-bad-,$(gating_bad_cases))
$(addprefix gating-check-bad-,$(gating_bad_cases)): gating-check-bad-%: $(PATCHED)/%/patched
	$(call sim_check,gating_bad/$*,$(call gating_sim,$(PATCHED)/$*,workload),gating_bad_$*,GATING_CHECK PASS, \
	    --expect tests/gating/$*.txt)

# MUTANTS THAT ONLY KEEP A GATE OPEN
# A mutant of the draw, written as a patch of rtl/ (MUTANT_PATCH=FILE) or given as a folder that holds a
# mutated rtl/ (MUTANT_RTL=FOLDER). The target passes when the gating check fails on it in either run, that is
# when the check catches the mutant, and prints the check's first misses.
MUTANT_PATCH ?=
MUTANT_RTL ?=
GATING_MUTANT := $(SIMS)/gating_mutant

gating-mutant:
	@test -n "$(MUTANT_PATCH)$(MUTANT_RTL)" || { echo "MISS gating-mutant needs MUTANT_PATCH or MUTANT_RTL"; exit 1; }
	@rm -rf $(GATING_MUTANT) && mkdir -p $(GATING_MUTANT)/src
	cp -r $(or $(MUTANT_RTL),.)/rtl $(GATING_MUTANT)/src/
	cp -r tb $(GATING_MUTANT)/src/
	$(if $(MUTANT_PATCH),patch -d $(GATING_MUTANT)/src -p1 --forward --no-backup-if-mismatch --reject-file=- \
	    < $(MUTANT_PATCH))
	@for run in $(gating_runs); do \
	    $(call gating_sim,$(GATING_MUTANT)/src,$$run) > $(GATING_MUTANT)/$$run.log 2>&1; \
	    echo "$$run: exit $$?, $$(grep -c '^MISS gating' $(GATING_MUTANT)/$$run.log) misses of the gating probe"; \
	    grep -m 4 '^MISS gating' $(GATING_MUTANT)/$$run.log; \
	    grep -E '^(BENCH|GATING_CHECK) ' $(GATING_MUTANT)/$$run.log; \
	done
	@if grep -q '^GATING_CHECK FAIL' $(GATING_MUTANT)/*.log; then echo "MUTANT CAUGHT by the gating check"; \
	else echo "MISS the gating check passes on the mutant"; exit 1; fi

# DIRECTED CASES WITH THE PROBE
# Every directed case with the same monitors bound beside it: resets, settings writes, short and missed bursts and
# shift mode meet gated trackers there. A case passes when its own checks pass and the probe finds no fault.
gating_cases_sources = $(addprefix $(1)/,$(plover_top_RTL)) $(SRAM_MODEL) tb/plover_tb_lane.sv tb/plover_cases_tb.sv \
    tb/gating_monitor.sv tb/gating_lanes.sv tb/gating_cases_probe.sv

.PHONY: gating-cases $(addprefix gating-case-,$(bench_cases))
gating-cases: $(addprefix gating-case-,$(bench_cases))

$(addprefix gating-case-,$(bench_cases)): gating-case-%:
	$(call sim_check,gating_cases/$*, \
	    $(call own_bench_sim,$(reset_x_models),plover_cases_tb,$(call gating_cases_sources,$(GATING_SOURCE)), \
	        +case=$* $(case_plusargs_$*)),gating_case_$*,GATING_CASE PASS,)
