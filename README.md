# Plover-CDR

Plover-CDR is the MIPI D-PHY data-lane clock recovery and protocol trigger block of an oscilloscope's acquisition
ASIC. When only the data lanes of a four-lane link are probed, it recovers bit timing from each lane's oversampled
comparator stream (16 samples a cycle at 22.5 GS/s), decodes CSI-2 or DSI packets and triggers on masked header
matches. It is built in ASAP7 at 1.406 GHz as four hardened lane partitions (`plover_lane`, ten trackers each) under a
top level (`plover_top`) with eight two-port SRAMs as deskew FIFOs.

![Routed top level of official run 15: four lane partitions on the west edge, SRAM pairs and packet logic in the east strip](doc/plover_top_routed.png)

Both levels are signed off. The whole release runs of sign-off on official run 15 end `SIGNOFF PASS` at the
partition `plover_lane` (layout built from commit `b5cc85f`) and at the top `plover_top` (the same build, run again on
commit `eca119a` once runs/signoff.csv held run 15's figures; Release 1.0 below). Both levels route to GDS with no router
violation, both final netlists are equivalent to the RTL, and every one of the project's own checks passes. The rows on
the pending list (signoff/pending) are three directed cases that fail and stay listed: two outside the specification's
link timing and one at the wrap of the 48-bit timebase, 3.47 hours after a core reset. The RTL was frozen at commit `3e80f78` and changed once since, at `c9b7370`, for two failing directed cases (run
record Directed cases).

## Targets and results

The layout under every figure below is official run 15: both levels built from a fresh clone of commit `b5cc85f` with an
empty build folder at 8 threads (`make THREADS=8 gds-top handoff-lane views-top equiv-final-lane equiv-final-top`, 1,247
s). Sign-off figures come from the whole release runs of `make -k -j3 THREADS=8 RELEASE=1 signoff` on that build, the
partition's before the top's (out folders build/signoff/plover_lane and plover_top), and the project's own checks from
the same command (build/checks, build/port_timing, build/view_timing and build/sims). Slack is at every mode and corner
with 5% OCV and the parasitics that sign-off extracts.

| target | limit | plover_lane | plover_top |
|---|---|---|---|
| setup slack (sign-off) | >= 0 | +1.1 ps | +18.4 ps |
| hold slack (sign-off) | >= 0 | +1.2 ps | +4.2 ps |
| flat setup and hold across both levels, `func` SS | >= 0 | | +3.2 ps and +21.5 ps |
| clock insertion, latest sink | <= 640 ps | | `core_clk` 593.9, `lane_clk` 607.6, `test_clk` 594.4 ps |
| skew within a domain | <= 120 ps | | 94.6, 40.1, 95.9 ps |
| Gray buses, bit spread and delay | <= 100 ps, <= 500 ps | `tb_gray` 18.7 and 119.9 ps against its 30 and 150 ps share | `tb_gray` 96.4 and 301.7 ps, elastic pointers 63.9 and 262.9 ps |
| static IR drop | 0.5% partition, 2.5% top | 0.15% VDD, 0.16% VSS | 1.35% VDD, 2.42% VSS, with each partition at the power of its own run |
| power, typical corner | | 26.3 mW | 161.3 mW, each partition at 26.3 mW and the SRAMs at their Liberty figures |
| utilization, routed | 68% partition, 62% top region | 67.1% | 60.9% of 17,051 um2 |
| SLVT share | <= 28% | 15.8% | 10.2% (14.4% over all levels) |
| cells | 56,000 a partition, 36,000 top | 38,986 routed | 53,157 routed, 42,945 synthesized |
| scan shift through every chain, four-state reset | pass | pass (16 chains) | pass (80 chains) |
| port timing against the neighbours' clock, SS, TT and FF | no miss | pass (`hs` setup +7.5 ps at SS) | pass (lane inputs +42.6 ps and more, `cfg_*` and `out_ready` +1.2 ps and more at SS) |
| the top's Liberty views against flat timing | within 5 ps | | 3.1 ps at SS, 1.4 ps at FF |
| line rate, sustained workload | >= 18.0 Gb/s | | 18.0 Gb/s |
| trigger latency | <= 40 core cycles + deskew hold | | 29.1 cycles |
| lock time at the lane, 10 trackers | <= 48 UI | 36.6 UI worst in `make lock-scan`, with and without half a sample of jitter (CI on `b5cc85f`) | |
| drift run, +/-300 ppm, 2 ns skew | < 50,000 cycles, every trigger right | | pass, 37,688 cycles, on the RTL and on the synthesized and final netlists of both levels |
| line and branch coverage | >= 90% | 95.7%, 95.4% | 97.3%, 96.8% |
| mutants caught, whole draw and control logic | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | 26 of 30, 18 of 20 |

The scan shift and four-state reset simulations (`make scan-shift reset-x`) ran on the final netlists of run 15. The
directed cases (`make cases-listed`) pass 14 of 15, and the fifteenth holds the listed miss below. The records of each
decision are in runs/, and the layout history in runs/table.rst.

## What is closed and what is open

Closed: the RTL of both levels, the reference model, the top-level testbench (12 runs), the extra bench and the
directed cases, the per-mode constraints, synthesis and equivalence of the synthesized and final netlists, floorplan,
power grid, placement, scan, clock trees, routing without router violations, the ECO stage timed on sign-off's
parasitics, GDS and the hand-off views of both levels, the flow's timing in agreement with sign-off's (run record The
flow's timing against sign-off's), the port timing against the neighbours' clock at every corner (run record Lane
inputs held to their column buffer at the top), the top's views against flat timing, and the project's checks of
insertion, skew, Gray buses, flat timing, SLVT share, utilization, floorplan and scan targets, scan shift, reset and
lock time. In the release runs of run 15 every group of sign-off passes at both levels.

Open, with its row in signoff/pending:

- The directed case `two_sot_queue`: with a 6 ns trailer and 40 ns from LP-11 to the sync, which is outside the
  specification's link timing, lane 0's trigger-path queue holds two SOT words, and the next burst's matching packets
  leave unmarked with no trigger. At the specification's shortest link timing the queue never holds two.

- The directed case `settings_hold`: after a burst that leaves lane 0's trigger queue no room for the next SOT byte
  (the short link timing of `two_sot_queue`, outside the specification), the trigger path keeps the held lane count
  and protocol, and a four-lane burst after a `CONTROL` write from two lanes leaves whole but unmarked.
- The directed case `sot_time_extend`: at the wrap of the 48-bit timebase, 2^44 core cycles (3.47 hours) after a core
  reset, the stream path's window check adds the window to the earliest SOT time in unsigned 48 bits, so bursts whose
  lane 0 SOT tag lies up to 162 samples before the wrap are lost (5 of 17 in the case). The trigger path keeps their
  triggers. Around a 2^16-sample step and the 24-bit tag's wrap every tag is right.

The signed 24-bit comparison of SOT times passes across the tag's wrap (`deskew_tag_wrap`). No RTL change was made
for the two new listed misses, since they came after the release build; the fixes proposed are in run record
Directed cases.

Narrow margins, listed in the records: sign-off's window at the partition's `set_data` (+1.1 ps of setup and
+1.2 ps of hold), the configuration inputs against the neighbours (+1.2 ps at SS), flat setup inside a
partition (+3.2 ps), and the flat `tb_gray` spread into `u_lane0` (96.4 ps against 100 ps). The top's die is 196.45 um
wide, derived from its synthesized area, where run 14's was 196.56 um (Partition outline and die in the specification).

## Using the repository

- `make ci` is the test command: the sign-off command's lock, design, bench, coverage and mutant checks at both
  levels, run beside the flow on their own share of the cores (`CI_SIGNOFF_THREADS`), the flow at full size through detailed routing and the timing ECO, the functional ECO of release 1.1 through detailed routing, equivalence of the final netlists and of the ECO's,
  the early sign-off checks, the target checks, the scan shift, reset and lock-scan simulations, the extra bench's long stall and reset runs, the directed cases
  of the top (`make cases-listed`, which passes with the failing checks listed in tests/bench_cases/misses.txt, each
  with its row in signoff/pending) and the project's other checks, each with its failing case, and the gate on every
  stage's figures against signoff/pending. `make cases` runs the directed cases strictly and fails on any miss.
- `make -k signoff` builds both levels and the top's functional ECO to GDS from a clean checkout, and runs the
  sign-off command on the partition, the top and the ECO in turn. Beside those runs go the project's own checks (the
  top's on the release database and again on the ECO's, the Liberty views against flat timing among them), the
  simulations and the directed cases, which report their listed misses. Each check starts once the layouts that it
  reads are built. The run ends by gathering the hand-off package of that build, with the ECO's top, and
  `make handoff` gathers it again. `make integration-tables` writes the tables of doc/integration.rst from the
  package. `TOP_BUILD=plover_top_eco` points the top's checks at the ECO's database. `make help` lists the stage
  targets. Results go to build/.
- The sign-off command `signoff` is a tool the project needs, configured in signoff/. Only its `SIGNOFF PASS` signs a
  level off.
- The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in
  tools/README.rst.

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

Both levels are signed off. The three rows on the pending list are the project's own directed cases, listed above.

`make handoff` gathers the package of this build in build/handoff, which is not committed. On run 15 it gathered 58 files with no fault, and its manifest gives `SIGNOFF PASS` for both levels. Its manifest,
build/handoff/MANIFEST.txt, names every file with the make target and commit that wrote it, the sign-off report and
checks that cover it and its SHA-256, and marks the figures that rest on the SRAM's typical-only model as estimates. For
each level it holds the GDS, the LEF abstract, Liberty at SS, TT and FF, the routed netlist, sign-off's SPEF (one
extraction, which sign-off times at every corner), the SDC of `func` and `shift`, and the reports of insertion and skew,
Gray buses, port timing, the views against flat timing, SLVT, utilization, IR drop and power. To rebuild it, check out
the release commit and run the commands above. doc/integration.rst gives the block as the chip sees it, with its tables
from this package.

Documents: doc/spec.rst (the specification, floorplan and clocking), doc/interface.rst (ports, registers, packets and
resets), doc/integration.rst (hand-off to the chip) and doc/design_review.rst (review findings and the runs that cover
them).
