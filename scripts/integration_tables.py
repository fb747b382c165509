#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

faults = []


def read(path):
    if not path.is_file():
        faults.append(f"{path} is missing")
        return ""
    return path.read_text(errors="replace")


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


# Words of a line written as a Tcl list, braces taken off
def words_of(line):
    return [word[1:-1] if word.startswith("{") else word for word in re.findall(r"\{[^}]*\}|\S+", line)]


# Bit ranges from the highest down, as [79:64,63,47]
def bits(names):
    indices = sorted({int(match.group(1)) for name in names if (match := re.search(r"\[(\d+)\]$", name))},
                     reverse=True)
    runs = []
    for index in indices:
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return "[" + ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in runs) + "]" if runs else ""


# PINS
# Each signal pin's edge from its shape against the outline, grouped by bus, with the span along the edge.
def pins(package):
    text = read(package / "plover_top" / "plover_top.lef")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        faults.append("the top's LEF has no SIZE")
        return [], [], 0.0, 0.0
    width, height = float(size.group(1)), float(size.group(2))
    groups = {}
    supplies = {}
    for match in re.finditer(r"PIN (\S+)(.*?)END \1", text, re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        layers = re.findall(r"LAYER (\w+)", body)
        rects = [tuple(float(value) for value in rect) for rect in
                 re.findall(r"RECT\s+([\d.-]+) ([\d.-]+) ([\d.-]+) ([\d.-]+)", body)]
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (sorted(set(layers)), len(rects))
            continue
        if not rects:
            faults.append(f"pin {name} has no shape")
            continue
        x0, y0, x1, y1 = rects[0]
        edges = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(edges, key=edges.get)
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        key = (bus(name), direction.group(1).lower() if direction else "?", edge, layers[0] if layers else "?")
        groups.setdefault(key, []).append((name, along))
    rows = []
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    ranked = sorted(groups.items(), key=lambda item: (order[item[0][2]], -max(along for _, along in item[1])))
    for (name, direction, edge, layer), members in ranked:
        spots = [along for _, along in members]
        span = f"{min(spots):.1f}" if len(spots) == 1 else f"{min(spots):.1f} to {max(spots):.1f}"
        rows.append([f"``{name}{bits([member for member, _ in members])}``", direction, edge, layer, span])
    supply_rows = [[f"``{name}``", ", ".join(layers), str(count)] for name, (layers, count) in sorted(supplies.items())]
    return rows, supply_rows, width, height


# CLOCKS
def clocks(package):
    figures = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            text = read(package / "plover_top" / "reports" / f"clocks_{mode}_{corner}.log")
            insertion = r"^(PASS|FAIL) insertion/\w+/(\w+)\s+latest ([\d.]+) ps .*?mean ([\d.]+) ps, (\d+) sinks"
            for match in re.finditer(insertion, text, re.M):
                figures.setdefault(match.group(2), {})[corner] = [match.group(3), match.group(4), match.group(5)]
            for match in re.finditer(r"^(PASS|FAIL) skew/\w+/(\w+)\s+([\d.]+) ps", text, re.M):
                figures.setdefault(match.group(2), {}).setdefault(corner, ["-", "-", "-"]).append(match.group(3))
    rows = []
    for clock in sorted(figures, key=lambda name: (name == "test_clk", name)):
        row = [f"``{clock}``", figures[clock].get("SS", ["-"] * 3)[2]]
        for corner in ("SS", "TT", "FF"):
            values = figures[clock].get(corner)
            row.append(f"{values[1]} / {values[0]} / {values[3] if len(values) > 3 else '-'}" if values else "not run")
        rows.append(row)
    return rows


# PORT WINDOWS
# Flat slack of each port with no delay outside and the clock ideal at the block's pin. An input's setup
# time is the period less its setup slack and its hold time the negative of its hold slack; an output's
# delay from the clock pin is at most the period less its setup slack and at least its hold slack. Each
# bus gives its worst bit.
def windows(package, static):
    found = {}
    periods = {}
    for corner in ("SS", "FF"):
        for line in read(package / "plover_top" / "reports" / f"port_windows_{corner}.txt").splitlines():
            words = words_of(line)
            if words and words[0] == "clock":
                periods[words[1]] = float(words[2])
            if not words or words[0] != "port":
                continue
            port, clock, check, slack, kind = words[1], words[2], words[3], float(words[4]), words[5]
            if bus(port) in static or kind == "max_delay":
                continue
            key = (bus(port), clock, "output" if kind == "output" else "input")
            entry = found.setdefault(key, {"ports": set()})
            entry["ports"].add(port)
            entry.setdefault((corner, check), []).append(slack)
    rows = {"inputs": [], "outputs": []}
    for (name, clock, way), entry in sorted(found.items(), key=lambda item: (item[0][1], item[0][0])):
        period = periods.get(clock, 0.0)
        cells = []
        for corner in ("SS", "FF"):
            setups, holds = entry.get((corner, "setup")), entry.get((corner, "hold"))
            if not setups or not holds:
                cells += ["not timed", "not timed"]
            elif way == "input":
                cells += [f"{period - min(setups):.0f}", f"{-min(holds):.0f}"]
            else:
                cells += [f"{min(holds):.0f}", f"{period - min(setups):.0f}"]
        rows[f"{way}s"].append([f"``{name}{bits(entry['ports'])}``", f"``{clock}``", *cells])
    return rows


# NEIGHBOURS
def neighbours(package):
    rows = []
    for level in ("plover_lane", "plover_top"):
        for corner in ("SS", "TT", "FF"):
            text = read(package / level / "reports" / f"port_timing_{corner}.log")
            verdict = re.search(r"^PORT TIMING (PASS|FAIL)", text, re.M)
            worst = None
            for line in text.splitlines():
                words = line.split()
                if len(words) >= 8 and words[2] in ("input", "output"):
                    try:
                        setup, hold = float(words[6]), float(words[7])
                    except ValueError:
                        continue
                    for check, slack in (("setup", setup), ("hold", hold)):
                        if worst is None or slack < worst[0]:
                            worst = (slack, f"``{words[0]}`` {check} on ``{words[1]}``")
            misses = re.findall(r"^FAIL (\S+) (-?[\d.]+) ps", text, re.M)
            rows.append([level, corner, verdict.group(1) if verdict else "no verdict",
                         f"{worst[0]:+.1f} ps, {worst[1]}" if worst else "-",
                         ", ".join(f"``{item}`` {value} ps" for item, value in misses) or "none"])
    return rows


# FIGURES
def figures(package):
    rows = []
    for level in ("plover_lane", "plover_top"):
        path = package / level / "reports" / "signoff_report.json"
        if not path.is_file():
            faults.append(f"{path} is missing")
            continue
        report = json.loads(path.read_text())
        values = report.get("figures", {})
        drops = {}
        for item in report["checks"].get("ir", {}).get("items", []):
            match = re.match(r"([\d.]+) %", item["text"])
            drops[item["name"]] = f"{float(match.group(1)):.2f}%" if match else item["text"]
        notes = " ".join(report["checks"].get("power", {}).get("notes", []))
        estimate = " (estimate)" if "estimate" in notes else ""
        rows.append([f"Power on the sustained workload, TT, ``{level}``", "none",
                     f"{values.get('power_mw', float('nan')):.1f} mW{estimate}", f"sign-off power, SIGNOFF {report['verdict']}"])
        rows.append([f"Static IR drop, ``{level}``, VDD and VSS", "0.5%" if level == "plover_lane" else "2.5%",
                     f"{drops.get('drop/VDD', '-')} and {drops.get('drop/VSS', '-')}{estimate}", "sign-off ir"])
    slvt = read(package / "plover_top" / "reports" / "slvt.log")
    for match in re.finditer(r"^(PASS|FAIL) slvt/(\w+)\s+([\d.]+%)", slvt, re.M):
        rows.append([f"SLVT share, {match.group(2).replace('_', ' ')}", "28%", match.group(3), "``make check-slvt``"])
    for level, item in (("plover_lane", "partition"), ("plover_top", "top")):
        text = read(package / level / "reports" / f"utilization_{level}.log")
        match = re.search(rf"^(PASS|FAIL) utilization/{item}\s+([\d.]+%)", text, re.M)
        if match:
            rows.append([f"Routed utilization, ``{level}``", "68%" if item == "partition" else "62%", match.group(2),
                         "``make check-utilization``"])
    gray = read(package / "plover_top" / "reports" / "gray_flat_func_SS.log")
    for bus_name in ("tb_gray", "write_gray", "read_gray"):
        spreads = [float(value) for value in re.findall(rf"^\w+ spread/\w+/{bus_name}\s+([\d.]+) ps", gray, re.M)]
        delays = [float(value) for value in re.findall(rf"^\w+ delay/\w+/{bus_name}\s+([\d.]+) ps", gray, re.M)]
        if spreads and delays:
            rows.append([f"``{bus_name}`` spread and delay, flat, worst lane", "100 ps and 500 ps",
                         f"{max(spreads):.1f} ps and {max(delays):.1f} ps", "``make check-gray``"])
    return rows


# CHAINS
# The partition's chains stand four times at the top, chain n of lane k as chain 16k+n.
def chains(package):
    rows = []
    for level, place in (("plover_lane", "in each partition, chains 16k+n of lane k"), ("plover_top", "in the top")):
        text = read(package / level / "reports" / f"utilization_{level}.log")
        by_clock = {}
        for chain, flops, clock in re.findall(r"^\w+ chains/(\d+)\s+(\d+) flops.*?clocks: ([\w, ]+?), set for", text, re.M):
            by_clock.setdefault(clock, []).append((int(chain), int(flops)))
        for clock, members in sorted(by_clock.items()):
            numbers = sorted(chain for chain, _ in members)
            counts = [flops for _, flops in members]
            span = f"{numbers[0]}" if len(numbers) == 1 else f"{numbers[0]} to {numbers[-1]}"
            rows.append([span, place, f"``{clock}``", f"{min(counts)} to {max(counts)}" if len(counts) > 1 else str(counts[0])])
    if not rows:
        faults.append("no chain lines in the utilization reports")
    return rows


# DATABASES OF THE TOP
# The manifest's chain from the release's top to the package's, each ECO with its patches and verdict.
def databases(package):
    rows = []
    section = False
    for line in read(package / "MANIFEST.txt").splitlines():
        if line.startswith("Databases of the top"):
            section = True
            continue
        if section and not line.strip():
            break
        if not section:
            continue
        step = re.match(r"^    (\S+) \((.*?), database \S+\): (.*?)(?: in \S+)?(?: \(sign-off [^)]*\))?$", line)
        patch = re.match(r"^        (\S+)  (?:sha256 \w+|MISSING)$", line)
        if step:
            start = "none, the release's top" if step.group(2) == "the release's top" else \
                f"``{step.group(2).removeprefix('ECO on ')}``"
            rows.append([f"``{step.group(1)}``", start, step.group(3), []])
        elif patch and rows:
            rows[-1][3].append(patch.group(1))
        else:
            faults.append(f"unparsed line in the manifest's databases: {line.strip()}")
    if not rows:
        faults.append("the manifest names no databases of the top")
    return [row[:3] + [", ".join(row[3]) or "none"] for row in rows]


# OPEN ITEMS
def pending(path):
    rows = []
    for line in read(path).splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows.append([f"``{words[0]}``", words[1] if len(words) > 1 else ""])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Writes the integration note's tables from a hand-off package.")
    parser.add_argument("--package", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--run", required=True, help="the run that made the package, as the document names it")
    parser.add_argument("--out", required=True, help="folder of the tables, one file each")
    parser.add_argument("--static", default="", help="ports held by case analysis in every mode, left out")
    args = parser.parse_args()
    if not args.run.strip():
        print("INTEGRATION TABLES FAIL: name the run that made the package")
        return 1
    package = Path(args.package)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    made = re.search(r"at commit (\S+),", read(package / "MANIFEST.txt"))
    head = [f".. Generated by scripts/integration_tables.py from the hand-off package of {args.run}, gathered at "
            f"commit {made.group(1) if made else 'unknown'}. Edit the script, not this file.", ""]
    tables = {}

    pin_rows, supply_rows, width, height = pins(package)
    tables["pins"] = [f"The outline is {width:.2f} by {height:.2f} um. Positions are along the edge from the "
                      "south-west corner, in um.", ""] + table(["Port", "Direction", "Edge", "Layer", "Position"], pin_rows)
    tables["supplies"] = table(["Supply", "Layers", "Shapes"], supply_rows)
    tables["clocks"] = table(["Clock", "Sinks", "SS", "TT", "FF"], clocks(package))
    window_rows = windows(package, args.static.split())
    tables["inputs"] = table(["Ports", "Clock", "Setup, SS", "Hold, SS", "Setup, FF", "Hold, FF"], window_rows["inputs"])
    tables["outputs"] = table(["Ports", "Clock", "Earliest, SS", "Latest, SS", "Earliest, FF", "Latest, FF"],
                              window_rows["outputs"])
    tables["neighbours"] = table(["Level", "Corner", "Verdict", "Worst", "Misses"], neighbours(package))
    tables["chains"] = table(["Chains", "Where", "Domain", "Flops a chain"], chains(package))
    tables["figures"] = table(["Figure", "Limit", "Measured", "Check"], figures(package))
    tables["databases"] = table(["Database", "Built on", "Verdict", "Patches"], databases(package))
    tables["pending"] = table(["Row", "Figure and cause"], pending(Path(args.pending)))

    for name, lines in tables.items():
        (out / f"{name}.rst").write_text("\n".join(head + lines))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"INTEGRATION TABLES {'FAIL' if faults else 'PASS'}: {len(tables)} tables in {out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
