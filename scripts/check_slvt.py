#!/usr/bin/env python3
import argparse
import re
import sys

# Plover-CDR requirements, item 8.
SLVT_LIMIT_PCT = 28.0
NOT_CELLS = ("CORE WELLTAP", "CORE SPACER", "ENDCAP", "BLOCK")
FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}

misses = 0


def result(ok, item, text):
    global misses
    if not ok:
        misses += 1
    print(f"{'PASS' if ok else 'FAIL'} {item:<34} {text}")


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    master = words[1]
                elif words[:1] == ["CLASS"] and master is not None and master not in classes:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == master:
                    master = None
    return classes


def components(path):
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        return None, []
    declared = int(section.group(1))
    found = []
    for record in section.group(2).split(";"):
        words = record.split()
        if len(words) >= 3 and words[0] == "-":
            found.append((words[1], words[2]))
    return declared, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", default=[], required=True)
    parser.add_argument("layouts", nargs="+", metavar="LEVEL=DEF")
    args = parser.parse_args()

    try:
        classes = lef_classes(args.lef)
    except OSError as error:
        result(False, "input/lef", str(error))
        return finish("stopped before counting")
    total_cells = 0
    total_slvt = 0
    for layout in args.layouts:
        level, _, path = layout.partition("=")
        try:
            declared, found = components(path)
        except OSError as error:
            result(False, f"input/{level}", str(error))
            continue
        if declared is None or declared != len(found):
            result(False, f"input/{level}", f"{path}: {len(found)} components read, {declared} declared")
            continue

        # CELLS BY FLAVOUR
        # Taps, fill, decap, end caps, macros and partitions are no cells; ties are.
        counts = {"RVT": 0, "LVT": 0, "SLVT": 0}
        unknown = []
        for name, master in found:
            kind = classes.get(master)
            if kind is None:
                unknown.append(f"{name} ({master})")
                continue
            if kind.startswith(NOT_CELLS):
                continue
            flavour = next((flavour for suffix, flavour in FLAVOURS.items() if master.endswith(suffix)), None)
            if flavour is None:
                unknown.append(f"{name} ({master})")
                continue
            counts[flavour] += 1
        cells = sum(counts.values())
        result(not unknown, f"masters/{level}", f"{len(unknown)} instances of a master with no LEF class or flavour {unknown[:3]}")
        share = 100.0 * counts["SLVT"] / cells if cells else 100.0
        result(cells > 0 and share <= SLVT_LIMIT_PCT, f"slvt/{level}",
               f"{share:.1f}% of {cells} cells ({counts['SLVT']} SLVT, {counts['LVT']} LVT, {counts['RVT']} RVT), "
               f"limit {SLVT_LIMIT_PCT:.0f}%, {path}")
        copies = 4 if level == "plover_lane" else 1
        total_cells += copies * cells
        total_slvt += copies * counts["SLVT"]

    if len(args.layouts) > 1:
        share = 100.0 * total_slvt / total_cells if total_cells else 100.0
        result(total_cells > 0 and share <= SLVT_LIMIT_PCT, "slvt/all_levels",
               f"{share:.1f}% of {total_cells} cells, each partition counted four times, limit {SLVT_LIMIT_PCT:.0f}%")
    return finish(", ".join(layout.partition("=")[0] for layout in args.layouts))


def finish(summary):
    print(f"NOTE {summary}, {misses} misses")
    print(f"CHECK slvt {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
