#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import cell_models


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True, help="cell models of the netlist's masters")
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL simulated beside the netlist, whose kit cells need models too")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    if "endmodule" not in text:
        sys.exit("no endmodule in " + arguments.netlist)

    masters = set()
    physical = set()
    for master, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(?:\\\S+\s|\w+)\s*\((.*?)\);", text, re.S | re.M):
        masters.add(master)
        if not pins.strip():
            physical.add(master)
    for source in arguments.rtl:
        masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", open(source).read(), re.M))
    if not masters:
        sys.exit("no kit cell in " + arguments.netlist)
    cell_models(arguments.kit, masters, physical, arguments.out)
    print(f"{arguments.out}: {len(masters)} cells, {len(physical)} without pins")


if __name__ == "__main__":
    main()
