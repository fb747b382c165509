#!/usr/bin/env python3
import argparse
import fnmatch
import sys
from pathlib import Path

# FIGURES
# Each stage report holds 'name value' lines. Every stage gives its unmatched constraints and macro
# violations, every stage from the power grid on its unconnected supply pins, every timed stage its
# unconstrained endpoints, the last stage of a level its slack, and a routed stage the router's counts.
MUST_BE_ZERO = {"unmatched_constraints", "unconnected_supply_pins", "macro_violations", "unconstrained_endpoints",
                "unrouted_nets", "router_drc"}


def needed_figures(stage, last):
    kind = stage.split("_", 1)[-1]
    needed = {"unmatched_constraints": "unmatched", "macro_violations": "macros"}
    if kind != "floorplan":
        needed["unconnected_supply_pins"] = "supply"
    if kind in ("floorplan", "pdn"):
        return needed
    needed["unconstrained_endpoints"] = "unconstrained"
    if last:
        needed.update({"wns_ps": "setup", "tns_ps": "setup"})
        if kind != "place":
            needed["whs_ps"] = "hold"
    if "route" in stage or "final" in stage:
        needed.update({"unrouted_nets": "unrouted", "router_drc": "drc"})
    return needed


misses = 0


def result(verdict, item, text):
    global misses
    if verdict == "FAIL":
        misses += 1
    print(f"{verdict:<4} {item:<44} {text}")


def pending_rows(path):
    rows = {}
    if path is None:
        return rows
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def read_report(path):
    figures = {}
    unparsed = []
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        name, values = words[0], words[1:]
        try:
            figures[name] = [float(value) for value in values]
        except ValueError:
            unparsed.append(line)
    return figures, unparsed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=STAGE,STAGE")
    args = parser.parse_args()

    try:
        pending = pending_rows(args.pending)
    except OSError as error:
        result("FAIL", "input/pending", str(error))
        return finish()

    used = set()
    for entry in args.levels:
        level, _, listed = entry.partition("=")
        stages = [stage for stage in listed.split(",") if stage]
        if not stages:
            result("FAIL", f"input/{level}", "no stage given")
            continue
        times = Path(args.build) / level / "logs" / "times.txt"
        finished = set()
        if times.is_file():
            finished = {line.split()[0] for line in times.read_text().splitlines() if line.split()}
        for stage in stages:
            report = Path(args.build) / level / "reports" / f"{stage}.rpt"
            if stage not in finished:
                result("FAIL", f"{level}/{stage}/log", f"{times} has no wall time for the stage")
            if not report.is_file():
                result("FAIL", f"{level}/{stage}/report", f"{report} is missing")
                continue
            figures, unparsed = read_report(report)
            if unparsed:
                result("FAIL", f"{level}/{stage}/report", f"unparsed lines {unparsed[:2]}")

            # ITEMS
            for name, key in sorted(needed_figures(stage, stage == stages[-1]).items()):
                item = f"{level}/{stage}/{name}"
                if name not in figures or len(figures[name]) != 1:
                    result("FAIL", item, f"no '{name}' line in {report}")
                    continue
                value = figures[name][0]
                bad = value != 0 if name in MUST_BE_ZERO else value < 0
                if not bad:
                    result("PASS", item, f"{value:g}")
                    continue
                pending_key = f"flow-{level}-{key}"
                listed_as = next((row for row in pending if fnmatch.fnmatchcase(pending_key, row)), None)
                if listed_as is None:
                    result("FAIL", item, f"{value:g}, not listed as {pending_key} in {args.pending}")
                else:
                    result("OPEN", item, f"{value:g}, listed as {listed_as}: {pending[listed_as]}")
                    used.add(listed_as)
    for row in sorted(set(pending) - used):
        if row.startswith("flow-"):
            print(f"NOTE {row} in {args.pending} covers no open item of the stages read")
    return finish()


def finish():
    print(f"NOTE {misses} misses")
    print(f"CHECK ci_gate {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
