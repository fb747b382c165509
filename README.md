# Plover-CDR

Plover-CDR is the MIPI D-PHY data-lane clock recovery and protocol trigger block of an oscilloscope's acquisition
ASIC. When only the data lanes of a four-lane link are probed, it recovers bit timing from each lane's oversampled
comparator stream (16 samples a cycle at 22.5 GS/s), decodes CSI-2 or DSI packets and triggers on masked header
matches. It is built in ASAP7 at 1.406 GHz as four hardened lane partitions (`plover_lane`, ten trackers each) under a
top level (`plover_top`) with eight two-port SRAMs as deskew FIFOs.

![Placed top level: four lane partitions on the west edge, SRAM pairs and packet logic to the east](doc/plover_top_place.png)

The design is **not signed off**. The layout reaches placement and a first clock tree at both levels; routing, GDS and
the full sign-off run are open (see below).

## Targets and results

Figures come from `make ci` at commit `cc0303e` (run record runs/placement_first.rst), at the slow corner with 5% OCV
and the specification's uncertainty, before routing.

| target | limit | plover_lane | plover_top |
|---|---|---|---|
| setup WNS at placement | >= -36 ps | +11.1 ps | +25.3 ps |
| hold WNS after the partition's first clock tree | >= 0 | +9.4 ps | not built |
| cells as placed | 56,000 a partition, 36,000 top | 38,551 (TRACKERS = 10, the range's top) | 47,366 of its own |
| utilization at first placement | near 55% (68% routed) / 62% | 57.0% | 45.9% of the top's own region |
| SLVT share | <= 28% | 9.5% | 7.8% |
| bench line rate, sustained workload | >= 18.0 Gb/s | 18.0 Gb/s (top bench) | 18.0 Gb/s |
| trigger latency | <= 40 core cycles + deskew hold | 29.1 cycles (`+test=latency`) | |
| lock time at 10 trackers | <= 48 UI | 66.3 UI as seen at the port, including 9 cycles of synchronizer and status delay (`+test=rates`) | |
| drift run (+/-300 ppm, 2 ns skew, < 50,000 cycles) | no overflow, every trigger right | pass, 21,133 cycles (`+test=drift`) | |
| insertion delay, skew, Gray spread, IR drop | 640 ps, 120 ps, 100 ps / 500 ps, 3% | not measured yet | not measured yet |

## What is closed and what is open

Closed at this commit: the RTL of both levels, the reference model and the top-level bench (eleven runs, all
passing), the per-mode constraints and sign-off configuration, synthesis with equivalence proved against the RTL,
floorplan, power grid, placement and scan stitching of both levels, and the floorplan and scan target check.

Open: the top's clock tree, routing, GDS and hand-off views of both levels; the full sign-off run at each level
(coverage, mutants, gate simulation, timing with extracted parasitics, power, IR drop, DRC and LVS); the project's own
scripts for flat timing, insertion and skew, Gray-bus spread, the scan shift simulation and the four-state reset
simulation. Each miss that a run shows is listed in signoff/pending.

## Using the repository

- `make ci` is the test command: the sign-off command's lock, design and bench checks at both levels, the flow at full
  size as far as it goes today, equivalence of the synthesized netlists, the early sign-off checks on each placed
  level, and the floorplan and scan target check (with its failing case).
- `make` lists the stage targets (`synth-lane`, `place-lane`, `cts-lane`, `views-lane`, `place-top` and so on).
  Results go to build/, which may be a link to a cache folder.
- The sign-off command `signoff` is a tool the project needs; it is configured in signoff/. Only its SIGNOFF PASS
  signs a level off.
- The tools that synthesize, place and route, simulate and check equivalence, with their versions, are listed in
  tools/README.rst.

Documents: doc/spec.rst (the specification, floorplan and clocking), doc/interface.rst (ports, registers, packets and
resets), doc/integration.rst (hand-off to the chip) and doc/design_review.rst (review findings and the runs that cover
them). Runs are recorded in runs/.
