# PARTITION AT A TRACKER COUNT
# plover_lane alone with one line model. The sync sweep sends clean bursts at UI 7.5, 4.02, 15.0 and 5.0 with the
# sync moved in eighths of a sample over a lane cycle, and random traffic sends bursts at random rates, jitter,
# clock offsets and data. The jittered cases place single edges of listed bursts (tests/cases/lane_jitter/), and
# the jitter sweep sends bursts with half a sample of jitter on every edge at UI 4.5, 4.02, 5.0, 6.0 and 7.5. Every
# data bit, the SOT word's tag and the lock time are judged.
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
lane_jitter_tests := lane-trackers-jitter-cases lane-trackers-jitter-sweep
lane_jitter_bad_tests := lane-trackers-jitter-bad-cases lane-trackers-jitter-bad-sweep

.PHONY: lane-trackers lane-trackers-sync lane-trackers-jitter lane-trackers-bad lane-trackers-jitter-bad \
    lane-trackers-all $(lane_jitter_tests) $(lane_jitter_bad_tests) $(lane_sync_runs) $(lane_traffic_runs) \
    $(lane_jitter_runs)
lane-trackers: lane-trackers-sync lane-trackers-jitter

lane-trackers-sync:
	$(call sim_check,lane_trackers, \
	    $(call lane_bench_sim,$(reset_x_models),3,$(call lane_bench_sources,$(plover_lane_RTL)),+test=sync_sweep), \
	    lane_trackers,LANE_TRACKERS PASS,)

lane-trackers-jitter: $(lane_jitter_tests)

$(lane_jitter_tests): lane-trackers-jitter-%:
	$(call sim_check,lane_trackers_jitter_$*, \
	    $(call lane_bench_sim,$(reset_x_models),3,$(call lane_bench_sources,$(plover_lane_RTL)),+test=jitter_$*), \
	    lane_trackers_jitter_$*,LANE_TRACKERS PASS,)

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

lane-trackers-all: $(lane_sync_runs) $(lane_traffic_runs) $(lane_jitter_runs)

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
	    lane_trackers_jitter_$(subst -,_,$*),LANE_TRACKERS PASS,)

# FAST RATES UNDER FULL JITTER
# The jitter sweep at UI 4.133 (5.4 Gb/s) at 3, 4 and 5 trackers, where the winner chosen at the sync, locked, can
# start near the bit edge and give wrong first bits. It fails on the delivered RTL and stands in signoff/pending as a
# listed miss, so it runs in make signoff and not in CI.
lane_fast_runs := $(addprefix lane-trackers-fast-,3 4 5)

.PHONY: lane-trackers-fast $(lane_fast_runs)
lane-trackers-fast: $(lane_fast_runs)

$(lane_fast_runs): lane-trackers-fast-%:
	$(call sim_check,lane_trackers_fast_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(call lane_bench_sources,$(plover_lane_RTL)), \
	        +test=jitter_sweep +ui=422 +bursts=1200),lane_trackers_fast_$*,LANE_TRACKERS PASS,)
