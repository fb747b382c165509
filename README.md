# Plover-CDR

Plover-CDR is the MIPI D-PHY data-lane clock recovery and protocol trigger block of an oscilloscope's acquisition
ASIC. When only the data lanes of a four-lane link are probed, it recovers bit timing from each lane's oversampled
comparator stream (16 samples a cycle at 22.5 GS/s), decodes CSI-2 or DSI packets and triggers on masked header
matches. It is built in ASAP7 at 1.406 GHz as four hardened lane partitions (`plover_lane`, ten trackers each) under a
top level (`plover_top`) with eight two-port SRAMs as deskew FIFOs.

![Routed top level of run 21 (built at commit a7f2c1f): four gated lane partitions on the west edge, SRAM pairs and packet logic in the east strip](doc/plover_top_routed.png)

Release 1.3 is a power recovery of both levels by clock gating, at release 1.2's function. The partition draws 5.44 mW
on the sign-off workload in place of 26.27 mW, and the top 67.46 mW in place of 161.67 mW, of which its own logic
16.37 mW in place of 27.25 mW. Every power goal is met. Release 1.3 is not signed off: sign-off's mutant check misses
its bar at both levels (22 and 23 of 30 caught, bar 26), the top's levels check fails on the partition's verdict, and
the project's flat clock check misses insertion and skew in `shift` at SS by 2.7 and 5.8 ps (Release 1.3 below). Every
other group of sign-off and every other own check passed in official run 18.

Release 1.3 starts from release 1.2's RTL: the five patches of release 1.2's functional ECO are folded into rtl/ and
tb/plover_cases_tb.sv, and the equivalence check proves the folded RTL equal to release 1.2's synthesized 01 to 05
copy. `make signoff` builds and signs off two levels, `plover_lane` and `plover_top`, both from the newest RTL. The ECO
configurations and patches of releases 1.1 and 1.2 have left the tree, since their release commit holds them, and the
functional ECO stage stays for a later ECO on this revision's database. Release 1.2 is signed off (Release 1.2 below).

After release 1.3's candidate the winner, the stream path at a cut and the mark queue's bound were worked on, and run
21 signed off both levels again, on the layouts that make builds from commit `9bb7672` (Targets and results below). The winner below 8 trackers changed after that
(commits `5c7d790` and `e5d1817`); the delivered partition's synthesized netlist is unchanged by it, so make builds the
same layouts:

- The winner (specification, Winner and lock). With 3 to 7 trackers a group that lost a tracker under jitter, or took
  in one that found the sync pattern on a later bit, moved the middle by up to half a UI, and where the sync's three
  edges moved one way by half a sample and the data edges the other way, the data's eye lay up to a sample off the
  sync's, where the group forms. The first data bits after the sync came out wrong at every tracker count. In every
  such burst seen some group member had all bits right, so the loss is one of choice. Below 8 trackers a reference
  grid (`lane_edge_grid`), placed on the sync's first edge at the configured UI, now bounds the eye by the latest and
  the earliest edge against it, and the group member whose reported centre lies nearest to that eye centre wins, in a
  second `RANK` cycle as before. The balance choice that it replaces (commits `3e7b91f`, `86626da` and `639c3f2`) and
  the trackers' balance sums are gone. From 8 trackers on the same choice lost no data bit either, but its netlist
  filled 68.2% or more of the partition's outline against the floorplan's 64%, so there the rule is release 1.3's: make
  synth-lane at 10 trackers gives official run 20's netlist byte for byte (md5 `c03099a9df34ea56c5c4b6a2b4dac538`),
  the equivalence check proves the RTL equal to it, make rebuilds none of its stages, and its layout is official run
  20's. The losses from 8 trackers on stay listed misses (What is closed and what is open).
- The stream path at a cut (specification, Stream path). A lane reset or an overflow stop in a released burst flushed
  the bytes still in byte assembly, so packets that lay wholly before the cut were lost. The cut word now ends its
  lane's share of the burst as an EOT word does, every packet before the cut leaves whole, and the packet of the cut
  ends with `out_error` (commit `9713af8`, directed cases `reset_cut_packets` and `overflow_cut_packets`, run record
  Stream path at a cut).
- The mark queue's bound (specification, Trigger marks). A burst that the trigger path gave up and the stream path
  kept, held at the output through the next burst, gave its packets past the last result the next burst's results.
  Each burst's results now begin on a group of four queue entries with a start flag, the open group is filled with
  zeros when the next SOT word is stored, and the reader stops at the next start flag, so those packets carry
  `out_trigger` 0 (commit `6995035`, directed case `cut_burst_marks`, run record Mark queue bound at the next burst).
  The top's netlist changed, and its layout was built anew (commit `a7f2c1f`); its configuration inputs now meet hold
  in sign-off, in the flow's timing ECO and in the project's flat timing.

## Releases

| release | commit | top database | how to rebuild |
|---|---|---|---|
| 1.0 | `eca119a`, layout built from `b5cc85f` | `plover_top`, from the RTL | `make -k -j3 THREADS=8 RELEASE=1 signoff` on `0d623c7`, whose `plover_top` is release 1.0's top |
| 1.1 | `eab1dba` | `plover_top_eco`, a functional ECO on release 1.0's routed top | the same command on `0d623c7` |
| 1.2 | `0d623c7` | `plover_top_eco2`, a second functional ECO on release 1.1's | the same command on `0d623c7` |
| 1.3, candidate, not signed off | `dcd17a2`, official run 18 | `plover_top`, from the folded RTL with clock gating | `make -k -j3 THREADS=8 RELEASE=1 signoff` on `dcd17a2`; later commits keep the top's pins (`12e859f`) |
| after 1.3, not signed off | `dd3ff83`, official run 20 | `plover_top`, from the RTL with the stream path's change at a cut | `make -k -j3 THREADS=8 RELEASE=1 signoff` on `dd3ff83` |
| after 1.3, not signed off | `9bb7672`, run 21 | `plover_top`, from the RTL with the mark queue's bound; the partition unchanged | `make -k signoff` on this README's commit, which builds the same layouts |

Commit `0d623c7` builds all three earlier releases. Its `make signoff` builds release 1.0's partition and top from the
RTL and both ECOs on that top, and signs off all four. In official run 17 on that commit, release 1.0's top and
release 1.1's ECO came out equal byte for byte to official run 16's (`final.def`, `final.v`), and run 16's release
1.0 top equal to official run 15's. The sign-off bench of `0d623c7` equals the locked testbench. The commits of
releases 1.0 and 1.1 hold an earlier tb/plover_tb_lane.sv, so sign-off's lock group fails there today. Rebuild those
releases from `0d623c7`.

## Targets and results

The figures are run 21: sign-off's runs of `make -k signoff-lane signoff-top RECORD=1 THREADS=8` on the layouts that
make builds from commit `9bb7672` and from this README's commit alike (out folders build/signoff/plover_lane and
plover_top), and the project's own checks
run by make on the same build at commit `3658e02` (build/checks, build/port_timing, build/view_timing and build/sims;
`make cases-gates` again at `43b33ec`, after its probe fix). The partition's netlist and layout are official run 20's,
byte for byte, and the top was built at `a7f2c1f` from the top RTL that is still current. Slack is at every mode and
corner with 5% OCV and the parasitics that sign-off extracts. Release 1.3's candidate figures are in its section
below.

| target | limit | plover_lane | plover_top |
|---|---|---|---|
| power on the workload, typical corner | 12.0 mW partition, 100.0 mW top, 21.0 mW top's own logic | 5.44 mW | 67.18 mW, own logic 16.09 mW, each partition at 5.44 mW and the SRAMs at their Liberty figures |
| setup slack (sign-off) | >= 0 | +8.83 ps | +23.75 ps (+13.2 in official run 20) |
| hold slack (sign-off) | >= 0 | +5.23 ps | +4.05 ps (+1.55) |
| flat setup and hold across both levels | >= 0 | | setup +2.1 ps at SS in `func`; hold +6.5 ps at SS and +7.4 ps at FF in `func`, +10.4 and +7.4 ps in `shift` |
| clock insertion, latest sink, every gated sink measured | <= 640 ps | 613.1 ps flat | `core_clk` 608.5, `lane_clk` 613.2 ps, `test_clk` 626.5 ps in `shift` at SS |
| skew within a domain | <= 120 ps | 64.9 ps flat | `core_clk` 106.2, `lane_clk` 64.9 ps; `test_clk` **125.3 ps** in `shift` at SS |
| Gray buses, bit spread and delay | <= 100 ps, <= 500 ps | | `tb_gray` 67.2 and 283.7 ps into `u_lane3`, elastic pointers 65.7 and 286.2 ps |
| static IR drop | 0.5% partition, 2.5% top | 0.12% | ir group passed |
| utilization, routed | 68% partition, 62% top region | 67.8% | 61.6% of 17,051 um2 |
| SLVT share | <= 28% | 14.4% | 7.5% (12.6% over all levels) |
| cells | 56,000 a partition, 36,000 top | 39,949 placed, 36,361 synthesized | 53,838 placed, 38,722 synthesized |
| port timing against the neighbours' clock, SS, TT and FF | no miss | pass | pass at every port |
| the top's Liberty views against flat timing | within 5 ps | | 3.3 ps at most |
| line rate, sustained workload | >= 18.0 Gb/s | | 18.0 Gb/s |
| trigger latency | <= 40 core cycles + deskew hold | | 29.1 cycles |
| line and branch coverage | >= 90% | coverage group passed | coverage group passed |
| mutants caught, whole draw and control logic | 26 of 30, 14 of 20 | **22 of 30**, 16 of 20 | **22 of 30**, 16 of 20 |
| lock time at the lane, 10 trackers | <= 48 UI | 36.6 UI worst in `make lock-scan` | |

The figures in bold miss their limits. Sign-off gives `SIGNOFF OPEN` (not signed off) at both levels: the partition
passes 26 groups and leaves only the mutant bar open, the top passes 27 and leaves the mutant bar and the levels check
(on the partition's verdict) open, each under its row in signoff/pending. The record run wrote the top's figures to
runs/signoff.csv; the partition's were unchanged. The directed cases pass (28 cases, `make cases`), the gate cases
pass with their listed misses (`make cases-gates`), and the partition's sweeps pass, with listed misses from 8
trackers on only (`make lane-trackers` on `c596ed1`). The own checks passed but for the flat clock check's `test_clk`
skew (What is closed and what is open, below). CI passed on a clean clone of `5fac915` with an empty HOME in 2,549 s; the sign-off command's mutant
check there caught 22 of 30 at both levels, as in run 21.

## What is closed and what is open

Closed: the RTL of both levels with release 1.2's function and clock gating, the reference model, the top-level
testbench (12 runs), the extra bench and the directed cases, the per-mode constraints, synthesis and equivalence of
the synthesized and final netlists, floorplan, power grid, placement, scan, clock trees through the gates, routing
without router violations, the timing ECO stage timed on sign-off's parasitics, GDS and the hand-off views of both
levels, the port timing against the neighbours' clock at every corner, the top's views against flat timing, and the
project's checks of Gray buses, flat timing, SLVT share, utilization, floorplan and scan targets, scan shift, reset and
lock time. Release 1.3 adds the clock gating of both levels, its own check of the trackers' gating (`make
gating-check`), and the power goals, met at both levels. Since then the winner below 8 trackers, under random and
placed jitter, the stream path at a cut and the mark queue's bound are mended, each with tests that failed before the
change, and the top's layout was built again (run 21).

Open:

- Sign-off's mutant check catches 22 of 30 in the partition and 22 of 30 in the top in run 21, against 26 (row
  `mutants:all`); the control draws pass (16 of 20 at both levels). The top's survivors are 0, 13, 15, 16, 19, 22, 23
  and 25 in the whole draw, and 93, 94, 100 and 103 in the control draw. 100 (the mark queue's `region_recorded` reset
  to 1) is new with the mark queue's bound, and 103 (`top_deskew.sv`, a time word inside a burst popped instead of kept)
  is the class of official run 20's 101. No project test catches 22, 100 and 103 yet. The gates added mutation points
  that only move the cycles in which a gate passes the clock, which no output shows and sign-off's proof left undecided,
  and the gated RTL drew function survivors that the locked testbench does not observe. The project's own checks catch
  twelve of the survivors (`make mutant-survivors`, run record Mutant survivors of release 1.3), and the rest are listed
  weaknesses. At a release sign-off counts the locked testbench alone, which does not change, and the draw is not
  changed. The top's levels check stays open on the partition's verdict.
- The project's flat clock check misses `test_clk` skew in `shift` at SS on run 21's top: 125.3 ps against 120 ps
  (row `check-clocks`; 122.1 ps on official run 20's). Insertion is met (626.5 ps), and `core_clk` skew in `func`
  reads 106.2 ps, behind a late gated branch whose cells are already the fastest flavour (run record Clock trees
  through the clock gates).
- The checks `settings_hold.no_room_reached`, `sot_time_extend.step16_reached`, `wrap24_reached` and `wrap48_reached`,
  and the nine queue checks of `two_sot_queue`, read signals inside the top that no register of the top's final
  netlist holds, so they cannot pass in gate simulation (`make cases-gates`, rows `gates:*`). The cases' RTL runs
  judge them. The gate cases had stopped in elaboration since commit `350b846`, official run 20 included, until the
  probe generator learnt arrays of generate blocks (`43b33ec`, run record Directed cases).
- From 8 trackers on, the delivered 10 included, jitter that pushes the sync's edges to one side by half a sample and
  the data edges the other way still gives wrong data bits or a late lock: the placed sweep (seed 1) loses 17, 3 and 1
  of 1,800 bursts at 8, 9 and 10 trackers, and the jittered cases min3 and min8 fail at 8. Both stand as listed
  misses, which the runs must meet exactly (rows `lane-trackers-placed` and `lane-trackers-jitter-cases`, lists in
  tests/cases/lane_trackers_placed/ and tests/cases/lane_jitter/, design review W11). The placed sweep of the run
  record Winner under placed jitter, 18,000 bursts a count, gives wrong data bits in 10 and a lock later than 48 UI
  in 7 at the delivered 10 trackers. The choice by the reference grid that mends this below 8 trackers does not fit
  the partition's outline from 8 on (run record Winner by a reference grid).
- Below 8 trackers the lane pipeline takes 10 lane cycles from the sample word to the elastic buffer write, and the
  trigger path with the header backlog at most 39 core cycles, one more than the 9 and 38 that the specification gave
  before the balance choice, since the choice there is made in a second `RANK` cycle with a fifth delay stage, as the
  choice by the reference grid still is (specification, Latency, Trigger). From 8 trackers on, the delivered 10
  included, the figures are 9 and 38, and requirement item 9 (40 core cycles plus the deskew hold) is met at every
  count.

Weaknesses listed in the records:

- The locked testbench judges data and not cycles, so a gating fault that keeps the data right passes it. The gating
  check covers the trackers only. The top's gates are covered by the bench's data checks, and the gates of the byte
  assemblers and the error counters change no output when held open (specification, Power, Top).
- Ten mutant survivors have no test that catches them: partition 1, 10, 15, 23, 91, 100 and 102, and top 93, 94 and
  107 (run record Mutant survivors of release 1.3).
- A stopped core clock drops lane 0's end-of-burst word in the elastic buffer, and nothing tells the top, so the burst
  after it came out with one packet too many. A stopped core clock is outside the specification.
- From 8 trackers on, the delivered 10 included, the stand-ins' starts leave out the centre estimate's own error and
  groups that lost a tracker. With the lock flags forced, a stand-in that the rule allows started 0.13 sample from
  the bit edge at 8 trackers and UI 4.02. No run with the flags that the loops set has shown it (design review,
  Winner stand-ins, W2 and W3).
- An overflowing lane's store can take one word after a refused one in the two cycles before the stop; within the link
  timing that word can only be an EOT word after trailer, so no packet changes (design review, weaknesses).
- The lockstep run of the gated partition against release 1.2's was made once outside make.
- `given_up_sot` tells release 1.1's head valid logic of trigger lanes 2 and 3 from release 1.2's only with the next
  burst at a link timing outside the specification's.
- The row of the interface note for an early lane that is ready again in the trigger path's first running cycle was
  not reached at the specification's timing, and `lane_reset_sot` leaves the deskew error count unjudged in the
  trials where it depends on the stream path's pipeline.
- The window check modulo 2^48 can misorder SOT words stored on either side of a hold of the stream path whose length
  modulo 3.47 hours falls between about 1.74 and 3.47 hours (interface note, collisions). It has no directed case.
- Narrow margins: the partition's utilization (67.8% against 68%) and the top's flat skew (106.2 ps in `func`
  against 120 ps).

## Using the repository

- `make ci` is the test command, run by .ci/run. It runs the sign-off command's lock, design, bench, coverage and
  mutant checks on both levels beside the flow of both levels through detailed routing with the proofs, the project's
  own checks and simulations, and `make cases` (What CI runs and what only `make signoff` runs, below).
- `make -k signoff` builds both levels to GDS from a clean checkout and runs the sign-off command on `plover_lane` and
  then on `plover_top`. Beside those runs go the project's own checks on the routed levels, the simulations, the
  directed cases on the RTL (`make cases`) and on the top's final netlist (`make cases-gates`), the trackers' gating
  check beside every bench run and directed case, and the checks that catch the mutant survivors. The run ends by
  gathering the hand-off package, and `make handoff` gathers it again. `RELEASE=1` applies sign-off's release bars,
  and `RECORD=1` writes its figures to runs/signoff.csv in a run of its own. `make integration-tables` writes the tables
  of doc/integration.rst from the package. `make help` lists the stage targets. Results go to build/.
- `make cases` runs the directed cases on the RTL and fails on any failing check that tests/bench_cases/misses.txt does
  not list, and on a listed check that passes again. `make cases-gates` runs five of them
  and the drift run on the top's final netlist, where the checks listed in tests/bench_cases/gate_misses.txt read
  probes of signals that no register holds.
- `make gating-check` runs the trackers' gating check beside the bench's workload and drift runs and prints the gated
  tracker-cycles, `make gating-runs` and `make gating-cases` beside every bench run and directed case, and `make
  gating-check-bad` holds the tracker gates open and shut. `make mutant-survivors` reruns the own check that catches
  each survivor of sign-off's mutant draw (tests/mutants/).
- `make lane-trackers` runs the partition alone at 3 trackers on clean bursts at UI 7.5, 4.02, 15.0 and 5.0 with the
  sync moved in eighths of a sample over a lane cycle, on the jittered bursts of tests/cases/lane_jitter/ with single
  edges placed, and on 2,400 bursts with half a sample of jitter on every edge at UI 4.5, 4.02, 5.0, 6.0 and 7.5. It
  also runs the fast sweep at every count from 3 to 10 (`make lane-trackers-fast`, 7,200 bursts at 3 and 4 trackers
  and 3,600 at 5 to 10, at UI 4.02 to 4.5 with uniform jitter of up to half a sample on every edge), the group cases at
  6 and 7 trackers (`make
  lane-trackers-groups`), bursts whose group lost a tracker or took in a late report, and the placed sweep at every
  count from 3 to 10 (`make lane-trackers-placed`, 1,800 bursts a count at UI 4.02, 4.133 and 4.5 with every edge placed
  0.499 sample off in six patterns). Every data bit, the SOT word's tag and the lock time are judged. A run of the
  placed sweep or of the jittered cases that has a list of misses (tests/cases/lane_trackers_placed/listed_N.txt and
  tests/cases/lane_jitter/listed_cases_N.txt, written from a run's log by `make lane-trackers-placed-list-N` and `make
  lane-trackers-jitter-cases-list-N`) passes only when its misses are exactly the listed ones, each list has its pending
  row, and `make lane-trackers-listed-bad` must fail the check on a miss that is not listed, a listed miss that did not
  occur and a run cut short. The failing cases: `make lane-trackers-bad` must fail the clean sweep on the middle rule
  with every stand-in taken at every tracker count, `make lane-trackers-jitter-bad` the jittered bursts and the jitter
  sweep on the middle rule whose other middle tracker never stands in below 4 trackers, `make lane-trackers-middle-bad`
  the fast sweep, the group cases and the placed sweep at 3 and 8 trackers on the rule of release 1.3's candidate, `make
  lane-trackers-balance-bad` the fast sweep at 3 and 4 trackers and the jittered cases at 3, 4 and 7 on the balance
  choice that the reference grid replaced below 8 trackers, and `make lane-trackers-groups-probe-bad` the bench's
  group check. `make lane-trackers-all` runs the sweeps, the jittered
  cases and random traffic (`LANE_TRAFFIC_BURSTS`, 200 by default) at every count of `TRACKERS_LIST`, 3 to 10 by
  default, outside CI.
- The functional ECO stage (`flow/eco_function.tcl`, scripts/eco.mk, scripts/eco_cones.py and scripts/eco_frozen.py)
  defines no level in this revision. scripts/eco.mk says how a level is added, and `TOP_BUILD` and `HANDOFF_TOP` then
  point the top's checks and the package at its database. The stage applies its patches with `patch`, and its cone
  finder needs the `z3` solver.
- runs/config_input_hold_slvt.patch is a change of the top's ECO stage that makes the configuration port registers
  SLVT. It was tried on official run 20's top and on the top of `a7c0d8a` (run record Hold at the configuration
  inputs), applies with `git apply` on `a7c0d8a` and later, and is not in the flow or in CI, since run 21's top meets
  hold at those inputs without it.
- The sign-off command `signoff` is a tool the project needs, configured in signoff/. Only its `SIGNOFF PASS` signs a
  level off.
- The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in
  tools/README.rst.

### What CI runs and what only `make signoff` runs

`make ci` runs two makes side by side. The first runs the sign-off command's lock, design, bench, coverage and mutant
groups on `plover_lane` and `plover_top` on its own share of the cores (`CI_SIGNOFF_THREADS`). The second
(`make ci-rest`, two targets at a time) runs:

- the flow at full size, the partition and the top through detailed routing and the timing ECO, with the proof of
  each level's synthesized and final netlists and of the partition's clocked one (`make ci-flow`);
- sign-off's early checks on the placed layouts, the floorplan and scan targets, the port timing's failing case, the
  scan shift of the placed netlists, the four-state reset, the lock scan, the partition's sweeps at 3 to 10 trackers,
  the long stall, the extra resets and the sample-word copies, each with its failing case;
- the directed cases on the RTL (`make cases`), the failing cases of every check, and the gate on every stage's
  figures against signoff/pending (`make ci-gate`);
- the trackers' gating check with its bad copies, the four-state reset's bad gate, and the mutant survivors' checks
  with their bad list.

Only `make signoff` runs the sign-off command's whole runs on `plover_lane` and `plover_top`, one after the other; the
GDS and views of both levels; the project's checks of the routed levels (insertion and skew, Gray buses, flat timing,
SLVT share, utilization), the port timing at every corner and the top's views against flat timing; scan shift through
every chain of the final netlists; the four-state reset on the top's final netlist (`make reset-x-final`); the directed
cases and the drift run on the top's final netlist (`make cases-gates`); and the hand-off package. It also runs the
four-state reset, the lock scan, the partition's sweeps, the long stall, the extra resets and the directed cases on
the RTL, as CI does.

## Release 1.3

Release 1.3's candidate is commit `dcd17a2`. It has release 1.2's function and gates the clocks of both levels
(specification, Power). The partition has 29 gates: one on each tracker, which is clocked in a seed window at the LP
exit and from the burst's start to the choice and then only as the winner, one on each pair of sample copies, and the
rest on the winner's rank registers, the elastic buffer's words and output, the packer and the settings. Its 20
constant registers are gone. The top has 211 gates in front of the configuration registers, the mark queue, the
trigger path's queues and tag ring, the stream path's byte buffers, the byte assemblers, the FIFOs' head words and the
output beats. Every gate is `plover_icg` with its test enable on `scan_en`, and every enable comes from registers of
its own clock. The Power section derives each measure's saving from official run 17's per-instance power before any
RTL change (run record Power of release 1.2). A reviewer with only the requirements, the specification and release
1.2's RTL worked cases through it and found eight faults (design review, Release 1.3 power, P1 to P8), one of them
serious at the budget, which moved the trigger path's assembler inputs back to the free clock. The trees are built
through the gates (run record Clock trees through the clock gates), and the gating of the trackers has its own check
(`make gating-check`, run record Tracker gating check).

The goals were committed at `7bdec35` before the revision's first layout and were not changed after it. Sign-off then
recorded the new figures with `--record` in runs of their own (commit `dcd17a2`), and official run 18 ran `make -k -j3
THREADS=8 RELEASE=1 signoff` from a fresh clone of `dcd17a2` with an empty build folder, in 3,810 s (64 minutes for
the two levels; release 1.2's four sign-off runs took 123). It exited 2. `make handoff` on its build then gathered the
package (58 of 58 files, `HANDOFF PASS`), which doc/integration.rst's tables come from.

| level | verdict | groups | setup | hold | power |
|---|---|---|---|---|---|
| plover_lane | `SIGNOFF FAIL`, not passed: mutants | 27 of 28 | +8.83 ps (+1.1 in 1.2) | +5.23 ps (+1.2) | 5.44 mW (26.27), goal 12.0 |
| plover_top | `SIGNOFF FAIL`, not passed: mutants, levels | 28 of 30 | +28.2 ps (+2.89) | +6.86 ps (+1.92) | 67.46 mW (161.67), goal 100.0; own logic 16.37 mW (27.25), goal 21.0 |

Every other group passed at both levels, the goals and the record included. The project's own checks in the same run
passed but for these:

- The flat clock check (`make check-clocks`) misses `test_clk` in `shift` at SS: 642.7 ps against 640 ps and 125.8 ps
  against 120 ps. `func`, and TT and FF in both modes, pass.
- The port timing of the top misses setup at SS on `lane_hs1` to `lane_hs3` by 4.0, 3.4 and 4.0 ps. Both misses come
  from the top's pins, 246 of which the pin placer had moved on the gated netlist (run record Clock trees through the
  clock gates).
- The four-state reset, the drift run and the directed cases on the top's final netlist stopped on elaboration: the
  partitions' RTL instantiates the kit's clock gate ICGx1, which the top's sized netlist no longer holds, so its cell
  model was not written. Commit `6221db9` adds the models of the RTL's cells, and the reset and drift runs then pass on
  run 18's layout.

Commit `12e859f`, after the candidate, keeps release 1.0's pins for the top as the partition already did. On that
layout flat insertion is met, but flat skew at SS reads 127.0 ps in `func` and 124.4 ps in `shift`, behind a late
gated branch of the stream path (run record Clock trees through the clock gates), sign-off's slack and clocks groups
pass at +13.04 and +6.4 ps, and no whole sign-off run or port timing was made.

Sign-off's mutant draw on the gated RTL catches 22 of 30 in the partition and 23 of 30 in the top (run record Mutant
survivors of release 1.3). Each survivor is a patch in tests/mutants/. The gating check, the bench in our simulator
and four directed cases (three of them new) catch twelve of them, `make mutant-survivors` reruns those catches, and ten
have no test. The partition's lane power of 5.44 mW, the top's 67.46 mW and every figure of the table above come from
run 18's sign-off runs. The layout picture at the top of this page is official run 20's top (`make picture-top`).

CI passed on a clean clone of `6221db9` with an empty HOME in 1,698 s (28 minutes) at the default threads, with
sign-off's mutant groups open under `plover_*:mutants:all`. After the winner's change it passed on a clean clone of
`87f8e8f` with an empty HOME in 2,395 s (40 minutes) at the default threads, with the same mutant figures (22 and 23
of 30), the partition's sweeps at 3 trackers and their failing cases, and `make lock-scan` at 36.6 UI worst. The top's
mutant group took 1,433 s of it. CI passed on a clean clone of `67d5f36` with an empty HOME in 5,425 s at the default threads, beside official run 20
on the same machine, with sign-off's mutant groups open under `plover_*:mutants:all` (21 of 30 in the partition's draw
and 22 in the top's) and the flow's top hold open under `flow-plover_top-hold`. Later commits change records, rows
of signoff/pending and documents only.

### Targets and results of release 1.3's candidate

The figures are official run 18 on commit `dcd17a2`: sign-off's release runs of `make -k -j3 THREADS=8 RELEASE=1
signoff` (out folders build/signoff/plover_lane and plover_top) and the project's own checks of the same command
(build/checks, build/port_timing, build/view_timing and build/sims). Slack is at every mode and corner with 5% OCV
and the parasitics that sign-off extracts. Release 1.2's figures are in its section below.

| target | limit | plover_lane | plover_top |
|---|---|---|---|
| power on the workload, typical corner | 12.0 mW partition, 100.0 mW top, 21.0 mW top's own logic | 5.44 mW (26.27 in release 1.2) | 67.46 mW (161.67), own logic 16.37 mW (27.25), each partition at 5.44 mW and the SRAMs at their Liberty figures |
| setup slack (sign-off) | >= 0 | +8.83 ps | +28.2 ps |
| hold slack (sign-off) | >= 0 | +5.23 ps | +6.86 ps |
| flat setup and hold across both levels, `func` | >= 0 | | +2.1 ps and +13.5 ps at SS, hold +6.8 ps at FF |
| clock insertion, latest sink, every gated sink measured | <= 640 ps | 613.1 ps flat | `core_clk` 620.4, `lane_clk` 613.2 ps; `test_clk` **642.7 ps** in `shift` at SS |
| skew within a domain | <= 120 ps | 64.9 ps flat | 106.7, 64.9 ps; `test_clk` **125.8 ps** in `shift` at SS |
| Gray buses, bit spread and delay | <= 100 ps, <= 500 ps | | `tb_gray` 59.1 and 274.5 ps into `u_lane0`, elastic pointers 47.5 and 166.5 ps |
| static IR drop | 0.5% partition, 2.5% top | 0.12% | 1.27%, with each partition at the power of its own run |
| utilization, routed | 68% partition, 62% top region | 67.8% | 60.1% of 17,051 um2 |
| SLVT share | <= 28% | 14.4% | 9.1% (13.1% over all levels) |
| cells | 56,000 a partition, 36,000 top | 39,949 placed, 36,361 synthesized | 51,924 placed, 37,695 synthesized |
| scan shift through every chain, four-state reset | pass | pass (16 chains, 8,538 flops) | scan shift pass (80 chains, 10,092 flops); reset on the RTL pass, every one of the 331 gate latches known; reset on the final netlist stopped on a missing cell model, and passes on the same layout since `6221db9` |
| port timing against the neighbours' clock, SS, TT and FF | no miss | pass | **`lane_hs1` to `lane_hs3` setup -4.0, -3.4 and -4.0 ps at SS**, every other port passes (`cfg_data` setup +12.3 ps at SS) |
| the top's Liberty views against flat timing | within 5 ps | | 3.6 ps at SS, 1.3 ps at FF |
| line rate, sustained workload | >= 18.0 Gb/s | | 18.0 Gb/s |
| trigger latency | <= 40 core cycles + deskew hold | | 29.1 cycles |
| line and branch coverage | >= 90% | 98.0%, 95.9% | 97.8%, 96.7% |
| mutants caught, whole draw and control logic | 26 of 30, 14 of 20 | **22 of 30**, 16 of 20 | **23 of 30**, 17 of 20** |
| lock time at the lane, 10 trackers | <= 48 UI | 36.6 UI worst in `make lock-scan` | |
| trackers gated on the workload | | 86.8% of tracker-cycles (`make gating-check`) | |

The figures in bold miss their limits. The goals of release 1.3 (power) are met at both levels. The directed cases
pass strictly on the gated RTL (25 cases, `make cases`), as do the gating check beside every bench run and every one
of those cases (`make gating-runs gating-cases`) and the survivors' checks (`make mutant-survivors`). Two later cases,
`reset_cut_packets` and `overflow_cut_packets`, pass since the stream path's change at a cut, with the gating probe
too (run record Stream path at a cut). In run 18 the drift run and the directed cases on the top's final netlist
stopped on the same missing cell model as the reset run.
On run 18's layout with the model added, the drift run passes, and the five cases were not rerun.

## Release 1.2

Release 1.2 is commit `0d623c7`, which holds its patches, ECO configurations and make targets. It changes the top by a second functional ECO on release 1.1's routed database, for
the directed case `lane0_reset_sot`: a lane reset whose `lane_ready` falls 1 to 4 cycles after the lane's SOT word made
the trigger path give the burst up in its first running cycle without dropping its SOT bytes, so the same burst was
aligned and given up again and again, the hold of the lane set stayed set, and the next burst left unmarked with no
trigger. The new case `lane_reset_sot` showed the same fault for a reset of any lane of the set, of two lanes together
and with a `CONTROL` write. Patch eco/05-reset-sot.patch pops every head of the burst's lanes when the burst is given
up before its first group has left. It is one line and adds no register. The fix was chosen in the specification
(Release 1.2 ECO) from the two fixes that the pending row proposed, and the plan was reviewed before the patch was
written (design review, Release 1.2 ECO, R1 to R6). The ECO stage is release 1.1's (`flow/eco_function.tcl`), run with
a new start, patch set and repair settings from scripts/eco.mk, and the change leaves release 1.1's build byte for
byte as it was (run records Release 1.2 ECO on the RTL and Release 1.2 ECO layout). The partition is release 1.0's.

The goals of the layout were derived in the specification from the synthesized patch cone and committed at `8bb918b`
before the first layout, and were not changed after it. Layouts 1 and 2 missed `cells_added` and `nets_rerouted`, each
for a cause traced in the run record, and layout 3 met all four but read 62.02% of the top region against 62%. Layout
4 repaired slew and load only after detailed routing (61.93%). Equivalence then showed that the cone finder had missed
two of the patch's 49 endpoints (the head valid flags of trigger lanes 2 and 3), whose restructured cones had agreed
with release 1.1's on its random patterns, so layouts 1 to 4 kept release 1.1's logic there. The finder now proves
such a cone with a solver (z3) before it leaves it out. The committed goals came from the 47-endpoint cone, and the
same rules on the corrected cone would give 1,716, 1,130, 0 and 6,147. They stay as committed. Layout 5, with layout 4's
settings and the corrected cone, met all four goals and was proved equal to the 01 to 05 copy. It is the release's
layout.

Before the clean run, sign-off of release 1.2's ECO with `--record` wrote its figures to runs/signoff.csv in a run of
its own on layout 5 (at commit `4655422`, `SIGNOFF PASS`, 30 groups), and commit `6730463` holds them. Official run
17 then ran `make -k -j3 THREADS=8 RELEASE=1 signoff` with sign-off 1.6d from a fresh clone of `0d623c7` with an empty
build folder, in 7,355 s (123 minutes), exit 0. It built the partition, the top of release 1.0 and the two ECOs, ran sign-off on each in
turn, the project's checks on each top database, the simulations and the directed cases, and gathered the hand-off
package. Release 1.0's top and release 1.1's ECO came out equal byte for byte to official run 16's (`final.def`, `final.v`), and release 1.2's ECO equal to the record run's layout. CI passed from a clean clone of `0d623c7` with an empty HOME in 2,661 s at `THREADS=4` and `CI_SIGNOFF_THREADS=3`, beside official run 17.

| level | verdict | groups | setup | hold | open rows |
|---|---|---|---|---|---|
| plover_lane | `SIGNOFF PASS` | 28 | +1.1 ps | +1.2 ps | none |
| plover_top (release 1.0's top) | `SIGNOFF PASS` | 30 | +18.4 ps | +4.2 ps | none |
| plover_top_eco (release 1.1's top) | `SIGNOFF PASS` | 31 | +6.05 ps | +1.21 ps | none |
| plover_top_eco2 (release 1.2's top) | `SIGNOFF PASS` | 31 | +2.89 ps | +1.92 ps | none |

Release 1.2's worst hold is above release 1.1's, and its worst setup is not. Each path whose slack fell below official
run 16's in any mode and corner was traced on the release layout to the ECO's routes (run record Release 1.2 ECO
layout, Paths under release 1.1's slack). No cell on those paths changed. New nets of the ECO, routed beside the trunk
of the `core_clk` tree below `clkbuf_3_0_0`, load it by up to 0.8 fF, so the 5,024 registers below it are clocked 2.7
ps later on average. That costs release 1.1's own worst path (`u_stream.u_fifo1.cut_pending` to `next_word[31]`) 3.2
ps of setup at SS and the port path `cfg_data[0]` to `u_config.entry_data[1][0]` 0.6 to 0.7 ps of hold at SS and TT.
ECO wires crossing the net of `core_rst_n` cost its synchronizer 0.006 ps in `shift`. No FF figure fell.

The frozen table of `plover_top_eco2` keeps ports, pins, pin order, outline, placement and the clock tree of release
1.1's final DEF, and lists only release 1.1's cells that the ECO removed. The patch adds no register, so nothing is
listed for the clock tree, and no release cell moved (release 1.1 moved 517).

| frozen figure | goal, committed at `8bb918b` before layout 1 | layout 1 | layout 2 | layout 3 | layout 4 | layout 5, official run 17 |
|---|---|---|---|---|---|---|
| cells_added | 1,700 | 1,710 | 1,717 | 1,263 | 1,072 | 991 |
| cells_removed | 1,118 | 619 | 618 | 618 | 618 | 676 |
| cells_moved | 0 | 0 | 0 | 0 | 0 | 0 |
| nets_rerouted | 6,093 | 8,247 | 6,241 | 5,880 | 1,878 | 2,362 |

Layouts 1 to 4 are the stage's counts, and layout 5's are sign-off's in official run 17. Layouts 1 to 4 lack the two
head valid cones and are not equal to the RTL.

The last step of the same command gathered release 1.2's package in build/handoff (58 of 58 files, `HANDOFF PASS` with no fault): the ECO's GDS, LEF,
Liberty at SS, TT and FF, routed netlist, sign-off's SPEF and the SDC of `func` and `shift`, the partition's unchanged
views and the reports, with a manifest that names both ECOs, their patches and each verdict. doc/integration.rst has
its tables from this package. To rebuild it, check out the release commit and run `make -k -j3 THREADS=8 RELEASE=1
signoff`.

### Targets and results of release 1.2

The figures are official run 17 on commit `0d623c7`: sign-off's release runs of `make -k -j3 THREADS=8 RELEASE=1
signoff` (out folders build/signoff/plover_lane and plover_top_eco2) and the project's own checks of the same command
on release 1.2's database (build/checks_eco2, build/port_timing/plover_top_eco2, build/view_timing_eco2 and
build/sims). Slack is at every mode and corner with 5% OCV and the parasitics that sign-off extracts. The figures of
release 1.1 and 1.0 are in their sections below.

| target | limit | plover_lane | plover_top, release 1.2 |
|---|---|---|---|
| setup slack (sign-off) | >= 0 | +1.1 ps | +2.89 ps |
| hold slack (sign-off) | >= 0 | +1.2 ps | +1.92 ps |
| flat setup and hold across both levels, `func` | >= 0 | | +2.6 ps and +5.6 ps at SS, hold +2.0 ps at FF |
| clock insertion, latest sink | <= 640 ps | | `core_clk` 597.7, `lane_clk` 607.6, `test_clk` 598.0 ps |
| skew within a domain | <= 120 ps | | 94.9, 40.1, 97.5 ps |
| Gray buses, bit spread and delay | <= 100 ps, <= 500 ps | `tb_gray` 18.7 and 119.9 ps against its 30 and 150 ps share | `tb_gray` 78.9 and 280.9 ps (72.3 ps into `u_lane0`), elastic pointers 63.9 and 262.9 ps |
| static IR drop | 0.5% partition, 2.5% top | 0.15% VDD, 0.16% VSS | 1.35% VDD, 2.42% VSS, with each partition at the power of its own run |
| power, typical corner | | 26.3 mW | 161.7 mW, each partition at 26.3 mW and the SRAMs at their Liberty figures |
| utilization, routed | 68% partition, 62% top region | 67.1% | 61.9% of 17,051 um2 |
| SLVT share | <= 28% | 15.8% | 12.0% (14.8% over all levels) |
| cells | 56,000 a partition, 36,000 top | 38,986 routed | 55,461 routed, 42,974 synthesized |
| scan shift through every chain, four-state reset | pass | pass (16 chains) | pass (80 chains) |
| port timing against the neighbours' clock, SS, TT and FF | no miss | pass (`hs` setup +7.5 ps at SS) | pass (lane inputs +42.7 ps and more, `cfg_last` +11.1 ps of setup at SS, `cfg_ready` +9.9 ps of hold at FF) |
| the top's Liberty views against flat timing | within 5 ps | | 4.2 ps at SS, 2.3 ps at FF |
| line rate, sustained workload | >= 18.0 Gb/s | | 18.0 Gb/s |
| trigger latency | <= 40 core cycles + deskew hold | | 29.1 cycles |
| drift run, +/-300 ppm, 2 ns skew | < 50,000 cycles, every trigger right | | pass, 37,688 cycles, on the 01 to 05 copy, on the synthesized and final netlists in sign-off and on the ECO's netlist in gate simulation |
| line and branch coverage | >= 90% | 95.7%, 95.4% | 97.1%, 96.6% |
| mutants caught, whole draw and control logic | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | 26 of 30, 17 of 20 |
| lock time at the lane, 10 trackers | <= 48 UI | 36.6 UI worst in `make lock-scan` (CI on `0d623c7`) | |

The directed cases passed on release 1.2's 01 to 05 copy with nothing listed (20 pass), and `lane0_reset_sot` (53
checks), `lane_reset_sot` (16,411 checks) and the drift run passed on its final netlist in gate simulation. On the
folded RTL, `make cases` passes all 20 cases strictly with nothing listed (commit `9ff4461`). The records of each
decision are in runs/, and the layout history in runs/table.rst.

### What CI ran and what only `make signoff` ran at 0d623c7

At `0d623c7`, `make ci` ran sign-off's lock, design, bench, coverage and mutant groups on `plover_lane` and on release
1.2's top (the 01 to 05 copy) beside the flow of the partition and the top, both ECOs through detailed routing with
their proofs, the early checks, the simulations on release 1.0's RTL and on the 01 to 05 copy, and the directed cases
on each of the three RTLs, each judged by its own list of misses. Only `make signoff` ran the four whole sign-off runs,
one top run at a time, since two whole runs of the top could exceed the machine's memory, with the top's own checks on
each top database, scan shift and the four-state reset on release 1.2's netlist, gate simulation of the fixed cases on
each ECO's netlist, and the hand-off package.

## Release 1.1

Release 1.1 is commit `eab1dba`. It changes the top by a functional ECO on release 1.0's routed database, for the
directed cases `sot_time_extend` (the stream path's window check at the 48-bit timebase's wrap), `settings_hold` (the
trigger path's hold of the lane set after a refused SOT byte) and `two_sot_queue` (the start tag of an older SOT word).
The patches are in eco/, derived in the specification (Release 1.1 ECO) and reviewed before they were written
(design review, Release 1.1 ECO). The ECO stage (`flow/eco_function.tcl`) synthesizes the patched copy, carries the
changed registers' fan-in cones into the routed top of release 1.0, stitches its 20 new registers into the scan chains,
places only new cells with the rest held, repairs on global routes, routes incrementally and fills (run records Release
1.1 ECO on the RTL and Release 1.1 ECO layout). The partition is release 1.0's.

Before the clean run, sign-off of the ECO with `--record` wrote its figures to runs/signoff.csv in a run of its own on
the same ECO layout (at commit `9782aae`, `SIGNOFF PASS`), and commit `eab1dba` holds them. Official run 16 then ran `make -k -j3 THREADS=8 RELEASE=1 signoff` with
sign-off 1.6d from a fresh clone of `eab1dba` with an empty build folder, in 5,313 s. It built the partition, the
top of release 1.0 (its `final.def` and `final.v` equal byte for byte to official run 15's) and the ECO, ran sign-off on
each in turn, the project's checks on the top of release 1.0 and again on the ECO's, the simulations and the directed
cases, and gathered the hand-off package. CI passed from a clean clone of `eab1dba` with an empty HOME (2,511 s at 4 threads beside official run 16), and from a clean clone of `bf31948`, which adds records only, in 1,585 s at the default threads.

| level | verdict | groups | setup | hold | open rows |
|---|---|---|---|---|---|
| plover_lane | `SIGNOFF PASS` | 28 | +1.1 ps | +1.2 ps | none |
| plover_top (release 1.0's top) | `SIGNOFF PASS` | 30 | +18.4 ps | +4.2 ps | none |
| plover_top_eco (release 1.1's top) | `SIGNOFF PASS` | 31 | +6.05 ps | +1.21 ps | none |

The ECO's frozen table keeps ports, pins, pin order, outline (196.452 by 289.710 um, fixed since release 1.0),
placement and the clock tree of release 1.0's final DEF, with the 1,783 removed cells of the release's cones, the 517
moved cells and the 20 new registers listed. Its goals are not targets set before the layout. scripts/eco_frozen.py
scales the cone of 2,483 cells, 2,493 nets, 862 inputs and 289 endpoints by shares, and the first shares (a fifth of
the cone for repair, a twentieth for moved cells) were broken by the ECO's first layout. The shares were then set to
bound the closing layout (run record Release 1.1 ECO layout), so the table shows figures within bounds chosen after
that layout, not goals met. The issue asked that no release cell move, and 517 moved; that stays listed.

| frozen figure | goal | run 16 |
|---|---|---|
| cells_added | 4,005 | 3,772 |
| cells_removed | 3,006 | 1,783 |
| cells_moved | 626 | 517 |
| nets_rerouted | 16,398 | 14,946 |

The last step of the same command gathered release 1.1's package in build/handoff (58 of 58 files, `HANDOFF PASS`
with no fault): the ECO's GDS, LEF, Liberty at SS, TT and FF, routed netlist, sign-off's SPEF and the SDC of `func` and `shift`, the partition's unchanged views, and the reports
of the release 1.0 package, with a manifest that names the ECO and its verdict. doc/integration.rst has its tables from
this package. To rebuild it, check out the release commit and run `make -k -j3 THREADS=8 RELEASE=1 signoff`.

## Release 1.0

Release 1.0 is commit `eca119a`, with its layout built from commit `b5cc85f`. Official run 15 built that layout from a fresh checkout with an empty build folder
at 8 threads (`make THREADS=8 gds-top handoff-lane views-top equiv-final-lane equiv-final-top`, 1,247 s), then ran
`make -k -j3 THREADS=8 RELEASE=1 signoff` with sign-off 1.6d (the partition's run took 1,038 s and the top's
2,130 s). A first attempt that also asked for the record ended in `SIGNOFF ERROR` at both levels (run record
Release 1.0). The top's release run then failed only its record check, since runs/signoff.csv still held run 14's
power and wire length. Sign-off's power and routing checks wrote run 15's figures with `--record` on the same build
(commit `b24b594`), and the top's whole release run was repeated on that build at commit `eca119a`, whose changes
after `b5cc85f` are records, pictures, directed cases and a make guard, none of them an input of the layout. CI passed
from a clean clone with an empty HOME on `b5cc85f` (2,248 s at 4 threads, beside run 15) and on `ccbdb65`, which holds
the release and its records (1,656 s at the default 8 threads, with the sign-off checks at 6 beside the flow).

| level | verdict | setup | hold | open rows |
|---|---|---|---|---|
| plover_lane | `SIGNOFF PASS` | +1.1 ps | +1.2 ps | none |
| plover_top | `SIGNOFF PASS` (run at `eca119a`) | +18.4 ps | +4.2 ps | none |

Both levels are signed off. The three rows that release 1.0 left on the pending list are the directed cases that release 1.1's ECO fixes.

`make handoff` gathers the package of this build in build/handoff, which is not committed. On run 15 it gathered 58 files with no fault, and its manifest gives `SIGNOFF PASS` for both levels. Its manifest,
build/handoff/MANIFEST.txt, names every file with the make target and commit that wrote it, the sign-off report and
checks that cover it and its SHA-256, and marks the figures that rest on the SRAM's typical-only model as estimates. For
each level it holds the GDS, the LEF abstract, Liberty at SS, TT and FF, the routed netlist, sign-off's SPEF (one
extraction, which sign-off times at every corner), the SDC of `func` and `shift`, and the reports of insertion and skew,
Gray buses, port timing, the views against flat timing, SLVT, utilization, IR drop and power. To rebuild it, check out
the release commit and run the commands above. doc/integration.rst now has its tables from release 1.1's package.

Documents: doc/spec.rst (the specification, floorplan and clocking), doc/interface.rst (ports, registers, packets and
resets), doc/integration.rst (hand-off to the chip) and doc/design_review.rst (review findings and the runs that cover
them).
