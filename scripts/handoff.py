#!/usr/bin/env python3
import argparse
import hashlib
import json
import shutil
import sys
import time
from pathlib import Path

LEVELS = ("plover_lane", "plover_top")
CORNERS = ("ss", "tt", "ff")

# NOTES ON CONTENT
SRAM_ESTIMATE = "estimate: the SRAM has a typical timing and power view only"
ONE_EXTRACTION = ("sign-off's extraction with the kit's one set of RC rules; sign-off times SS, TT and FF on this "
                  "one file, and writes it once a corner")


# The top's views rest on the SRAM's model only where a port's path starts or ends at an SRAM.
def top_view_note(args):
    macros = 0
    for corner in ("SS", "FF"):
        figures = Path(args.views) / f"flat_{corner}.txt"
        if figures.is_file():
            macros += sum(1 for line in figures.read_text().splitlines() if line.split()[:1] == ["port"]
                          and " macro " in line)
    if macros:
        return f"{SRAM_ESTIMATE}: {macros} port figures end at an SRAM (reports/port_windows_*.txt)"
    return ("no port's path starts or ends at an SRAM (reports/port_windows_*.txt), so the view does not rest on "
            "its model")


# The database and sign-off run that each level of the package comes from, with the make targets that
# wrote its files. The top is the release database or a functional ECO built on it, whose targets end in
# the database's suffix (plover_top_eco2 gives final-eco2).
def sources(args):
    found = {"plover_lane": ("plover_lane", {"gds": "gds-lane", "views": "views-lane", "final": "final-lane",
                                             "signoff": "signoff-lane", "equiv": "equiv-final-lane",
                                             "checks": args.checks})}
    if args.top == "plover_top":
        found["plover_top"] = ("plover_top", {"gds": "gds-top", "views": "views-top", "final": "final-top",
                                              "signoff": "signoff-top", "equiv": "equiv-final-top",
                                              "checks": args.top_checks})
    else:
        suffix = args.top.removeprefix("plover_top_")
        found["plover_top"] = (args.top, {"gds": f"gds-{suffix}", "views": f"views-{suffix}",
                                          "final": f"final-{suffix}", "signoff": f"signoff-{suffix}",
                                          "equiv": f"equiv-{suffix}", "checks": args.top_checks})
    return found


# ECO CHAIN
# The top's databases from the release's up to the one in the package, each ECO built on the routed
# database before it, with the patches that each ECO adds.
def chain(args):
    steps = [("plover_top", [])]
    for level, *patches in args.eco or []:
        steps.append((level, patches))
    levels = [level for level, _ in steps]
    if args.top not in levels:
        return steps, [f"NO ECO {args.top}: name it and its patches with --eco"]
    return steps[:levels.index(args.top) + 1], []


# PACKAGE
# Each file with its folder, name, source, content, make target, commit record, the sign-off report and
# checks that cover it with the input key the report lists, and a note.
def entries(args):
    build = Path(args.build)
    top_run = sources(args)["plover_top"][0]
    found = []
    for level in LEVELS:
        run, targets = sources(args)[level]
        own = build / run
        signoff = Path(args.signoff) / run

        # VIEWS
        gds_note = "the SRAM cells are empty: the kit's fakeregfile has no layout" if level == "plover_top" else ""
        found.append((level, f"{level}.gds", own / "final.gds", "GDS, routed layout merged with the cell layouts",
                      targets["gds"], ("stage", own, "gds"), (run, ["drc", "lvs"], f"build/{run}/final.gds"),
                      gds_note))
        view_cover = (top_run, ["slack", "electrical"], f"build/{run}/{level}.lef") if level == "plover_lane" \
            else None
        found.append((level, f"{level}.lef", own / f"{level}.lef", "LEF abstract", targets["views"],
                      ("stage", own, "views_ss"), view_cover, ""))
        for corner in CORNERS:
            cover = (top_run, ["slack"], f"build/{run}/{level}_{corner}.lib") if level == "plover_lane" else None
            note = top_view_note(args) if level == "plover_top" else ""
            found.append((level, f"{level}_{corner}.lib", own / f"{level}_{corner}.lib",
                          f"Liberty timing view at {corner.upper()}, written in a session of that corner alone",
                          targets["views"], ("stage", own, f"views_{corner}"), cover, note))
        found.append((level, f"{level}.v", own / "final.v", "routed netlist, written with the final DEF",
                      targets["final"], ("stage", own, "final"), (run, ["equiv", "rtl"], f"build/{run}/final.def"),
                      f"proved equal to the RTL by make {targets['equiv']}"))
        found.append((level, f"{level}.spef", signoff / "parasitics" / "SS.spef", "SPEF for SS, TT and FF",
                      targets["signoff"], ("signoff", run), (run, ["parasitics", "slack"], None), ONE_EXTRACTION))
        for mode in ("func", "shift"):
            found.append((level, f"{level}.{mode}.sdc", Path("constraints") / f"{level}.{mode}.sdc",
                          f"constraints of the {mode} mode", "committed", ("committed",),
                          (run, ["sdc", "slack"], f"constraints/{level}.{mode}.sdc"), ""))

        # REPORTS
        reports = f"{level}/reports"
        setting = f" TOP_BUILD={run}" if level == "plover_top" and run != "plover_top" else ""
        tag = level.split("_")[1]
        ports = Path(args.ports) / run
        for corner in ("SS", "TT", "FF"):
            found.append((reports, f"port_timing_{corner}.log", ports / f"port_timing_{corner}.log",
                          f"port timing against the neighbours' clock at {corner}", f"port-timing-{tag}{setting}",
                          ("log", ports / f"port_timing_{corner}.log"), None, ""))
            found.append((reports, f"port_timing_{corner}.rpt", ports / f"port_timing_{corner}.rpt",
                          f"port timing paths at {corner}", f"port-timing-{tag}{setting}",
                          ("log", ports / f"port_timing_{corner}.log"), None, ""))
        checks = Path(targets["checks"])
        if level == "plover_lane":
            found.append((reports, "gray_partition_func_SS.log", checks / "gray_partition_func_SS.log",
                          "Gray buses of the partition alone: tb_gray share and elastic pointers", f"check-gray{setting}",
                          ("log", checks / "gray_partition_func_SS.log"), None, ""))
        else:
            for mode in ("func", "shift"):
                for corner in ("SS", "TT", "FF"):
                    name = f"clocks_{mode}_{corner}.log"
                    found.append((reports, name, checks / name,
                                  f"insertion and skew of every clock from the top ports, {mode}, {corner}",
                                  f"check-clocks{setting}", ("log", checks / name), None, ""))
            found.append((reports, "gray_flat_func_SS.log", checks / "gray_flat_func_SS.log",
                          "Gray buses flat: tb_gray into every partition and every elastic pointer", f"check-gray{setting}",
                          ("log", checks / "gray_flat_func_SS.log"), None, ""))
            for mode in ("func", "shift"):
                for corner in ("SS", "FF"):
                    name = f"flat_{mode}_{corner}.log"
                    found.append((reports, name, checks / name, f"flat timing across both levels, {mode}, {corner}",
                                  f"check-flat-timing{setting}", ("log", checks / name), None, SRAM_ESTIMATE))
            for corner in ("SS", "FF"):
                name = f"view_timing_{corner}.log"
                view_log = Path(args.views) / name
                found.append((reports, name, view_log, f"the top's Liberty view against flat timing at {corner}",
                              f"view-timing{setting}", ("log", view_log), None, ""))
                found.append((reports, f"port_windows_{corner}.txt", Path(args.views) / f"flat_{corner}.txt",
                              f"flat slack of every port against each clock alone with no delay outside, and each "
                              f"clock's tree paths, at {corner}", f"view-timing{setting}", ("log", view_log), None, ""))
        found.append((reports, "slvt.log", checks / "slvt.log", "SLVT share of both levels", f"check-slvt{setting}",
                      ("log", checks / "slvt.log"), None, ""))
        found.append((reports, f"utilization_{level}.log", checks / f"utilization_{level}.log",
                      "routed utilization with the floorplan and scan targets", f"check-utilization{setting}",
                      ("log", checks / f"utilization_{level}.log"), None, ""))
        estimate = "sign-off's estimate" if level == "plover_top" else ""
        for rail in ("VDD", "VSS"):
            found.append((reports, f"ir_{rail}.log", signoff / "ir" / f"{rail}.log", f"static IR drop on {rail}",
                          targets["signoff"], ("signoff", run), (run, ["ir"], None), estimate))
        found.append((reports, "power.log", signoff / "power" / "power.log", "power on the sustained workload at TT",
                      targets["signoff"], ("signoff", run), (run, ["power"], None), estimate))
        found.append((reports, "signoff_report.json", signoff / "report.json",
                      "sign-off's report: verdict, every check and figure", targets["signoff"], ("signoff", run),
                      (run, [], None), ""))
    return found


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit_of(source, args):
    kind = source[0]
    if kind == "committed":
        return args.commit
    if kind == "stage":
        _, folder, stage = source
        times = folder / "logs" / "times.txt"
        recorded = "not recorded"
        if times.is_file():
            for line in times.read_text().splitlines():
                words = line.split()
                if words and words[0] == stage:
                    recorded = words[3] if len(words) > 3 else "not recorded"
        return recorded
    if kind == "signoff":
        stamp = Path(args.signoff) / f"{source[1]}.commit"
        return stamp.read_text().strip() if stamp.is_file() else "not recorded"
    log = source[1]
    if log.is_file():
        with open(log, errors="replace") as handle:
            first = handle.readline().split()
        if len(first) == 2 and first[0] == "commit":
            return first[1]
    return "not recorded"


# The last verdict line of an own check's log
def verdict_of(path):
    if not path.is_file():
        return ""
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    for line in reversed(lines):
        if line.startswith(("CHECK ", "PORT TIMING ", "CHECK_TARGETS ")):
            return line
    return ""


def main():
    parser = argparse.ArgumentParser(description="Gathers the hand-off package and writes its manifest.")
    parser.add_argument("--build", required=True)
    parser.add_argument("--top", default="plover_top", help="database of the top: plover_top or one of its ECOs")
    parser.add_argument("--eco", nargs="+", action="append", metavar=("LEVEL", "PATCH"),
                        help="an ECO's database and the patches it adds, in the order they were built")
    parser.add_argument("--checks", required=True)
    parser.add_argument("--top-checks", help="logs of the top's own checks, if apart from --checks")
    parser.add_argument("--ports", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.top_checks = args.top_checks or args.checks
    steps, faults = chain(args)

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # SIGN-OFF REPORTS
    reports = {}
    for level in LEVELS:
        run = sources(args)[level][0]
        path = Path(args.signoff) / run / "report.json"
        if path.is_file():
            reports[run] = json.loads(path.read_text())

    rows = []
    for folder, name, source, content, target, commit, cover, note in entries(args):
        if not source.is_file():
            faults.append(f"MISSING {folder}/{name}: {source} (make {target})")
            rows.append((f"{folder}/{name}", content, f"make {target}", "-", f"MISSING: {source}", "", ""))
            continue
        (out / folder).mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, out / folder / name)
        digest = sha256(source)

        if target == "committed":
            covered = ""
        elif folder.endswith("/reports"):
            covered = "no sign-off check: the project's own check"
        elif name.startswith("plover_top") and name.endswith(".lib"):
            setting = f" TOP_BUILD={args.top}" if args.top != "plover_top" else ""
            covered = (f"no sign-off run reads it: make view-timing{setting} compares it with flat timing "
                       "(reports/view_timing_*.log)")
        else:
            covered = "no sign-off run reads it"
        if cover is not None:
            report_level, checks, key = cover
            report = reports.get(report_level)
            where = Path(args.signoff) / report_level / "report.json"
            if report is None:
                covered = f"MISSING {where}"
                faults.append(f"MISSING {where}, which covers {folder}/{name}")
            else:
                states = ", ".join(f"{check} {report['checks'].get(check, {}).get('status', 'not run')}"
                                   for check in checks)
                covered = f"{where} SIGNOFF {report['verdict']}" + (f" ({states})" if states else "")
                if key is not None:
                    read = report.get("inputs", {}).get(key)
                    if read is None:
                        covered += f"; {key} is not among the run's inputs"
                        faults.append(f"UNREAD {folder}/{name}: {where} did not read {key}")
                    elif key.startswith("build/") and Path(args.build, *Path(key).parts[1:]).is_file():
                        if read == sha256(Path(args.build, *Path(key).parts[1:])):
                            covered += f"; the run read {key} as it is now"
                        else:
                            covered += f"; the run read another {key}"
                            faults.append(f"STALE {folder}/{name}: {where} read another {key}")
                    elif read == digest:
                        covered += "; the run read this file"
                    else:
                        covered += f"; the run read another {key}"
                        faults.append(f"STALE {folder}/{name}: {where} read another {key}")
        verdict = verdict_of(commit[1]) if commit[0] == "log" else ""
        if verdict:
            covered = f"{covered}, whose log ends {verdict}"
        if note == "sign-off's estimate":
            report = reports.get(cover[0], {})
            said = [text for text in report.get("checks", {}).get("power", {}).get("notes", []) if "estimate" in text]
            note = f"estimate, in sign-off's words: {'; '.join(said)}" if said else ""
        written = "committed file" if target == "committed" else f"make {target}"
        rows.append((f"{folder}/{name}", content, written, commit_of(commit, args), covered, note, digest))

    # MANIFEST
    lines = [
        "Plover-CDR hand-off package",
        "",
        f"Gathered at commit {args.commit}, {time.strftime('%Y-%m-%d %H:%M %Z')}, from {args.build}.",
    ]
    for level in LEVELS:
        run = sources(args)[level][0]
        name = level if run == level else f"{level} from the functional ECO, database {args.build}/{run}"
        report = reports.get(run)
        if report is None:
            lines.append(f"{name}: no sign-off report in {args.signoff}/{run}")
            continue
        failing = [check for check, state in report["checks"].items() if state.get("status") in ("fail", "open")]
        lines.append(f"{name}: SIGNOFF {report['verdict']} in {args.signoff}/{run} (sign-off {report['version']})"
                     + (f", not passed: {', '.join(failing)}" if failing else ""))
    lines += ["", "Databases of the top, each ECO on the routed database before it:"]
    for number, (level, patches) in enumerate(steps):
        path = Path(args.signoff) / level / "report.json"
        if path.is_file():
            report = json.loads(path.read_text())
            verdict = f"SIGNOFF {report['verdict']} in {args.signoff}/{level} (sign-off {report['version']})"
        else:
            verdict = f"no sign-off report in {args.signoff}/{level}"
            faults.append(f"MISSING {path}, the verdict of {level}")
        start = "the release's top" if number == 0 else f"ECO on {steps[number - 1][0]}"
        lines.append(f"    {level} ({start}, database {args.build}/{level}): {verdict}")
        for patch in patches:
            if Path(patch).is_file():
                lines.append(f"        {patch}  sha256 {sha256(Path(patch))}")
            else:
                lines.append(f"        {patch}  MISSING")
                faults.append(f"MISSING {patch}, a patch of {level}")
    lines.append("")
    for row in rows:
        path, content, target, commit, covered, note, digest = row
        lines.append(path)
        lines.append(f"    content:    {content}")
        lines.append(f"    written by: {target} at commit {commit}")
        lines.append(f"    covered by: {covered}")
        if note:
            lines.append(f"    note:       {note}")
        if digest:
            lines.append(f"    sha256:     {digest}")
    if faults:
        lines += ["", "Faults:"] + [f"    {fault}" for fault in faults]
    (out / "MANIFEST.txt").write_text("\n".join(lines) + "\n")

    for fault in faults:
        print(fault)
    print(f"{sum(1 for row in rows if row[6])} of {len(rows)} files in {out}, manifest {out / 'MANIFEST.txt'}")
    print(f"HANDOFF {'FAIL' if faults else 'PASS'}: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
