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
    args = parser.parse_args()

    reasons = []
    lines = []
    if os.path.isfile(args.log):
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    else:
        reasons.append(f"no log {args.log}")

    misses = [line for line in lines if re.match(r"(MISS|ERROR|FATAL|%Error|\S+:\d+: (error|fatal))", line)]
    for line in misses[:SHOWN]:
        print(line)
    if len(misses) > SHOWN:
        print(f"... {len(misses) - SHOWN} more in {args.log}")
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
