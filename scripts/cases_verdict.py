#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

CHECK = re.compile(r"CHECK (\S+?)\.(\S+) (PASS|FAIL): (.*)")


def read_run(folder, name):
    """Checks, case verdict and problems of one case's run."""
    log = Path(folder) / name / "run.log"
    status_file = Path(folder) / name / "status"
    run = {"checks": {}, "details": {}, "verdict": None, "problems": []}
    if not log.is_file() or not status_file.is_file():
        run["problems"].append(f"no run in {Path(folder) / name}")
        return run
    status = status_file.read_text().strip()
    for line in log.read_text(errors="replace").splitlines():
        match = CHECK.match(line)
        if match and match.group(1) == name:
            run["checks"][match.group(2)] = match.group(3)
            run["details"][match.group(2)] = match.group(4)
        elif line == f"CASE {name} PASS":
            run["verdict"] = "PASS"
        elif line == f"CASE {name} FAIL":
            run["verdict"] = "FAIL"
        elif re.match(rf"ERROR: \S+:\d+: case {name} failed$", line):
            continue
        elif re.match(r"(ERROR|%Error|\S+:\d+: (error|fatal))", line) and not line.startswith(f"ERROR {name}."):
            run["problems"].append(line)
    # The simulator exits 1 on the bench's error at a failing case, and 0 only with a pass.
    if run["verdict"] is None:
        run["problems"].append("no verdict line")
    elif status != ("0" if run["verdict"] == "PASS" else "1"):
        run["problems"].append(f"simulator exit code {status} with a {run['verdict']} verdict")
    if not run["checks"]:
        run["problems"].append("no check ran")
    return run


def read_misses(path):
    misses = []
    if path is None:
        return misses
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            misses.append((words[0], words[1] if len(words) > 1 else ""))
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the runs, one subfolder a case")
    parser.add_argument("--cases", required=True, nargs="+")
    parser.add_argument("--misses", help="listed misses: check patterns that are known to fail, with their key")
    parser.add_argument("--good-dir", help="bad runs: the folder of the same cases' normal runs")
    args = parser.parse_args()

    misses = read_misses(args.misses)
    used = set()
    failed_cases = 0
    listed_cases = 0
    for name in args.cases:
        run = read_run(args.dir, name)
        reasons = list(run["problems"])

        if args.good_dir:
            # Every check must be seen to fail, in the normal run or in the run with broken expectations.
            good = read_run(args.good_dir, name)
            reasons += [f"normal run: {problem}" for problem in good["problems"]]
            for check, result in good["checks"].items():
                if result != "FAIL" and run["checks"].get(check) != "FAIL":
                    reasons.append(f"{name}.{check} not seen to fail")
            if run["verdict"] != "FAIL":
                reasons.append("the bad run did not fail")
            verdict = "FAIL" if reasons else "PASS"
        else:
            listed = []
            for check, result in run["checks"].items():
                if result != "FAIL":
                    continue
                key = next((key for pattern, key in misses if fnmatch.fnmatch(f"{name}.{check}", pattern)), None)
                if key is None:
                    reasons.append(f"{name}.{check} failed: {run['details'][check]}")
                else:
                    listed.append(f"{name}.{check} ({key})")
                    used.update(pattern for pattern, _ in misses if fnmatch.fnmatch(f"{name}.{check}", pattern))
            if run["verdict"] == "FAIL" and not reasons and not listed:
                reasons.append("case failed with no failing check")
            for item in listed:
                print(f"LISTED MISS {item}")
            verdict = "FAIL" if reasons else ("LISTED" if listed else "PASS")

        for reason in reasons:
            print(f"MISS {name}: {reason}")
        print(f"CASE_RESULT {name} {verdict} ({len(run['checks'])} checks)")
        failed_cases += verdict == "FAIL"
        listed_cases += verdict == "LISTED"

    # A listed miss that no longer fails must leave the list.
    stale = 0
    for pattern, key in misses:
        case = pattern.split(".", 1)[0]
        if case in args.cases and pattern not in used and not args.good_dir:
            print(f"MISS listed check {pattern} ({key}) did not fail: take it off the list")
            stale += 1
    print(f"cases: {len(args.cases) - failed_cases - listed_cases} pass, {listed_cases} with listed misses, "
          f"{failed_cases} fail" + (f", {stale} listed checks that did not fail" if stale else ""))
    return 1 if failed_cases or stale else 0


if __name__ == "__main__":
    sys.exit(main())
