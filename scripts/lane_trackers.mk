# PARTITION AT A TRACKER COUNT
# plover_lane alone with one line model. The sync sweep sends clean bursts at UI 7.5, 4.02, 15.0 and 5.0 with the
# sync moved in eighths of a sample over a lane cycle, and random traffic sends bursts at random rates, jitter,
# clock offsets and data. Every data bit, the SOT word's tag and the lock time are judged.
lane_bench_sources = $(1) tb/plover_tb_lane.sv tb/plover_lane_tb.sv
LANE_TRAFFIC_BURSTS ?= 200
LANE_TRAFFIC_SEED ?= 1
TRACKERS_LIST ?= 3 4 5 6 7 8 9 10

lane_sync_runs := $(addprefix lane-trackers-sync-,$(TRACKERS_LIST))
lane_traffic_runs := $(addprefix lane-trackers-traffic-,$(TRACKERS_LIST))

.PHONY: lane-trackers lane-trackers-bad lane-trackers-all $(lane_sync_runs) $(lane_traffic_runs)
lane-trackers:
	$(call sim_check,lane_trackers, \
	    $(call lane_bench_sim,$(reset_x_models),3,$(call lane_bench_sources,$(plover_lane_RTL)),+test=sync_sweep), \
	    lane_trackers,LANE_TRACKERS PASS,)

# The winner that lets every stand-in take an unlocked middle tracker's place at every tracker count, as before
# the quarter-UI rule, applied as a patch to a copy of the RTL. The sweep must fail on the bursts listed.
lane-trackers-bad: $(PATCHED)/winner_fallback/patched
	$(call sim_check,lane_trackers_bad, \
	    $(call lane_bench_sim,$(reset_x_models),3, \
	        $(call lane_bench_sources,$(call patched_copy,winner_fallback,$(plover_lane_RTL))),+test=sync_sweep), \
	    lane_trackers_bad,LANE_TRACKERS PASS,--expect tests/cases/lane_trackers_bad/expected.txt)

lane-trackers-all: $(lane_sync_runs) $(lane_traffic_runs)

$(lane_sync_runs): lane-trackers-sync-%:
	$(call sim_check,lane_trackers_sync_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(call lane_bench_sources,$(plover_lane_RTL)),+test=sync_sweep), \
	    lane_trackers_sync_$*,LANE_TRACKERS PASS,)

$(lane_traffic_runs): lane-trackers-traffic-%:
	$(call sim_check,lane_trackers_traffic_$*, \
	    $(call lane_bench_sim,$(reset_x_models),$*,$(call lane_bench_sources,$(plover_lane_RTL)), \
	        +test=random_traffic +bursts=$(LANE_TRAFFIC_BURSTS) +seed=$(LANE_TRAFFIC_SEED)), \
	    lane_trackers_traffic_$*,LANE_TRACKERS PASS,)
