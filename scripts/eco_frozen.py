#!/usr/bin/env python3
import argparse
import math
import re

# RELEASE 1.1 BOUNDS
# The repair on global routes adds buffers and resizes cells around the cone, and resized cells that
# grew are legalized beside their old places. Rerouting the cone's nets in the routed release also
# moves the release nets that share its congested routing cells. The shares below bound what the
# closing ECO layout needed (run record Release 1.1 ECO layout), with some room for another round.
# They were set after that layout, so they are bounds and not targets.
REPAIR_SHARE = 0.6
RESIZE_SHARE = 0.25
LAYOUT_SHARE = 0.3
ROUTE_FACTOR = 4.5

# RELEASE 1.2 GOALS
# Derived from the cone before the layout, by the rule of the specification's Release 1.2 ECO
# (Goals of the layout). Every start cell keeps its width and place, so none may move.
CONE_REPAIR_SHARE = 1.0
CONE_REPAIR_CELLS = 20
START_LAYOUT_SHARE = 0.3
CONE_ROUTE_FACTOR = 3


def read_figures(path):
    figures = {}
    for name, value in re.findall(r"^set (eco_\w+) (\d+)$", open(path).read(), re.M):
        figures[name] = int(value)
    registers = re.search(r"^set eco_registers \{\n(.*?)^\}", open(path).read(), re.M | re.S)
    figures["eco_new_registers"] = len([line for line in registers.group(1).splitlines() if line.strip()])
    leaves = re.search(r"^set eco_leaves \{\n(.*?)^\}", open(path).read(), re.M | re.S)
    figures["eco_inputs"] = len([line for line in leaves.group(1).splitlines() if line.strip()])
    return figures


def toml_list(names):
    return "[\n" + "".join(f'    "{name}",\n' for name in names) + "]"


# GOALS
# Shares: added cells are the new cone and registers and the repair's buffers, removed cells the
# release's cone of the same endpoints with the buffers that its layout added, moved cells resized
# cells that grew, rerouted nets every net of the new cone, its inputs and endpoints, those of the
# repair and the release nets rerouted around them.
def share_goals(figures):
    cone = figures["eco_cone_cells"] + figures["eco_new_registers"]
    return {
        "cells_added": math.ceil(cone * (1 + REPAIR_SHARE)),
        "cells_removed": math.ceil(figures["eco_released_cone_cells"] * (1 + LAYOUT_SHARE)),
        "cells_moved": math.ceil(cone * RESIZE_SHARE),
        "nets_rerouted": math.ceil((figures["eco_cone_nets"] + figures["eco_inputs"] + figures["eco_changed_endpoints"])
                                   * ROUTE_FACTOR),
    }


def cone_goals(figures):
    cone = figures["eco_cone_cells"] + figures["eco_new_registers"]
    return {
        "cells_added": math.ceil(cone * (1 + CONE_REPAIR_SHARE)) + CONE_REPAIR_CELLS,
        "cells_removed": math.ceil(figures["eco_released_cone_cells"] * (1 + START_LAYOUT_SHARE)),
        "cells_moved": 0,
        "nets_rerouted": CONE_ROUTE_FACTOR * (figures["eco_cone_nets"] + figures["eco_inputs"]
                                              + figures["eco_changed_endpoints"] + cone),
    }


RULES = {"shares": share_goals, "cone": cone_goals}


def goal_tables(goals):
    lines = []
    for figure, value in goals.items():
        lines += ["[[goal]]", f'figure = "{figure}"', f"max = {value}", ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cones", required=True, help="cone figures of the ECO stage")
    parser.add_argument("--cells", help="cells that the ECO stage removed, moved and added")
    parser.add_argument("--start", help="the start's final DEF")
    parser.add_argument("--out")
    parser.add_argument("--target", default="eco-frozen", help="make target that writes the file")
    parser.add_argument("--goals", choices=sorted(RULES), default="shares", help="rule of the goals")
    parser.add_argument("--goals-in", help="configuration that holds the goals, which the file then leaves out")
    parser.add_argument("--print-goals", action="store_true", help="print the cone's figures and goals only")
    arguments = parser.parse_args()

    figures = read_figures(arguments.cones)
    goals = RULES[arguments.goals](figures)
    summary = (f"{figures['eco_cone_cells']} cells and {figures['eco_new_registers']} new "
               f"registers for {figures['eco_changed_endpoints']} changed endpoints, {figures['eco_cone_nets']} nets and "
               f"{figures['eco_inputs']} inputs; the release's cone of the same endpoints: "
               f"{figures['eco_released_cone_cells']} cells")
    if arguments.print_goals:
        print(f"cone of the patched netlist: {summary}")
        print("\n".join(goal_tables(goals)))
        return
    if not (arguments.cells and arguments.start and arguments.out):
        parser.error("--cells, --start and --out are needed to write the frozen table")

    removed, moved, registers = [], [], []
    for line in open(arguments.cells):
        kind, name = line.split(None, 1)
        name = name.strip().replace("\\", "")
        {"removed": removed, "moved": moved, "register": registers}.get(kind, []).append(name)

    if moved:
        reason = ("the ECO removes the release's gates of the changed cones, legalizes the cells that the repair "
                  "made wider and clocks its new registers from the leaves of their neighbours")
    elif registers:
        reason = ("the ECO removes the start's gates of the changed cones and clocks its new registers from the "
                  "leaves of their neighbours")
    else:
        reason = "the ECO removes the start's gates of the changed cones and adds no register"
    lines = [
        f"# Generated by make {arguments.target} (scripts/eco_frozen.py) from the ECO stage's cone and cell lists.",
        f"# Cone of the patched netlist: {summary}.",
    ]
    if arguments.goals_in:
        lines += [f"# The goals stand in {arguments.goals_in}, committed before the layout."]
    lines += [
        "[frozen]",
        f'start = "{arguments.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        f'reason = "{reason}"',
        "except = [",
    ]
    if registers:
        lines += ["    # Registers that the patches add, on their neighbours' clock leaves"]
        lines += [f'    "{name}",' for name in registers]
    if moved or not arguments.goals_in:
        lines += ["    # Cells that the repair made wider, legalized beside their old place"]
        lines += [f'    "{name}",' for name in moved]
    lines += ["    # Gates of the release's cones that no longer reach a load"]
    lines += [f'    "{name}",' for name in removed]
    lines += ["]", ""]
    if not arguments.goals_in:
        lines += goal_tables(goals)
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"{arguments.out}: {len(removed)} removed, {len(moved)} moved, {len(registers)} new registers; goals {goals}")


if __name__ == "__main__":
    main()
