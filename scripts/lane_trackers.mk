# PARTITION AT A TRACKER COUNT
# plover_lane alone with one line model. The sync sweep sends clean bursts at UI 7.5, 4.02, 15.0 and 5.0 with the
# sync moved in eighths of a sample over a lane cycle, and random traffic sends bursts at random rates, jitter,
# clock offsets and data. The jittered cases place single edges of listed bursts (tests/cases/lane_jitter/), and
# the jitter sweep sends bursts with half a sample of jitter on every edge at UI 4.5, 4.02, 5.0, 6.0 and 7.5. The
# fast sweep and the group cases (below) send bursts through the edge driver with uniform jitter on every edge, and
# the placed sweep with every edge placed just under half a sample off. Every data bit, the SOT word's tag and the
# lock time are judged.
lane_bench_sources = $(1) tb/plover_tb_lane.sv tb/plover_lane_tb.sv
LANE_TRAFFIC_BURSTS ?= 200
LANE_TRAFFIC_SEED ?= 1
# Random traffic draws each burst's jitter amplitude unless this pins it, in sixteenths of a sample.
LANE_TRAFFIC_JITTER ?=
# The jitter sweeps of lane-trackers-all send one other rate in place of the listed ones where this gives the UI
# field of TRACKER in hex, with LANE_JITTER_BURSTS bursts.
LANE_JITTER_UI ?=
LANE_JITTER_BURSTS ?= 1200
TRACKERS_LIST ?= 3 4 5 6 7 8 9 10

lane_sync_runs := $(addprefix lane-trackers-sync-,$(TRACKERS_LIST))
lane_traffic_runs := $(addprefix lane-trackers-traffic-,$(TRACKERS_LIST))
lane_jitter_runs := $(foreach test,cases sweep,$(addprefix lane-trackers-jitter-$(test)-,$(TRACKERS_LIST)))
lane_fast_runs := $(addprefix lane-trackers-fast-,$(TRACKERS_LIST))
lane_jitter_tests := lane-trackers-jitter-cases lane-trackers-jitter-sweep
lane_jitter_bad_tests := lane-trackers-jitter-bad-cases lane-trackers-jitter-bad-sweep

.PHONY: lane-trackers lane-trackers-sync lane-trackers-jitter lane-trackers-bad lane-trackers-jitter-bad \
    lane-trackers-all $(lane_jitter_tests) $(lane_jitter_bad_tests) $(lane_sync_runs) $(lane_traffic_runs) \
    $(lane_jitter_runs)
lane-trackers: lane-trackers-sync lane-trackers-jitter lane-trackers-fast lane-trackers-groups lane-trackers-placed

lane-trackers-sync:
	$(call sim_check,lane_trackers, \
	    $(call lane_bench_sim,$(reset_x_models),3,$(call lane_bench_sources,$(plover_lane_RTL)),+test=sync_sweep), \
	    lane_trackers,LANE_TRACKERS PASS,)

lane-trackers-jitter: $(lane_jitter_tests)

$(lane_jitter_tests): lane-trackers-jitter-%:
	$(call sim_check,lane_trackers_jitter_$*, \
	    $(call lane_bench_sim,$(reset_x_models),3,$(call lane_bench_sources,$(plover_lane_RTL)),+test=jitter_$*), \
	    lane_trackers_jitter_$*,LANE_TRACKERS PASS,$(call lane_listed,tests/cases/lane_jitter/listed_$*_3.txt))

# The winner that lets every stand-in take an unlocked middle tracker's place at every tracker count, as before
# the quarter-UI rule, applied as a patch to a copy of the RTL. The sweep must fail on the bursts listed.
lane-trackers-bad: $(PATCHED)/winner_fallback/patched
	$(call sim_check,lane_trackers_bad, \
	    $(call lane_bench_sim,$(reset_x_models),3, \
	        $(call lane_bench_sources,$(call patched_copy,winner_fallback,$(plover_lane_RTL))),+test=sync_sweep), \
	    lane_trackers_bad,LANE_TRACKERS PASS,--expect tests/cases/lane_trackers_bad/expected.txt)

# The winner whose other middle tracker never stands in below 4 trackers. The jittered cases and the jitter sweep
# must both fail on the bursts listed.
lane-trackers-jitter-bad: $(lane_jitter_bad_tests)

$(lane_jitter_bad_tests): lane-trackers-jitter-bad-%: $(PATCHED)/winner_no_pair/patched
	$(call sim_check,lane_trackers_jitter_bad_$*, \
	    $(call lane_bench_sim,$(reset_x_models),3, \
	        $(call lane_bench_sources,$(call patched_copy,winner_no_pair,$(plover_lane_RTL))),+test=jitter_$*), \
	    lane_trackers_jitter_bad_$*,LANE_TRACKERS PASS,--expect tests/cases/lane_trackers_jitter_bad/$*.txt)

lane-trackers-all: $(lane_sync_runs) $(lane_traffic_runs) $(lane_jitter_runs) $(lane_fast_runs)

$(lane_sync_runs): lane-trackers-sync-%:
	$(call sim_check,lane_trackers_sync_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(call lane_bench_sources,$(plover_lane_RTL)),+test=sync_sweep), \
	    lane_trackers_sync_$*,LANE_TRACKERS PASS,)

$(lane_traffic_runs): lane-trackers-traffic-%:
	$(call sim_check,lane_trackers_traffic_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(call lane_bench_sources,$(plover_lane_RTL)), \
	        +test=random_traffic +bursts=$(LANE_TRAFFIC_BURSTS) +seed=$(LANE_TRAFFIC_SEED) \
	        $(if $(LANE_TRAFFIC_JITTER),+jitter=$(LANE_TRAFFIC_JITTER))), \
	    lane_trackers_traffic_$*,LANE_TRACKERS PASS,)

$(lane_jitter_runs): lane-trackers-jitter-%:
	$(call sim_check,lane_trackers_jitter_$(subst -,_,$*), \
	    $(call lane_bench_sim,$(reset_x_models),$(lastword $(subst -, ,$*)),$(call lane_bench_sources,$(plover_lane_RTL)), \
	        +test=jitter_$(firstword $(subst -, ,$*)) \
	        $(if $(and $(LANE_JITTER_UI),$(filter sweep-%,$*)),+ui=$(LANE_JITTER_UI) +bursts=$(LANE_JITTER_BURSTS))), \
	    lane_trackers_jitter_$(subst -,_,$*),LANE_TRACKERS PASS, \
	    $(if $(LANE_JITTER_UI),,$(call lane_listed,tests/cases/lane_jitter/listed_$(subst -,_,$*).txt)))

# FAST RATES UNDER FULL JITTER
# The fast sweep at every count from 3 to 10 trackers: 900 bursts at UI 4.133 and 300 at each of UI 4.02, 4.25 and
# 4.5 through the edge driver, every edge moved by its own uniform draw of up to half a sample, with random sync places
# and data. Each count runs its own number of runs of 1,800 from its own seed, and 2 runs from seed 1 where it sets
# neither. At 3 and 4 trackers the runs include one that the balance choice loses, the rule below 8 trackers before
# the reference grid, and at 3 to 5 trackers one that the winner of tests/patches/winner_middle.patch loses.
# lane-trackers-fast-N runs it at any count of TRACKERS_LIST, from LANE_FAST_SEED and with LANE_FAST_RUNS runs where
# given, and LANE_FAST_UI (the UI field of TRACKER in hex) sends LANE_FAST_BURSTS bursts at one other rate.
LANE_FAST_RUNS ?=
LANE_FAST_SEED ?=
LANE_FAST_UI ?=
LANE_FAST_BURSTS ?= 1800
lane_fast_seed_3 := 39
lane_fast_runs_3 := 4
lane_fast_seed_4 := 35
lane_fast_runs_4 := 4
lane_fast_seed_5 := 28
lane_fast_sweep = +test=fast_sweep +seed=$(or $(LANE_FAST_SEED),$(lane_fast_seed_$(1)),1) \
    +runs=$(or $(LANE_FAST_RUNS),$(lane_fast_runs_$(1)),2) $(if $(LANE_FAST_UI),+ui=$(LANE_FAST_UI) +bursts=$(LANE_FAST_BURSTS))

.PHONY: lane-trackers-fast $(lane_fast_runs)
lane-trackers-fast: $(addprefix lane-trackers-fast-,3 4 5 6 7 8 9 10)

$(lane_fast_runs): lane-trackers-fast-%:
	$(call sim_check,lane_trackers_fast_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(call lane_bench_sources,$(plover_lane_RTL)),$(call lane_fast_sweep,$*)), \
	    lane_trackers_fast_$*,LANE_TRACKERS PASS,)

# GROUPS AT 6 AND 7 TRACKERS
# Pinned bursts of the fast sweep whose group has lost a tracker or taken in a late report from a later bit
# (tests/cases/lane_jitter/groups_N.txt), sent through the edge driver. The bench also fails a burst that no longer
# makes the group that its line names.
lane_group_runs := $(addprefix lane-trackers-groups-,6 7)

.PHONY: lane-trackers-groups lane-trackers-groups-probe-bad $(lane_group_runs)
lane-trackers-groups: $(lane_group_runs)

$(lane_group_runs): lane-trackers-groups-%:
	$(call sim_check,lane_trackers_groups_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(call lane_bench_sources,$(plover_lane_RTL)),+test=group_cases), \
	    lane_trackers_groups_$*,LANE_TRACKERS PASS,)

# The pinned bursts with their group kinds exchanged (tests/cases/lane_groups_probe_bad/), so that the bench's group
# check must fail each of them, whatever their data.
lane_group_probe_bad_runs := $(addprefix lane-trackers-groups-probe-bad-,6 7)

.PHONY: $(lane_group_probe_bad_runs)
lane-trackers-groups-probe-bad: $(lane_group_probe_bad_runs)

$(lane_group_probe_bad_runs): lane-trackers-groups-probe-bad-%:
	$(call sim_check,lane_trackers_groups_probe_bad_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(call lane_bench_sources,$(plover_lane_RTL)), \
	        +test=group_cases +cases=tests/cases/lane_groups_probe_bad/groups_$*.txt), \
	    lane_trackers_groups_probe_bad_$*,LANE_TRACKERS PASS,--expect tests/cases/lane_groups_probe_bad/expected_$*.txt)

# The delivered winner at every tracker count, the middle tracker by rank with its stand-ins. The fast sweep, the
# group cases and the placed sweep must fail on the bursts listed (tests/cases/lane_trackers_middle_bad/).
lane_middle_bad_runs := $(addprefix lane-trackers-middle-bad-fast-,3 4 5) $(addprefix lane-trackers-middle-bad-groups-,6 7) \
    $(addprefix lane-trackers-middle-bad-placed-,3 8)
lane_middle_bad_sources = $(call lane_bench_sources,$(call patched_copy,winner_middle,$(plover_lane_RTL)))

.PHONY: lane-trackers-middle-bad $(lane_middle_bad_runs)
lane-trackers-middle-bad: $(lane_middle_bad_runs)

$(filter lane-trackers-middle-bad-fast-%,$(lane_middle_bad_runs)): lane-trackers-middle-bad-fast-%: \
    $(PATCHED)/winner_middle/patched
	$(call sim_check,lane_trackers_middle_bad_fast_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(lane_middle_bad_sources),$(call lane_fast_sweep,$*)), \
	    lane_trackers_middle_bad_fast_$*,LANE_TRACKERS PASS,--expect tests/cases/lane_trackers_middle_bad/fast_$*.txt)

$(filter lane-trackers-middle-bad-groups-%,$(lane_middle_bad_runs)): lane-trackers-middle-bad-groups-%: \
    $(PATCHED)/winner_middle/patched
	$(call sim_check,lane_trackers_middle_bad_groups_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(lane_middle_bad_sources),+test=group_cases), \
	    lane_trackers_middle_bad_groups_$*,LANE_TRACKERS PASS,--expect tests/cases/lane_trackers_middle_bad/groups_$*.txt)

$(filter lane-trackers-middle-bad-placed-%,$(lane_middle_bad_runs)): lane-trackers-middle-bad-placed-%: \
    $(PATCHED)/winner_middle/patched
	$(call sim_check,lane_trackers_middle_bad_placed_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(lane_middle_bad_sources),+test=placed_sweep +seed=1), \
	    lane_trackers_middle_bad_placed_$*,LANE_TRACKERS PASS,--expect tests/cases/lane_trackers_middle_bad/placed_$*.txt)

# The balance choice below 8 trackers, which the reference grid replaced. The fast sweep at 3 and 4 trackers and the
# jittered cases at 3, 4 and 7 must fail on the bursts listed (tests/cases/lane_trackers_balance_bad/). At 7 trackers
# no seed of the fast sweep was found on which this choice fails.
lane_balance_bad_runs := $(addprefix lane-trackers-balance-bad-fast-,3 4) $(addprefix lane-trackers-balance-bad-cases-,3 4 7)
lane_balance_bad_sources = $(call lane_bench_sources,$(call patched_copy,winner_balance,$(plover_lane_RTL)))

.PHONY: lane-trackers-balance-bad $(lane_balance_bad_runs)
lane-trackers-balance-bad: $(lane_balance_bad_runs)

$(filter lane-trackers-balance-bad-fast-%,$(lane_balance_bad_runs)): lane-trackers-balance-bad-fast-%: \
    $(PATCHED)/winner_balance/patched
	$(call sim_check,lane_trackers_balance_bad_fast_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(lane_balance_bad_sources),$(call lane_fast_sweep,$*)), \
	    lane_trackers_balance_bad_fast_$*,LANE_TRACKERS PASS,--expect tests/cases/lane_trackers_balance_bad/fast_$*.txt)

$(filter lane-trackers-balance-bad-cases-%,$(lane_balance_bad_runs)): lane-trackers-balance-bad-cases-%: \
    $(PATCHED)/winner_balance/patched
	$(call sim_check,lane_trackers_balance_bad_cases_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(lane_balance_bad_sources),+test=jitter_cases), \
	    lane_trackers_balance_bad_cases_$*,LANE_TRACKERS PASS,--expect tests/cases/lane_trackers_balance_bad/cases_$*.txt)

# PLACED JITTER
# The placed sweep at every tracker count: 600 bursts at each of UI 4.02, 4.133 and 4.5 through the edge driver, every
# edge placed 0.499 sample off its ideal time, the sync's edges one way and the data edges in six patterns against
# them. Each run takes 1,800 bursts from LANE_PLACED_SEED. Where tests/cases/lane_trackers_placed/listed_N.txt
# exists, the run at N trackers from seed 1 passes only when its misses are exactly the ones listed there, and each
# list has its pending row.
LANE_PLACED_SEED ?= 1
lane_placed_runs := $(addprefix lane-trackers-placed-,$(TRACKERS_LIST))
lane_listed = $(if $(wildcard $(1)),--fail-line 'LANE_TRACKERS FAIL' --listed $(1))

.PHONY: lane-trackers-placed $(lane_placed_runs)
lane-trackers-placed: $(lane_placed_runs)

$(lane_placed_runs): lane-trackers-placed-%:
	$(call sim_check,lane_trackers_placed_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(call lane_bench_sources,$(plover_lane_RTL)), \
	        +test=placed_sweep +seed=$(LANE_PLACED_SEED)), \
	    lane_trackers_placed_$*,LANE_TRACKERS PASS, \
	    $(if $(filter 1,$(LANE_PLACED_SEED)),$(call lane_listed,tests/cases/lane_trackers_placed/listed_$*.txt)))

# A run's list, written from its last log: the start of each MISS line up to its first reason. Run it only for
# misses that are to stand as listed ones, and give each list its pending row.
lane_write_list = @mkdir -p $(dir $(3)) && { echo "\# Written by make $(1) from $(2)"; \
    grep '^MISS ' $(2) | sed -E 's/ of [0-9]+ received;.*//; s/;.*//'; } > $(3) && \
    echo "$(3) lists $$(grep -c '^MISS ' $(3))"

.PHONY: $(addprefix lane-trackers-placed-list-,$(TRACKERS_LIST)) $(addprefix lane-trackers-jitter-cases-list-,$(TRACKERS_LIST))
$(addprefix lane-trackers-placed-list-,$(TRACKERS_LIST)): lane-trackers-placed-list-%:
	$(call lane_write_list,$@,$(SIMS)/lane_trackers_placed_$*/run.log,tests/cases/lane_trackers_placed/listed_$*.txt)

$(addprefix lane-trackers-jitter-cases-list-,$(TRACKERS_LIST)): lane-trackers-jitter-cases-list-%:
	$(call lane_write_list,$@,$(SIMS)/lane_trackers_jitter_cases_$*/run.log,tests/cases/lane_jitter/listed_cases_$*.txt)

# A listed run must fail on a miss that is not listed, on a listed miss that did not occur and on a log without the
# bench's last line (recorded logs in tests/cases/lane_trackers_listed_bad/).
listed_bad := tests/cases/lane_trackers_listed_bad
listed_bad_verdict = python3 scripts/sims_verdict.py --name listed_bad --status 1 --log $(listed_bad)/$(1).log \
    --pass-line 'LANE_TRACKERS PASS' --fail-line 'LANE_TRACKERS FAIL' --listed $(listed_bad)/listed.txt

.PHONY: lane-trackers-listed-bad
lane-trackers-listed-bad:
	@mkdir -p $(SIMS)/lane_trackers_listed_bad
	! $(call listed_bad_verdict,changed) > $(SIMS)/lane_trackers_listed_bad/changed.txt
	grep -q '^MISS unlisted: MISS placed_sweep ui 4.020 burst 18 ' $(SIMS)/lane_trackers_listed_bad/changed.txt
	grep -q '^MISS listed miss did not occur, take it off the list: MISS placed_sweep ui 4.020 burst 6 ' \
	    $(SIMS)/lane_trackers_listed_bad/changed.txt
	! $(call listed_bad_verdict,cut) > $(SIMS)/lane_trackers_listed_bad/cut.txt
	grep -q '^MISS the run did not finish' $(SIMS)/lane_trackers_listed_bad/cut.txt
	$(call listed_bad_verdict,same) > $(SIMS)/lane_trackers_listed_bad/same.txt
