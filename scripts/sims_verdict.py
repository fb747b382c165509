#!/usr/bin/env python3
import argparse
import os
import re
import sys

SHOWN = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit code of the preparation and the simulation")
    parser.add_argument("--pass-line", required=True, help="the bench's own last line on success")
    parser.add_argument("--expect", help="lines that a run on a bad input must print")
    parser.add_argument("--listed", help="listed misses, one a line: the run passes when its MISS lines are "
                                         "exactly these, each given by its start")
    parser.add_argument("--fail-line", help="the bench's own last line on failure, needed with --listed")
    args = parser.parse_args()

    reasons = []
    lines = []
    if os.path.isfile(args.log):
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    else:
        reasons.append(f"no log {args.log}")

    misses = [line for line in lines if re.match(r"(MISS|ERROR|FATAL|%Error|\S+:\d+: (error|fatal))", line)]
    shown = [line for line in misses if not (args.listed and line.startswith("MISS "))]
    for line in shown[:SHOWN]:
        print(line)
    if len(shown) > SHOWN:
        print(f"... {len(shown) - SHOWN} more in {args.log}")
    for line in lines:
        if line.startswith("FIGURE ") or re.match(r"(chain \d+: .* misses|signal \S+ unknown)", line):
            print(line)

    # A bad input must fail, and on the misses that were planted in it.
    if args.expect:
        with open(args.expect) as handle:
            wanted = [line.rstrip("\n") for line in handle if line.strip()]
        failed = args.status != 0 and args.pass_line not in lines
        for line in wanted:
            if not any(seen.startswith(line) for seen in lines):
                reasons.append(f"expected line not seen: {line}")
        if not failed:
            reasons.append("the run on the bad input did not fail")
        for reason in reasons:
            print(f"MISS {reason}")
        print(f"CHECK {args.name} {'FAIL' if reasons else 'PASS'}")
        return 1 if reasons else 0

    # Listed misses: each MISS line of the bench must take one listed line, every listed line must be taken,
    # and the bench's own error line of a failing run is the only other one allowed.
    if args.listed:
        with open(args.listed) as handle:
            listed = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
        taken = [False] * len(listed)
        own = [line for line in lines if line.startswith("MISS ")]
        others = [line for line in misses if not line.startswith("MISS ")]
        failed_run = args.fail_line is not None and args.fail_line in lines
        if args.pass_line not in lines and not failed_run:
            reasons.append(f"the run did not finish: no line '{args.pass_line}' or '{args.fail_line}'")
        if others and not (failed_run and len(others) == 1 and own and re.match(r"ERROR: \S+:\d+: ", others[0])):
            reasons += [f"error outside the listed misses: {line}" for line in others]
        for line in own:
            index = next((index for index, start in enumerate(listed) if not taken[index] and line.startswith(start)),
                         None)
            if index is None:
                reasons.append(f"unlisted: {line}")
            else:
                taken[index] = True
                print(f"LISTED {line}")
        for index, start in enumerate(listed):
            if not taken[index]:
                reasons.append(f"listed miss did not occur, take it off the list: {start}")
        if args.status != (1 if failed_run else 0):
            reasons.append(f"exit code {args.status}")
        for reason in reasons:
            print(f"MISS {reason}")
        print(f"CHECK {args.name} {'FAIL' if reasons else 'PASS'}" +
              (f", {len(own)} listed misses" if own and not reasons else ""))
        return 1 if reasons else 0

    if args.status != 0:
        reasons.append(f"exit code {args.status}")
    if args.pass_line not in lines:
        reasons.append(f"no line '{args.pass_line}'")
    if misses:
        reasons.append(f"{len(misses)} miss lines in the log")
    for reason in reasons:
        print(f"MISS {reason}")
    print(f"CHECK {args.name} {'FAIL' if reasons else 'PASS'}")
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
