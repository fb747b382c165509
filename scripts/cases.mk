# DIRECTED CASES
# Review rows, interface collisions and weaknesses that the main bench does not reach, one simulation a case
# (tb/plover_cases_tb.sv). 'make cases' fails when any check fails or a case cannot run, and 'make cases-listed'
# also passes when the only failures are the listed misses in tests/bench_cases/misses.txt, each with its row in
# signoff/pending, and fails when a listed check passes again.
bench_cases := f4_window f5_core_reset counters counter_timing control_protocol control_lanes control_mid_burst \
    lane_stop two_sot_queue trigger_gave_up shift_clocks tracker_collide lp_exit_pending config_reset \
    config_behind_read settings_hold lane0_reset_sot lane_reset_sot deskew_tag_wrap sot_time_extend
# CASES_SOURCE names the folder that holds rtl/ and tb/, so the ECO's patched copy runs the same cases. That copy
# is judged by 'make cases-listed CASES_MISSES=tests/bench_cases/misses_eco.txt', since release 1.0's listed misses
# pass there.
CASES_SOURCE ?= .
cases_sources := $(addprefix $(CASES_SOURCE)/,$(plover_top_RTL) $(SRAM_MODEL) tb/plover_tb_lane.sv \
    tb/plover_cases_tb.sv)
CASES_MISSES ?= tests/bench_cases/misses.txt

# The per-lane reset sweep runs about 1,500 trials, past the bench's watchdog of 2 ms.
case_plusargs_lane_reset_sot := +timeout_us=20000

# Runs one case and keeps its log and exit code, and the verdict is judged apart.
define case_run
	@mkdir -p $(SIMS)/$(1)/$(2)
	@status=0; ( $(call own_bench_sim,$(reset_x_models),plover_cases_tb,$(cases_sources),+case=$(2) $(3)) ) \
	    > $(SIMS)/$(1)/$(2)/run.log 2>&1 || status=$$?; echo $$status > $(SIMS)/$(1)/$(2)/status
endef

.PHONY: cases cases-listed cases-bad cases-runs cases-bad-runs
.PHONY: $(addprefix case-run-,$(bench_cases)) $(addprefix case-bad-run-,$(bench_cases)) $(addprefix cases-,$(bench_cases))

$(addprefix case-run-,$(bench_cases)): case-run-%:
	$(call case_run,cases,$*,$(case_plusargs_$*))

# Every check compares against a broken expectation, so each one is seen to fail.
$(addprefix case-bad-run-,$(bench_cases)): case-bad-run-%:
	$(call case_run,cases_bad,$*,+bad_expect $(case_plusargs_$*))

cases-runs: $(addprefix case-run-,$(bench_cases))
cases-bad-runs: $(addprefix case-bad-run-,$(bench_cases))

cases: cases-runs
	python3 scripts/cases_verdict.py --dir $(SIMS)/cases --cases $(bench_cases)

cases-listed: cases-runs
	python3 scripts/cases_verdict.py --dir $(SIMS)/cases --cases $(bench_cases) --misses $(CASES_MISSES)

$(addprefix cases-,$(bench_cases)): cases-%: case-run-%
	python3 scripts/cases_verdict.py --dir $(SIMS)/cases --cases $*

# Each check must fail in the normal run or in the run with broken expectations, and two cases also run with a
# DUT bit forced: the stream path's window clamp at 240 samples, and no settings send after a core reset. The
# verdict itself must fail on a recorded run with a failing check, and on a case that did not run.
cases-bad: cases-runs cases-bad-runs case-bad-f4-window case-bad-f5-send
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

# DIRECTED CASES OF RELEASE 1.2
# Every directed case on the copy with eco/01 to 05, in a make of its own and judged by its own list of misses.
.PHONY: cases-eco2
cases-eco2: $$(ECO2_SRC)/patched
	$(MAKE) --no-print-directory CASES_SOURCE=$(ECO2_SRC) SIMS=$(SIMS)/eco2_rtl \
	    CASES_MISSES=tests/bench_cases/misses_eco2.txt cases-listed

# The two lane reset cases and the drift run on release 1.2's final netlist, with the kit's cell models and
# the partitions as their patched RTL. The netlist gets the probes of the release 1.1 cases (scripts/gate_probes.py),
# and a check that rests on a signal that no register holds is a listed miss.
ECO2_GATES := $(SIMS)/eco2_gates
eco2_gate_cases := lane0_reset_sot lane_reset_sot
eco2_gate_misses := tests/bench_cases/eco2_gate_misses.txt
eco2_gate_sources = $(ECO2_GATES)/netlist.v $(eco2_lane_RTL) $(ECO2_SRC)/$(SRAM_MODEL) $(ECO2_SRC)/tb/plover_tb_lane.sv \
    $(ECO2_SRC)/tb/plover_cases_tb.sv

$(ECO2_GATES)/netlist.v: $$(ECO2_TOP)/final.v $$(ECO2_SRC)/patched scripts/gate_probes.py scripts/scan_shift.py
	@mkdir -p $(@D)
	python3 scripts/gate_probes.py --netlist $< --kit $(CELL_MODELS) --models $(ECO2_GATES)/cells.v \
	    --bench $(ECO2_SRC)/tb/plover_cases_tb.sv --out $@

.PHONY: cases-eco2-gates drift-eco2-gates $(addprefix case-eco2-gates-,$(eco2_gate_cases))
$(addprefix case-eco2-gates-,$(eco2_gate_cases)): case-eco2-gates-%: $(ECO2_GATES)/netlist.v
	@mkdir -p $(ECO2_GATES)/$*
	@status=0; ( $(call own_bench_sim,$(ECO2_GATES)/cells.v,plover_cases_tb,$(eco2_gate_sources), \
	    +case=$* $(case_plusargs_$*)) ) > $(ECO2_GATES)/$*/run.log 2>&1 || status=$$?; \
	    echo $$status > $(ECO2_GATES)/$*/status

drift-eco2-gates: $(ECO2_GATES)/netlist.v
	$(call sim_check,eco2_gates/drift, \
	    $(call bench_sim,$(ECO2_GATES)/cells.v,$(ECO2_GATES)/netlist.v $(eco2_lane_RTL) $(ECO2_SRC)/$(SRAM_MODEL) \
	        $(ECO2_SRC)/tb/plover_tb_lane.sv $(ECO2_SRC)/tb/plover_tb.sv,+test=drift +period_ns=0.711), \
	    eco2_gates_drift,BENCH PASS,)

cases-eco2-gates: $(addprefix case-eco2-gates-,$(eco2_gate_cases)) drift-eco2-gates
	python3 scripts/cases_verdict.py --dir $(ECO2_GATES) --cases $(eco2_gate_cases) --misses $(eco2_gate_misses)
