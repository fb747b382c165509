# DIRECTED CASES
# Review rows, interface collisions and weaknesses that the main bench does not reach, one simulation a case
# (tb/plover_cases_tb.sv). 'make cases' fails when a case cannot run, when a check fails that
# tests/bench_cases/misses.txt does not list, and when a listed check passes again. Each listed miss has its row in
# signoff/pending.
bench_cases := f4_window f5_core_reset counters counter_timing control_protocol control_lanes control_mid_burst \
    lane_stop two_sot_queue trigger_gave_up shift_clocks tracker_collide lp_exit_pending config_reset \
    config_behind_read settings_hold lane0_reset_sot lane_reset_sot deskew_tag_wrap sot_time_extend given_up_sot \
    gated_trackers settings_timing trigger_marks elastic_full reset_cut_packets overflow_cut_packets \
    cut_burst_marks
# CASES_SOURCE names the folder that holds rtl/ and tb/, so that a functional ECO's patched copy can run the same
# cases in a make of its own.
CASES_SOURCE ?= .
cases_sources := $(addprefix $(CASES_SOURCE)/,$(plover_top_RTL) $(SRAM_MODEL) tb/plover_tb_lane.sv \
    tb/plover_cases_tb.sv)
CASES_MISSES ?= tests/bench_cases/misses.txt

# The per-lane reset sweep runs about 1,500 trials, past the bench's watchdog of 2 ms.
case_plusargs_lane_reset_sot := +timeout_us=20000
case_plusargs_gated_trackers := +timeout_us=20000

# Runs one case and keeps its log and exit code, and the verdict is judged apart.
define case_run
	@mkdir -p $(SIMS)/$(1)/$(2)
	@status=0; ( $(call own_bench_sim,$(reset_x_models),plover_cases_tb,$(cases_sources),+case=$(2) $(3)) ) \
	    > $(SIMS)/$(1)/$(2)/run.log 2>&1 || status=$$?; echo $$status > $(SIMS)/$(1)/$(2)/status
endef

.PHONY: cases cases-bad cases-runs cases-bad-runs
.PHONY: $(addprefix case-run-,$(bench_cases)) $(addprefix case-bad-run-,$(bench_cases)) $(addprefix cases-,$(bench_cases))

$(addprefix case-run-,$(bench_cases)): case-run-%:
	$(call case_run,cases,$*,$(case_plusargs_$*))

# Every check compares against a broken expectation, so each one is seen to fail.
$(addprefix case-bad-run-,$(bench_cases)): case-bad-run-%:
	$(call case_run,cases_bad,$*,+bad_expect $(case_plusargs_$*))

cases-runs: $(addprefix case-run-,$(bench_cases))
cases-bad-runs: $(addprefix case-bad-run-,$(bench_cases))

cases: cases-runs
	python3 scripts/cases_verdict.py --dir $(SIMS)/cases --cases $(bench_cases) --misses $(CASES_MISSES)

$(addprefix cases-,$(bench_cases)): cases-%: case-run-%
	python3 scripts/cases_verdict.py --dir $(SIMS)/cases --cases $* --misses $(CASES_MISSES)

# Each check must fail in the normal run or in the run with broken expectations, and two cases also run with a
# DUT bit forced: the stream path's window clamp at 240 samples, and no settings send after a core reset. The
# verdict itself must fail on a recorded run with a failing check, and on a case that did not run.
cases-bad: cases-runs cases-bad-runs case-bad-f4-window case-bad-f5-send case-bad-given-up-sot case-bad-cut-burst-marks
	python3 scripts/cases_verdict.py --dir $(SIMS)/cases_bad --good-dir $(SIMS)/cases --cases $(bench_cases)
	! python3 scripts/cases_verdict.py --dir tests/bench_cases/verdict_bad --cases sample absent \
	    > $(SIMS)/cases_verdict_bad.log
	grep -q '^MISS sample: sample.second failed' $(SIMS)/cases_verdict_bad.log
	grep -q '^MISS absent: no run in' $(SIMS)/cases_verdict_bad.log

.PHONY: case-bad-f4-window case-bad-f5-send
case-bad-f4-window:
	$(call sim_check,cases_forced/f4_window, \
	    $(call own_bench_sim,$(reset_x_models),plover_cases_tb,$(cases_sources),+case=f4_window +force_window), \
	    cases_bad_f4_window,CASE f4_window PASS,--expect tests/bench_cases/f4_window_forced.txt)

case-bad-f5-send:
	$(call sim_check,cases_forced/f5_core_reset, \
	    $(call own_bench_sim,$(reset_x_models),plover_cases_tb,$(cases_sources),+case=f5_core_reset +no_send), \
	    cases_bad_f5_send,CASE f5_core_reset PASS,--expect tests/bench_cases/f5_core_reset_forced.txt)

# Release 1.1's finish pop at trigger lanes 2 and 3 alone, the logic that the first layouts of release 1.2's ECO
# kept, must fail given_up_sot.
given_up_sot_bad_sources = $(call patched_copy,given_up_sot_lanes23,$(plover_top_RTL) $(SRAM_MODEL) \
    tb/plover_tb_lane.sv tb/plover_cases_tb.sv)

.PHONY: case-bad-given-up-sot
case-bad-given-up-sot: $(PATCHED)/given_up_sot_lanes23/patched
	$(call sim_check,cases_patched/given_up_sot, \
	    $(call own_bench_sim,$(reset_x_models),plover_cases_tb,$(given_up_sot_bad_sources),+case=given_up_sot), \
	    cases_bad_given_up_sot,CASE given_up_sot PASS,--expect tests/bench_cases/given_up_sot_lanes23.txt)

# The mark queue that bounds a burst's results only by the next burst's start must fail cut_burst_marks.
cut_burst_marks_bad_sources = $(call patched_copy,mark_queue_next_start,$(plover_top_RTL) $(SRAM_MODEL) \
    tb/plover_tb_lane.sv tb/plover_cases_tb.sv)

.PHONY: case-bad-cut-burst-marks
case-bad-cut-burst-marks: $(PATCHED)/mark_queue_next_start/patched
	$(call sim_check,cases_patched/cut_burst_marks, \
	    $(call own_bench_sim,$(reset_x_models),plover_cases_tb,$(cut_burst_marks_bad_sources),+case=cut_burst_marks), \
	    cases_bad_cut_burst_marks,CASE cut_burst_marks PASS,--expect tests/bench_cases/mark_queue_next_start.txt)

# DIRECTED CASES ON THE TOP'S FINAL NETLIST
# The cases of the fixes of releases 1.1 and 1.2 and the drift run on the final netlist of the top (TOP_BUILD),
# with the kit's cell models and the partitions as their RTL. The netlist gets probes for the signals inside the
# RTL's top that the cases read. A probe of a signal that no register holds reads as unknown, so a check that rests
# on one is a listed miss in tests/bench_cases/gate_misses.txt, with its row in signoff/pending, and every other
# check must pass. A listed check that passes again fails the target.
GATES := $(SIMS)/gates
gate_cases := two_sot_queue settings_hold sot_time_extend lane0_reset_sot lane_reset_sot
gate_misses := tests/bench_cases/gate_misses.txt
gate_sources = $(GATES)/netlist.v $(plover_lane_RTL) $(SRAM_MODEL) tb/plover_tb_lane.sv tb/plover_cases_tb.sv

$(GATES)/netlist.v: $$(BUILD)/$$(TOP_BUILD)/final.v scripts/gate_probes.py scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/gate_probes.py --netlist $< --kit $(CELL_MODELS) --rtl $(plover_lane_RTL) --models $(GATES)/cells.v \
	    --bench tb/plover_cases_tb.sv --out $@

.PHONY: cases-gates drift-gates $(addprefix case-gates-,$(gate_cases))
$(addprefix case-gates-,$(gate_cases)): case-gates-%: $(GATES)/netlist.v
	@mkdir -p $(GATES)/$*
	@status=0; ( $(call own_bench_sim,$(GATES)/cells.v,plover_cases_tb,$(gate_sources),+case=$* $(case_plusargs_$*)) ) \
	    > $(GATES)/$*/run.log 2>&1 || status=$$?; echo $$status > $(GATES)/$*/status

drift-gates: $(GATES)/netlist.v
	$(call sim_check,gates/drift, \
	    $(call bench_sim,$(GATES)/cells.v,$(GATES)/netlist.v $(plover_lane_RTL) $(SRAM_MODEL) tb/plover_tb_lane.sv \
	        tb/plover_tb.sv,+test=drift +period_ns=0.711),gates_drift,BENCH PASS,)

cases-gates: $(addprefix case-gates-,$(gate_cases)) drift-gates
	python3 scripts/cases_verdict.py --dir $(GATES) --cases $(gate_cases) --misses $(gate_misses)

include scripts/gating.mk
