# Plover-CDR

Plover-CDR is the MIPI D-PHY data-lane clock recovery and protocol trigger block of an oscilloscope's acquisition
ASIC. When only the data lanes of a four-lane link are probed, it recovers bit timing from each lane's oversampled
comparator stream (16 samples a cycle at 22.5 GS/s), decodes CSI-2 or DSI packets and triggers on masked header
matches. It is built in ASAP7 at 1.406 GHz as four hardened lane partitions (`plover_lane`, ten trackers each) under a
top level (`plover_top`) with eight two-port SRAMs as deskew FIFOs.

![Routed top level: four lane partitions on the west edge, SRAM pairs and packet logic in the east strip](doc/plover_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS. The partition's whole sign-off run ends
`SIGNOFF OPEN`: everything that fails is on the pending list (signoff/pending). The top's whole run ends
`SIGNOFF FAIL` on one setup path (-4.2 ps), which was listed only after that run started, and is open on the rest
(mutants, levels); DRC, LVS, IR, power and every other check pass.

## Targets and results

The layout under every figure below is official run 11: both levels rebuilt from a clean state at commit `e4fcef2`
with 8 threads (`make THREADS=8 gds-top handoff-lane equiv-final-lane equiv-final-top`). Sign-off figures come from
the whole runs `signoff run signoff/plover_lane.toml --record` (out build/signoff/plover_lane) and
`signoff run signoff/plover_top.toml --record` (out build/signoff/plover_top) on that layout, and the project's own
checks from `make checks`, `make port-timing`, `make scan-shift` and `make reset-x` on the same files. Slack is at
every mode and corner with 5% OCV and extracted parasitics.

| target | limit | plover_lane | plover_top |
|---|---|---|---|
| setup slack (sign-off) | >= 0 | +1.8 ps | -4.2 ps, one endpoint (pending) |
| hold slack (sign-off) | >= 0 | -3.2 ps, `shift` FF at `set_data` (pending) | +7.3 ps |
| flat setup and hold across both levels | >= 0 | | +1.3 ps and +6.9 ps |
| clock insertion, latest sink | <= 640 ps | | `core_clk` 608.7, `lane_clk` 588.7, `test_clk` 607.7 ps |
| skew within a domain | <= 120 ps | | 117.3, 34.6, 117.4 ps |
| Gray buses, bit spread and delay | <= 100 ps, <= 500 ps | | `tb_gray` 65.0 and 293.4 ps, elastic pointers 66.5 and 264.3 ps |
| static IR drop | 0.5% partition, 2.5% top | 0.16% | 0.94% VDD, 1.63% VSS |
| power, typical corner | | 26.4 mW | 56.2 mW, partitions and SRAMs at their Liberty figures |
| utilization, routed | 68% partition, 62% top region | 67.8% | 61.7% |
| SLVT share | <= 28% | 16.3% | 10.7% (14.8% over all levels) |
| cells | 56,000 a partition, 36,000 top | 39,678 routed | 54,216 routed, 43,195 synthesized |
| port timing against the neighbours' 640 ps | no miss | `hs` setup -23.2 ps at SS | inputs -30.5 ps setup at SS, outputs -7.2 ps hold at FF |
| scan shift through every chain, four-state reset | pass | pass (16 chains) | pass (80 chains) |
| line rate, sustained workload | >= 18.0 Gb/s | | 18.0 Gb/s |
| trigger latency | <= 40 core cycles + deskew hold | | 29.1 cycles |
| lock time at the lane, 10 trackers | <= 48 UI | 41.1 UI worst over every rate; 60.3 UI at 5.6 Gb/s with half a sample of jitter | |
| drift run, +/-300 ppm, 2 ns skew | < 50,000 cycles, every trigger right | | pass, 37,687 cycles |
| line and branch coverage | >= 90% | 95.4%, 95.1% | 97.2%, 96.6% |
| mutants caught, whole draw and control logic | 26 of 30, 14 of 20 | 18, 12 (pending) | 22, 15 (pending) |

Bench figures are from commit `fedb51b`, whose RTL and bench equal those of `e4fcef2`. The run table and the records
of each decision are in runs/, the layout history in runs/table.rst.

## What is closed and what is open

Closed: the RTL of both levels, the reference model and the top-level testbench (12 runs, all passing on RTL and on
the partition's netlists), the per-mode constraints, synthesis and equivalence of the synthesized and final
netlists, floorplan, power grid, placement, scan, clock trees, routing without router violations, ECO, GDS and the
hand-off views of both levels, and the project's checks of insertion, skew, Gray buses, flat timing, SLVT share,
utilization, floorplan and scan targets, scan shift and reset.

Open, each with its row in signoff/pending:

- Mutants at both levels: survivors in the trackers move a word's tag within the sampled bit or change lock time
  inside the status allowance, which no bench check resolves today.
- Partition: `shift` hold at `set_data` (-3.2 ps, the capture flops sit on a late leaf under a 150 ps bound) and the
  `lp_dn` input buffer that placement's repair removes. Both need the partition placed again.
- Top: one setup path into `u_fifo2.next_word[20]` (-4.2 ps at sign-off, positive in the flow), and the levels check,
  which waits for a passing partition run.
- Lock time: `make lock-scan` fails its 5.6 Gb/s jitter case (2 of 80 lane bursts over 48 UI). RTL freeze is not
  declared while it stands.
- Port timing against the neighbours' clock (`make port-timing`) fails at both levels, because the trees are held
  below 640 ps late-derated.

## Using the repository

- `make ci` is the test command: the sign-off command's lock, design and bench checks at both levels with the top's
  mutants, the flow at full size through detailed routing and the ECO, equivalence of the final netlists, the early
  sign-off checks, the target checks and the project's checks with their failing cases, and the gate on every stage's
  figures against signoff/pending.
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
