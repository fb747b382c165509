# Plover-CDR

Plover-CDR is the MIPI D-PHY data-lane clock recovery and protocol trigger block of an oscilloscope's acquisition
ASIC. When only the data lanes of a four-lane link are probed, it recovers bit timing from each lane's oversampled
comparator stream (16 samples a cycle at 22.5 GS/s), decodes CSI-2 or DSI packets and triggers on masked header
matches. It is built in ASAP7 at 1.406 GHz as four hardened lane partitions (`plover_lane`, ten trackers each) under a
top level (`plover_top`) with eight two-port SRAMs as deskew FIFOs.

![Routed top level of official run 12: four lane partitions on the west edge, SRAM pairs and packet logic in the east strip](doc/plover_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS. In the whole sign-off runs of official run 12 every
check passes at both levels except the mutant bar of the whole draw and the top's levels check, which waits for a
passing partition run. Both stand on the pending list (signoff/pending). The first pass of those runs still ended
`SIGNOFF FAIL`, because three pending rows named misses that run 12 had cleared. With those rows removed, the second
pass ends `SIGNOFF OPEN` at both levels (out build/signoff/plover_lane and plover_top). The project's own checks fail on clock skew and on the `tb_gray` spread, and the port timing against the neighbours' clock
fails on inputs at SS. RTL freeze is not declared.

## Targets and results

The layout under every figure below is official run 12: both levels rebuilt from a clean state at commit `4c0eb6b`
(lane RTL of `bf4b4d9`) with 8 threads (`make THREADS=8 gds-top handoff-lane equiv-final-lane equiv-final-top`,
555 s). Sign-off figures come from the whole runs `signoff run signoff/plover_lane.toml` and `signoff run
signoff/plover_top.toml --record` on that layout, at commit `5e703e5`, which adds the tightened testbench, with the
pending list of the work tree (out folders build/signoff/plover_lane and plover_top). The project's own checks come from `make checks`, `make
port-timing`, `make scan-shift` and `make reset-x` on the same files. Slack is at every mode and corner with 5% OCV
and extracted parasitics.

| target | limit | plover_lane | plover_top |
|---|---|---|---|
| setup slack (sign-off) | >= 0 | +0.4 ps | +12.3 ps |
| hold slack (sign-off) | >= 0 | +1.8 ps | +6.1 ps |
| flat setup and hold across both levels, `func` SS | >= 0 | | +9.7 ps and +3.7 ps |
| clock insertion, latest sink | <= 640 ps | | `core_clk` 617.8, `lane_clk` 592.7, `test_clk` 617.6 ps |
| skew within a domain | <= 120 ps | | 121.8 (open), 68.3, 133.4 ps (open) |
| Gray buses, bit spread and delay | <= 100 ps, <= 500 ps | `tb_gray` 39.7 ps against its 30 ps share (open) | `tb_gray` 103.5 ps (open) and 296.5 ps, elastic pointers 47.9 and 259.5 ps |
| static IR drop | 0.5% partition, 2.5% top | 0.16% VDD, 0.17% VSS | 1.36% VDD, 2.43% VSS, with each partition at the power of its own run |
| power, typical corner | | 26.5 mW | 161.7 mW, each partition at 26.5 mW and the SRAMs at their Liberty figures |
| utilization, routed | 68% partition, 62% top region | 67.1% | 61.1% |
| SLVT share | <= 28% | 19.9% | 9.9% (17.3% over all levels) |
| cells | 56,000 a partition, 36,000 top | 38,812 routed | 54,773 routed, 43,760 synthesized |
| scan shift through every chain, four-state reset | pass | pass (16 chains) | pass (80 chains) |
| port timing against the neighbours' clock | no miss | `hs` setup -10.6 ps at SS (open) | inputs setup -28.7 ps at SS (open), outputs pass |
| line rate, sustained workload | >= 18.0 Gb/s | | 18.0 Gb/s |
| trigger latency | <= 40 core cycles + deskew hold | | 29.1 cycles |
| lock time at the lane, 10 trackers | <= 48 UI | 36.7 UI worst from 1.5 to 5.6 Gb/s, with and without half a sample of jitter | |
| drift run, +/-300 ppm, 2 ns skew | < 50,000 cycles, every trigger right | | pass, 37,687 cycles |
| line and branch coverage | >= 90% | 95.7%, 95.4% | 97.3%, 96.7% |
| mutants caught, whole draw and control logic | 26 of 30, 14 of 20 | 21 (open), 14 | 22 (open), 18 |

The lock time comes from `make lock-scan` and a scratch lock sweep on the lane RTL of `bf4b4d9`. The scan shift and
four-state reset simulations (`make scan-shift reset-x`) ran on the final netlists of run 12. The records of each
decision are in runs/, and the layout history in runs/table.rst.

## What is closed and what is open

Closed: the RTL of both levels, the reference model and the top-level testbench (12 runs, all passing on RTL and on
the synthesized and final netlists), the per-mode constraints, synthesis and equivalence of the synthesized and final
netlists, floorplan, power grid, placement, scan, clock trees, routing without router violations, the ECO stage timed
on sign-off's parasitics, GDS and the hand-off views of both levels, sign-off's timing, electrical, crossing, DRC,
LVS, IR and power checks at both levels, and the project's checks of insertion, flat timing, SLVT share, utilization,
floorplan and scan targets, scan shift, reset and lock time.

Open, each with its row in signoff/pending:

- Mutants at both levels: the whole draw catches 21 of 30 in the partition and 22 of 30 at the top, against 26.
  With the last bench commit (`12caf13`, more jittered bursts in `rates`) an `--only mutants` run of the top caught 23.
  Most survivors change which tracker of the middle pair wins and move a tag inside the specification's tolerance,
  or change nothing that a run can reach at the ports.
- The top's levels check, which waits for a passing partition run.
- Flat clock skew: `core_clk` 121.8 ps (an SRAM clock pin is the earliest sink) and `test_clk` 133.4 ps in `shift`.
- `tb_gray` spread: 103.5 ps flat at lane 3, and 39.7 ps inside the partition against its 30 ps share.
- Port timing against the neighbours' clock (`make port-timing`) at SS: the `cfg_*` and `out_ready` inputs miss setup
  by up to 24.9 ps and the lane inputs by up to 28.7 ps, because the hold buffers that the own-mean hold check at FF
  needs are what that setup lacks. Only a register at each such input would close both, which is an RTL change.
- The partition's flow reads -1.0 ps of hold on the line inputs, where sign-off reads +1.8 ps.

## Using the repository

- `make ci` is the test command: the sign-off command's lock, design, bench and coverage checks at both levels with
  the top's mutants, the flow at full size through detailed routing and the ECO, equivalence of the final netlists,
  the early sign-off checks, the target checks, the scan shift, reset and lock-scan simulations and the project's
  other checks, each with its failing case, and the gate on every stage's figures against signoff/pending.
- `make signoff` rebuilds both levels to GDS, runs the sign-off command on each, then the project's own checks.
  `make handoff` gathers GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode for each level.
  `make help` lists the stage targets. Results go to build/.
- The sign-off command `signoff` is a tool the project needs, configured in signoff/. Only its `SIGNOFF PASS` signs a
  level off.
- The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are listed in
  tools/README.rst.

Documents: doc/spec.rst (the specification, floorplan and clocking), doc/interface.rst (ports, registers, packets and
resets), doc/integration.rst (hand-off to the chip) and doc/design_review.rst (review findings and the runs that cover
them).
