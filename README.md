# Plover-CDR

Plover-CDR is the MIPI D-PHY data-lane clock recovery and protocol trigger block of an oscilloscope's acquisition
ASIC. When only the data lanes of a four-lane link are probed, it recovers bit timing from each lane's oversampled
comparator stream (16 samples a cycle at 22.5 GS/s), decodes CSI-2 or DSI packets and triggers on masked header
matches. It is built in ASAP7 at 1.406 GHz as four hardened lane partitions (`plover_lane`, ten trackers each) under a
top level (`plover_top`) with eight two-port SRAMs as deskew FIFOs.

![Routed top level of official run 14: four lane partitions on the west edge, SRAM pairs and packet logic in the east strip](doc/plover_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS. In the whole sign-off runs of official run 14 every
check passes at both levels except the mutant bar of the whole draw and the top's levels check, which waits for a
passing partition run. Both stand on the pending list (signoff/pending), and both runs end `SIGNOFF OPEN` (out folders
build/signoff/plover_lane and plover_top). The project's own checks pass, except the port timing against the
neighbours' clock on three lane inputs at SS. RTL freeze is declared at commit `3e80f78`.

## Targets and results

The layout under every figure below is official run 14: both levels rebuilt from a clean state at commit `5fb47e9`
with 8 threads (`make THREADS=8 gds-top handoff-lane equiv-final-lane equiv-final-top handoff`, 838 s). Sign-off
figures come from the whole runs `signoff run signoff/plover_lane.toml --record` and `signoff run
signoff/plover_top.toml --record` on that layout at commit `5c4a188`, which adds the testbench's exact winner check.
The project's own checks come from `make checks`, `make port-timing`, `make scan-shift` and `make reset-x` on the
same files. Slack is at every mode and corner with 5% OCV and extracted parasitics.

| target | limit | plover_lane | plover_top |
|---|---|---|---|
| setup slack (sign-off) | >= 0 | +1.3 ps | +15.9 ps |
| hold slack (sign-off) | >= 0 | +1.0 ps | +5.6 ps |
| flat setup and hold across both levels, `func` SS | >= 0 | | +3.9 ps and +16.4 ps |
| clock insertion, latest sink | <= 640 ps | | `core_clk` 603.3, `lane_clk` 607.2, `test_clk` 590.4 ps |
| skew within a domain | <= 120 ps | | 97.2, 39.8, 97.4 ps |
| Gray buses, bit spread and delay | <= 100 ps, <= 500 ps | `tb_gray` 18.9 and 120.1 ps against its 30 and 150 ps share | `tb_gray` 73.6 and 267.9 ps, elastic pointers 59.6 and 271.6 ps |
| static IR drop | 0.5% partition, 2.5% top | 0.15% VDD, 0.16% VSS | 1.35% VDD, 2.42% VSS, with each partition at the power of its own run |
| power, typical corner | | 26.3 mW | 161.3 mW, each partition at 26.3 mW and the SRAMs at their Liberty figures |
| utilization, routed | 68% partition, 62% top region | 67.1% | 61.0% |
| SLVT share | <= 28% | 15.8% | 8.4% (13.9% over all levels) |
| cells | 56,000 a partition, 36,000 top | 38,977 routed | 54,303 routed, 43,240 synthesized |
| scan shift through every chain, four-state reset | pass | pass (16 chains) | pass (80 chains) |
| port timing against the neighbours' clock | no miss | pass (`hs` setup +7.1 ps at SS) | lane inputs setup -18.7 ps at SS (open), `cfg_*` and `out_ready` +1.2 ps and more, outputs pass |
| line rate, sustained workload | >= 18.0 Gb/s | | 18.0 Gb/s |
| trigger latency | <= 40 core cycles + deskew hold | | 29.1 cycles |
| lock time at the lane, 10 trackers | <= 48 UI | 36.6 UI worst in `make lock-scan`, with and without half a sample of jitter | |
| drift run, +/-300 ppm, 2 ns skew | < 50,000 cycles, every trigger right | | pass, 37,688 cycles |
| line and branch coverage | >= 90% | 95.7%, 95.4% | 97.3%, 96.6% |
| mutants caught, whole draw and control logic | 26 of 30, 14 of 20 | 22 (open), 16 | 25 (open), 18 |

The lock time comes from `make lock-scan` on the RTL of `3e80f78`. The scan shift and four-state reset simulations
(`make scan-shift reset-x`) ran on the final netlists of run 14. The records of each decision are in runs/, and the
layout history in runs/table.rst.

## What is closed and what is open

Closed: the RTL of both levels, the reference model and the top-level testbench (12 runs, all passing on RTL and on
the synthesized and final netlists), the per-mode constraints, synthesis and equivalence of the synthesized and final
netlists, floorplan, power grid, placement, scan, clock trees, routing without router violations, the ECO stage timed
on sign-off's parasitics, GDS and the hand-off views of both levels, sign-off's timing, electrical, clock, crossing,
DRC, LVS, IR, power, gate simulation and coverage checks at both levels, and the project's checks of insertion, skew,
Gray buses, flat timing, SLVT share, utilization, floorplan and scan targets, scan shift, reset, lock time and the
partition's port timing.

Open, each with its row in signoff/pending:

- Mutants at both levels: the whole draw catches 22 of 30 in the partition and 25 of 30 at the top, against 26. The
  survivors change nothing that a run can reach at the ports, or act on one tracker's loop or on the later
  neighbour's choice and stay inside the specification's tag tolerance.
- The top's levels check, which waits for a passing partition run.
- Port timing against the neighbours' clock (`make port-timing`) at SS on the lane inputs `lane_hs0`, `lane_hs1` and
  `lane_hs3` (-11.9, -12.2 and -18.7 ps). The top's port buffer and two hold buffers ahead of each partition pin pay
  for the hold that the partition's views ask for at FF.
- The top's ECO stage reads -9.6 ps of setup at `cfg_data[16]` against the neighbours' launch in the flow
  constraints, which is 10 ps later than the routed reference register leaves. Port timing reads the same path
  +1.2 ps against the neighbours.
- The partition's flow reads -1.8 ps of hold at `set_data` in `shift` at FF, where sign-off reads +1.0 ps, because
  the flow picks its `test_clk` reference register before any parasitics exist.

The top's whole run ran while the partition's own run was still in progress, so it counted each partition at its
Liberty view's power alone (56.2 mW, 1.67% on VSS). The power and IR figures of the top above come from sign-off's
power and IR checks run alone on the same layout once both whole runs had ended (`signoff run signoff/plover_top.toml
--only power,ir`, out build/signoff/top14_power), with each partition at the 26.3 mW of its own run. The worst drop
on VSS is then 2.42% in the top at lane 3's supply pins plus 0.16% inside the partition, 2.58% against 3%.

## Using the repository

- `make ci` is the test command: the sign-off command's lock, design, bench, coverage and mutant checks at both
  levels, run beside the flow on their own share of the cores (`CI_SIGNOFF_THREADS`), the flow at full size through detailed routing and the ECO, equivalence of the final netlists,
  the early sign-off checks, the target checks, the scan shift, reset and lock-scan simulations, the extra bench's long stall and reset runs, the directed cases
  of the top (`make cases-listed`, which passes with the failing checks listed in tests/bench_cases/misses.txt, each
  with its row in signoff/pending) and the project's other checks, each with its failing case, and the gate on every
  stage's figures against signoff/pending. `make cases` runs the directed cases strictly and fails on any miss.
- `make signoff` rebuilds both levels to GDS, runs the sign-off command on each, then the project's own checks
  (the top's Liberty views against flat timing among them) and the directed cases, which report their listed misses.
  `make handoff` then gathers the hand-off package of that build, and `make integration-tables` writes the tables of
  doc/integration.rst from it. `make help` lists the stage targets. Results go to build/.
- The sign-off command `signoff` is a tool the project needs, configured in signoff/. Only its `SIGNOFF PASS` signs a
  level off.
- The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in
  tools/README.rst.

## Release 1.0

Release 1.0 is commit `<release commit>`, built from a fresh checkout with an empty build folder by
`make THREADS=<threads> RELEASE=1 RECORD=1 -k signoff` and `make handoff` (`<wall time>`), with sign-off `<version>`.
CI passed on that commit from a clean clone with an empty HOME (`<CI wall time>`).

| level | verdict | setup | hold | open rows |
|---|---|---|---|---|
| plover_lane | `<SIGNOFF PASS or OPEN>` | `<ps>` | `<ps>` | `<rows of signoff/pending, or none>` |
| plover_top | `<SIGNOFF PASS or OPEN>` | `<ps>` | `<ps>` | `<rows of signoff/pending, or none>` |

`<Where a row stays open: the design is not signed off, with the best figure of each open row and its cause.>`

The package stands in build/handoff and is not committed. Its manifest, build/handoff/MANIFEST.txt, names every
file with the make target and commit that wrote it, the sign-off report and checks that cover it and its SHA-256, and
marks the figures that rest on the SRAM's typical-only model as estimates. For each level it holds the GDS, the LEF
abstract, Liberty at SS, TT and FF, the routed netlist, sign-off's SPEF (one extraction, which sign-off times at every
corner), the SDC of `func` and `shift`, and the reports of insertion and skew, Gray buses, port timing, the views
against flat timing, SLVT, utilization, IR drop and power. To rebuild it, check out the release commit and run the
two commands above. doc/integration.rst gives the block as the chip sees it, with its tables from this package.

Documents: doc/spec.rst (the specification, floorplan and clocking), doc/interface.rst (ports, registers, packets and
resets), doc/integration.rst (hand-off to the chip) and doc/design_review.rst (review findings and the runs that cover
them).
