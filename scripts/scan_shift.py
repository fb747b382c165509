#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")


def fail(message):
    print(f"MISS {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"input {path} is missing")
    with open(path) as handle:
        return handle.read()


# NETLIST

def module_text(text, name, path):
    match = re.search(r"^module\s+" + re.escape(name) + r"\s*\((.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"module {name} not found in {path}")
    return match.group(0)


def ports(module):
    declared = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", module, re.M):
        for name in names.split(","):
            name = name.strip()
            if name:
                declared.append((direction, width or "", name))
    return declared


def plain(name):
    return name[1:] if name.startswith("\\") else name


def instances(module):
    """Yield master, instance name and pin connections of every cell."""
    body = module.split(";", 1)[1]
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins))
        yield master, plain(name), connections


# CHAIN REPORT

def chains(path):
    found = []
    for line in read(path).splitlines():
        header = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+) flops", line)
        if header:
            found.append({"bit": int(header.group(1)), "domain": header.group(2),
                          "count": int(header.group(3)), "flops": []})
        elif line.startswith("  ") and found:
            found[-1]["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            fail(f"unparsed line in {path}: {line}")
    if not found:
        fail(f"no chain in {path}")
    return found


# CELL MODELS
# The kit's models are read at run time. Flavours other than R are the same function under
# another name, and a cell without pins (taps) is an empty module. Every edge flop gets 20 ps
# from clock to output. With zero delay a flop behind a deeper branch of the tree could take
# its neighbour's new value, depending on the order in which the simulator settles the tree.

def cell_models(kit_dir, masters, physical, out_path):
    modules = {}
    primitives = {}
    files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if not files:
        fail(f"no cell models in {kit_dir}")
    for path in files:
        text = read(path)
        for block in re.findall(r"^primitive\s.*?^endprimitive", text, re.S | re.M):
            primitives[re.match(r"primitive\s+(\w+)", block).group(1)] = block
        for block in re.findall(r"^module\s.*?^endmodule", text, re.S | re.M):
            modules[re.match(r"module\s+(\w+)", block).group(1)] = block
    lines = ["`timescale 1ns/10ps"] + list(primitives.values())
    for master in sorted(masters):
        base = re.sub(r"_75t_(L|SL)$", "_75t_R", master)
        if base not in modules and master in physical:
            lines.append(f"module {master};\nendmodule")
            continue
        if base not in modules:
            fail(f"no model for cell {master}")
        block = modules[base].replace(base, master, 1)
        if "altos_dff " in block:
            block = re.sub(r"^(\s*)buf \((Q|QN),", r"\1buf #0.02 (\2,", block, flags=re.M)
        lines.append(block)
    with open(out_path, "w") as handle:
        handle.write("\n\n".join(lines) + "\n")


# PARTITION STAND-IN
# A partition's chains are checked at its own level, so at the top it shifts its scan inputs
# through one stage on its own test clock pin, and only while both shift controls are high.

def partition_model(name, declared, out_path):
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} {width} {port}" for direction, width, port in declared))
    lines.append(");")
    scan_width = next(width for direction, width, port in declared if port == "scan_in")
    lines.append(f"  reg {scan_width} scan_hold;")
    lines.append("  always @(posedge test_clk)")
    lines.append("    scan_hold <= (test_mode === 1'b1 && scan_en === 1'b1) ? scan_in : 'x;")
    lines.append("  assign scan_out = scan_hold;")
    for direction, width, port in declared:
        if direction == "output" and port != "scan_out":
            lines.append(f"  assign {port} = 'x;")
    lines.append("endmodule")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def partition_wiring(rtl_path, partition):
    """Top scan bits of each partition instance, as the RTL connects them."""
    wiring = {}
    text = read(rtl_path)
    for instance, body in re.findall(r"\b" + partition + r"\s+(\w+)\s*\((.*?)\);", text, re.S):
        found = {}
        for port in ("scan_in", "scan_out"):
            match = re.search(r"\." + port + r"\s*\(\s*" + port + r"\[(\d+):(\d+)\]\s*\)", body)
            if not match:
                fail(f"{instance}.{port} in {rtl_path} is not a slice of the top's {port}")
            found[port] = (int(match.group(1)), int(match.group(2)))
        if found["scan_in"] != found["scan_out"]:
            fail(f"{instance} takes scan_in{list(found['scan_in'])} but drives scan_out{list(found['scan_out'])}")
        wiring[instance] = found["scan_in"]
    if not wiring:
        fail(f"no {partition} instance in {rtl_path}")
    return wiring


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's cell models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--partition", help="module of the hardened partition, modelled by a stand-in")
    parser.add_argument("--partition-netlist", help="the partition's netlist, for its ports")
    parser.add_argument("--rtl", help="the top's RTL, for the partitions' scan slices")
    parser.add_argument("--model", action="append", default=[], help="model of a macro")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    netlist = read(args.netlist)
    top = module_text(netlist, args.top, args.netlist)
    top_ports = ports(top)
    widths = {port: width for direction, width, port in top_ports}
    for port in ("test_clk", "test_mode", "scan_en", "scan_in", "scan_out"):
        if port not in widths:
            fail(f"{args.netlist}: {args.top} has no port {port}")
    scan_width = int(re.match(r"\[(\d+):0\]", widths["scan_in"]).group(1)) + 1

    cells = {}
    masters = set()
    connected = set()
    partitions = {}
    for master, name, connections in instances(top):
        if args.partition and master == args.partition:
            partitions[name] = connections
            continue
        cells[name] = (master, connections)
        if "_ASAP7_75t_" in master:
            masters.add(master)
            if connections:
                connected.add(master)

    # STRUCTURE
    misses = []
    listed = chains(args.chains)
    on_chain = {}
    for chain in listed:
        if len(chain["flops"]) != chain["count"]:
            misses.append(f"chain {chain['bit']}: report gives {chain['count']} flops and lists {len(chain['flops'])}")
        if not 0 <= chain["bit"] < scan_width:
            misses.append(f"chain {chain['bit']}: no such scan port")
        for flop in chain["flops"]:
            if flop in on_chain:
                misses.append(f"{flop} is on chains {on_chain[flop]} and {chain['bit']}")
            on_chain[flop] = chain["bit"]
            if flop not in cells:
                misses.append(f"chain {chain['bit']}: {flop} is not in the netlist")
            elif "SI" not in cells[flop][1]:
                misses.append(f"chain {chain['bit']}: {flop} ({cells[flop][0]}) is not a scan flop")
    scan_flops = [name for name, (master, connections) in cells.items() if "SI" in connections]
    for flop in scan_flops:
        if flop not in on_chain:
            misses.append(f"scan flop {flop} is on no chain of the report")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        sys.exit(1)

    # BENCH INCLUDES
    files = [os.path.join(args.out, "cells.v")]
    cell_models(args.kit, masters, masters - connected, files[0])
    wiring = {}
    if partitions:
        if not args.partition_netlist or not args.rtl:
            fail("a partition instance needs --partition-netlist and --rtl")
        partition_text = module_text(read(args.partition_netlist), args.partition, args.partition_netlist)
        files.append(os.path.join(args.out, "partition.v"))
        partition_model(args.partition, ports(partition_text), files[-1])
        wiring = partition_wiring(args.rtl, args.partition)
        if sorted(wiring) != sorted(partitions):
            fail(f"partition instances {sorted(partitions)} in the netlist, {sorted(wiring)} in the RTL")
    for model in args.model:
        read(model)
        files.append(model)
    files.append(args.netlist)

    # Every chain, with its scan port, length and polarity. A partition's slice counts as chains
    # of one non-inverting stage. Each SDFH stage has only QN, so a chain inverts once a flop.
    rows = []
    for chain in listed:
        rows.append((chain["bit"], chain["flops"], len(chain["flops"]) % 2))
    for instance, (high, low) in sorted(wiring.items()):
        for bit in range(low, high + 1):
            rows.append((bit, None, 0))
    rows.sort()
    bits = [bit for bit, flops, invert in rows]
    if len(set(bits)) != len(bits):
        fail("a scan port is taken by two chains")
    longest = max(len(flops) if flops else 1 for bit, flops, invert in rows)

    lines = []
    lines.append(f"localparam int CHAINS = {len(rows)};")
    lines.append(f"localparam int SCAN_WIDTH = {scan_width};")
    lines.append(f"localparam int LONGEST = {longest};")
    lines.append("localparam int CHAIN_BIT [CHAINS] = '{" + ", ".join(str(bit) for bit in bits) + "};")
    lines.append("localparam int CHAIN_LENGTH [CHAINS] = '{"
                 + ", ".join(str(len(flops) if flops else 1) for bit, flops, invert in rows) + "};")
    lines.append("localparam bit CHAIN_INVERT [CHAINS] = '{"
                 + ", ".join(str(invert) for bit, flops, invert in rows) + "};")
    lines.append("localparam bit CHAIN_STATE [CHAINS] = '{"
                 + ", ".join("1" if flops else "0" for bit, flops, invert in rows) + "};")
    sizes = lines
    lines = []

    # DUT
    connections = []
    for direction, width, port in top_ports:
        if port == "test_clk":
            value = "test_clk"
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input":
            value = "'x"
        else:
            value = ""
        connections.append(f"  .{port}({value})")
    lines.append(f"{args.top} dut (")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")

    # FLOP STATES IN CHAIN ORDER
    lines.append("wire [LONGEST-1:0] flop_state [CHAINS];")
    for index, (bit, flops, invert) in enumerate(rows):
        for position, flop in enumerate(flops or []):
            lines.append(f"assign flop_state[{index}][{position}] = dut.{escaped(flop)}.QN;")
    lines.append("")

    # PARTITION SLICES
    lines.append(f"localparam int PARTITIONS = {len(wiring)};")
    if wiring:
        ordered = sorted(wiring.items(), key=lambda item: item[1][1])
        width = ordered[0][1][0] - ordered[0][1][1] + 1
        lines.append(f"localparam int PARTITION_WIDTH = {width};")
        lines.append("localparam int PARTITION_BASE [PARTITIONS] = '{"
                     + ", ".join(str(low) for instance, (high, low) in ordered) + "};")
        lines.append("localparam string PARTITION_NAME [PARTITIONS] = '{"
                     + ", ".join(f'"{instance}"' for instance, slice_bits in ordered) + "};")
        lines.append("wire [PARTITION_WIDTH-1:0] partition_scan_in [PARTITIONS];")
        lines.append("wire [PARTITION_WIDTH-1:0] partition_scan_out [PARTITIONS];")
        for index, (instance, slice_bits) in enumerate(ordered):
            lines.append(f"assign partition_scan_in[{index}] = dut.{instance}.scan_in;")
            lines.append(f"assign partition_scan_out[{index}] = dut.{instance}.scan_out;")
    else:
        lines.append("localparam int PARTITION_WIDTH = 1;")
        lines.append("localparam int PARTITION_BASE [1] = '{0};")
        lines.append("localparam string PARTITION_NAME [1] = '{\"\"};")
        lines.append("wire [0:0] partition_scan_in [1];")
        lines.append("wire [0:0] partition_scan_out [1];")

    with open(os.path.join(args.out, "scan_shift_sizes.svh"), "w") as handle:
        handle.write("\n".join(sizes) + "\n")
    with open(os.path.join(args.out, "scan_shift_design.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    flops = sum(len(flops) for bit, flops, invert in rows if flops)
    print(f"scan: {len(listed)} chains of {flops} flops, {len(wiring)} partitions, longest {longest}")


if __name__ == "__main__":
    main()
