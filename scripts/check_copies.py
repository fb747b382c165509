#!/usr/bin/env python3
import argparse
import re
import sys

COPY = re.compile(r"^\\?g_pair\[(\d+)\]\.sample_copy\[(\d+)\]")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = ("Q", "QN")
SCAN_PINS = ("SI",)

misses = 0


def result(ok, item, text):
    global misses
    if not ok:
        misses += 1
    print(f"{'PASS' if ok else 'FAIL'} {item:<24} {text}")


def instances(path, top):
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if body is None:
        return None
    found = []
    for statement in body.group(1).split(";"):
        match = INSTANCE.match(statement)
        if match is None or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        found.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return found


def check(label, path, top, pairs, width):
    try:
        cells = instances(path, top)
    except OSError as error:
        result(False, f"input/{label}", str(error))
        return
    if not cells:
        result(False, f"input/{label}", f"{path}: no instances of module {top}")
        return

    # COPY REGISTERS
    copies = {}
    for cell, name, pins in cells:
        match = COPY.match(name)
        if match:
            copies.setdefault((int(match.group(1)), int(match.group(2))), []).append((cell, name, pins))
    count = sum(len(found) for found in copies.values())
    result(count == pairs * width, f"copies/{label}",
           f"{count} sample-copy registers, {pairs} copies of {width} bits expected, {path}")

    missing = [f"{pair}.{bit}" for pair in range(pairs) for bit in range(width) if (pair, bit) not in copies]
    doubled = [f"{pair}.{bit}" for (pair, bit), found in sorted(copies.items()) if len(found) > 1]
    extra = [f"{pair}.{bit}" for pair, bit in sorted(copies) if pair >= pairs or bit >= width]
    result(not missing and not doubled and not extra, f"pairs/{label}",
           f"missing {missing[:6]}, doubled {doubled[:6]}, outside the copies {extra[:6]}")

    # LOADS
    # A copy must drive logic of its own: a register whose loads synthesis moved to another copy keeps
    # only its scan input load.
    loads = {}
    for cell, name, pins in cells:
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin not in SCAN_PINS and net:
                loads[net] = loads.get(net, 0) + 1
    unloaded = []
    not_flops = []
    for (pair, bit), found in sorted(copies.items()):
        for cell, name, pins in found:
            outputs = [pins[pin] for pin in OUTPUT_PINS if pins.get(pin)]
            if not outputs:
                not_flops.append(f"{name} ({cell})")
            elif not any(loads.get(net, 0) for net in outputs):
                unloaded.append(f"{pair}.{bit}")
    result(not unloaded and not not_flops, f"loads/{label}",
           f"{len(unloaded)} copy bits without a load {unloaded[:6]}, {len(not_flops)} without an output pin {not_flops[:3]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--pairs", type=int, required=True, help="copies of the sample word")
    parser.add_argument("--width", type=int, required=True, help="bits a copy")
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    args = parser.parse_args()
    for netlist in args.netlists:
        label, _, path = netlist.partition("=")
        check(label, path, args.top, args.pairs, args.width)
    print(f"NOTE {', '.join(netlist.partition('=')[0] for netlist in args.netlists)}, {misses} misses")
    print(f"CHECK copies {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
