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
    parser.add_argument("--models", required=True, help="cell models of the netlist's masters")
    parser.add_argument("--bench", nargs="+", required=True, help="benches whose paths into dut are probed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", nargs="*", default=[], help="RTL simulated beside the netlist, whose kit cells need models too")
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()

    masters = set()
    physical = set()
    for master, pins in re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+(?:\\\S+\s|\w+)\s*\((.*?)\);", text, re.S | re.M):
        masters.add(master)
        if not pins.strip():
            physical.add(master)
    for source in arguments.rtl:
        masters.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", open(source).read(), re.M))
    cell_models(arguments.kit, masters, physical, arguments.models)
    if "endmodule" not in text:
        sys.exit("no endmodule in " + arguments.netlist)

    # REGISTERS OF THE NETLIST
    # Every flop of the kit has QN alone, so a register's value is its inverted output.
    registers = {}
    instances = {}
    for name, net in re.findall(r"^\s*(?:SDF|DFF)\w+\s+\\(\S+)\s*\(.*?\.QN\(([^()]*?)\s*\)", text, re.S | re.M):
        base = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
        registers[base] = net.strip()
        instances[base] = name

    def bits_of(path):
        """The register bits of one RTL signal: {(indices...): net}."""
        found = {}
        for name, net in registers.items():
            if name == path:
                found[()] = net
            elif name.startswith(path + "["):
                indices = re.fullmatch(r"((?:\[\d+\])+)", name[len(path):])
                if indices:
                    found[tuple(int(index) for index in re.findall(r"\d+", indices.group(1)))] = net
        return found

    # The lane words and lane_ready are the nets on each partition's pins.
    special = {}
    for lane in range(4):
        instance = re.search(r"\bplover_lane\s+u_lane%d\s*\((.*?)\);" % lane, text, re.S)
        if not instance:
            sys.exit(f"no partition u_lane{lane}")
        pins = instance.group(1)
        match = re.search(r"\.word_valid\(\s*([^()]*?)\s*\)", pins)
        ready = re.search(r"\.lane_ready\(\s*([^()]*?)\s*\)", pins)
        bus = re.search(r"\.word_data\(\s*\{([^}]*)\}\s*\)", pins)
        if not match or not ready or not bus:
            sys.exit(f"u_lane{lane} has no word_valid, lane_ready or word_data connection")
        special[("word_valid", lane)] = match.group(1)
        special[("lane_ready", lane)] = ready.group(1)
        special[("word_data", lane)] = [item.strip() for item in bus.group(1).split(",")]

    # PROBES
    # Each path that the bench reads below the top, outside the partitions, becomes a wire in a probe
    # instance of the same name. A register gives its bits; any other signal reads as unknown, and is
    # listed, so that a case that depends on it fails.
    # A register that the bench forces is reached through its D pin instead: the probe passes the D net
    # on, so that a force across a clock edge loads the register as it does in the RTL. Such a probe
    # reads the next value.
    paths = set()
    forced = set()
    for bench in arguments.bench:
        source = open(bench).read()
        paths.update(re.findall(r"\bdut\.((?:\w+(?:\[\d+\])*\.)*\w+)", source))
        forced.update(re.findall(r"\bforce\s+dut\.((?:\w+\.)*\w+)", source))
    interposed = {}
    paths = sorted(path for path in paths if not re.match(r"u_lane\d\.", path))
    scopes = {}
    for path in paths:
        scope, _, signal = path.rpartition(".")
        scopes.setdefault(scope, []).append(signal)
        parts = scope.split(".") if scope else []
        for depth in range(len(parts)):
            scopes.setdefault(".".join(parts[:depth]), [])
    # The blocks of one generate array share their probe's shape: each reads every signal that the
    # bench reads in any of them.
    shared = {}
    for scope, signals in scopes.items():
        shared.setdefault(re.sub(r"\[\d+\]", "[]", scope), set()).update(signals)
    for scope in scopes:
        scopes[scope] = sorted(shared[re.sub(r"\[\d+\]", "[]", scope)])

    modules = {}
    unknown = []
    inputs = {}

    def declare(path, lines, taps):
        if path == "time_count":
            found = bits_of("u_timebase.count")
        else:
            found = bits_of(path)
        if path in ("word_valid", "lane_ready"):
            lines.append(f"  wire [3:0] {path};")
            for lane in range(4):
                taps.append((f"{path}[{lane}]", special[(path, lane)], False))
            return
        if path == "word_data":
            lines.append("  wire [63:0] word_data [4];")
            for lane in range(4):
                for bit, net in enumerate(reversed(special[("word_data", lane)])):
                    taps.append((f"word_data[{lane}][{bit}]", net, False))
            return
        signal = path.rpartition(".")[2]
        if not found:
            unknown.append(path)
            lines.append(f"  wire [63:0] {signal} = 'x;")
            return
        shape = [max(index[axis] for index in found) + 1 for axis in range(len(next(iter(found))))]
        if len(shape) == 0:
            lines.append(f"  wire {signal};")
        elif len(shape) == 1:
            lines.append(f"  wire [{shape[0] - 1}:0] {signal};")
        else:
            lines.append(f"  wire [{shape[1] - 1}:0] {signal} [{shape[0]}];")
        for index, net in sorted(found.items()):
            target = signal + "".join(f"[{value}]" for value in index)
            if path in forced:
                instance = instances[path + "".join(f"[{value}]" for value in index)]
                statement = re.search(r"\\" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
                data = re.search(r"\.D\(\s*([^()]*?)\s*\)", statement.group(1))
                interposed[instance] = (f"probe_d_{len(interposed)}", f"{path.rpartition('.')[0]}.{target}")
                taps.append((target, data.group(1), False))
            else:
                taps.append((target, net, True))

    def emit(scope):
        lines = []
        taps = []
        for signal in scopes[scope]:
            declare(f"{scope}.{signal}" if scope else signal, lines, taps)
        children = sorted(other for other in scopes if other and other.rpartition(".")[0] == scope and other != scope)
        return lines, taps, children

    # The top's probes sit in the netlist's own module; deeper scopes are probe modules whose one
    # input carries their bits. A scope inside an array of generate blocks (name[N]) becomes a
    # generate loop over the array, each block taking its slice of the bits; indices that the
    # bench does not read get unknown bits.
    def block(scope, bits):
        lines, taps, children = emit(scope)
        body = []
        width = 0
        for target, net, inverted in taps:
            body.append(f"  assign {target} = {'~' if inverted else ''}{bits}[{width}];")
            width += 1
        nets = [net for _, net, _ in taps]
        arrays = {}
        for child in children:
            array = re.fullmatch(r"(\w+)\[(\d+)\]", child.rpartition(".")[2])
            if array:
                arrays.setdefault(array.group(1), []).append(int(array.group(2)))
                continue
            child_width, child_nets = build(child)
            name = child.rpartition(".")[2]
            if child_width:
                body.append(f"  {module_name(child)} {name} (.bits({bits}[{width + child_width - 1}:{width}]));")
            else:
                body.append(f"  {module_name(child)} {name} (.bits(1'b0));")
            width += child_width
            nets += child_nets
        for name, indices in sorted(arrays.items()):
            prefix = f"{scope}.{name}" if scope else name
            elements = {index: block(f"{prefix}[{index}]", "element") for index in indices}
            shapes = {tuple(lines) for lines, _, _, _ in elements.values()}
            if len(shapes) != 1:
                sys.exit(f"the blocks of {prefix} are read through different signals; probe them one by one")
            element_lines, element_body, element_width, _ = next(iter(elements.values()))
            count = max(indices) + 1
            body.append(f"  for (genvar index = 0; index < {count}; index++) begin : {name}")
            body.append(f"    wire [{max(element_width, 1) - 1}:0] element = {bits}[{width} + index * {element_width} +: {max(element_width, 1)}];")
            body += ["  " + line for line in element_lines + element_body]
            body.append("  end")
            for index in range(count):
                nets += elements[index][3] if index in elements else ["1'bx"] * element_width
            width += count * element_width
        return lines, body, width, nets

    def module_name(scope):
        return "probe_" + re.sub(r"\[\d+\]", "", scope).replace(".", "_")

    def build(scope):
        lines, body, width, nets = block(scope, "bits")
        module = module_name(scope)
        source = "\n".join([f"module {module} (input [{max(width, 1) - 1}:0] bits);"] + lines + body + ["endmodule"])
        if modules.setdefault(module, source) != source:
            sys.exit(f"the blocks of {scope} give probes of different shapes")
        return width, nets

    top_lines, top_taps, top_children = emit("")
    probes = ["  // PROBES OF THE DIRECTED CASES"] + top_lines
    for target, net, inverted in top_taps:
        probes.append(f"  assign {target} = {'~' if inverted else ''}{net} ;")
    for child in top_children:
        width, nets = build(child)
        items = " , ".join(f"{net} " for net in reversed(nets)) if nets else "1'b0"
        probes.append(f"  {module_name(child)} {child} (.bits({{ {items} }}));")
    for instance, (net, probe) in interposed.items():
        probes.append(f"  assign {net} = {probe};")
        text, count = re.subn(r"(\\" + re.escape(instance) + r"\s*\(.*?\.D\()\s*[^()]*?\s*\)",
                              lambda match: match.group(1) + net + " )", text, count=1, flags=re.S)
        if count != 1:
            sys.exit(f"no D pin on {instance}")
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\);", text, re.S).end()
    text = text[:header] + "".join(f"\n  wire {net};" for net, _ in interposed.values()) + text[header:]
    end = text.rfind("endmodule")
    with open(arguments.out, "w") as out:
        out.write(text[:end] + "\n".join(probes) + "\n" + text[end:] + "\n" + "\n\n".join(modules.values()) + "\n")
    for path in unknown:
        print(f"probe {path}: no register of that name, read as unknown")


if __name__ == "__main__":
    main()
