#!/usr/bin/env python3
"""Lists the logic that a functional ECO must carry from the patched netlist into the routed database."""
import argparse
import ast
import gzip
import hashlib
import random
import re
import subprocess
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

# LEF PINS
def read_lef_pins(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    return directions, blocks


# CELL FUNCTIONS
def read_liberty_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = compile(expression, cell, "eval")
                    functions.setdefault("_text", {})[(cell, pin)] = expression
    return functions


# NETLIST
identifier = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_base(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, directions, blocks):
        text = open(path).read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        self.top = module.group(1)
        body = module.group(3)
        self.inputs, self.outputs = set(), set()
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        statement = re.compile(r"(\w+)\s+(" + identifier + r")\s*\((.*?)\)\s*;", re.S)
        for master, name, pins in statement.findall(body):
            if master in ("input", "output", "wire", "module", "assign"):
                continue
            if master not in directions:
                raise SystemExit(f"{path}: no LEF view of {master}")
            name = plain(name)
            connections = {}
            for pin, net in re.findall(r"\.(" + identifier + r")\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                pin = plain(pin)
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    items = [plain(item) for item in re.findall(identifier, net[1:-1])]
                    for index, item in enumerate(items):
                        connections[f"{pin}[{len(items) - 1 - index}]"] = item
                elif pin in directions[master]:
                    connections[pin] = plain(net)
                else:
                    raise SystemExit(f"{path}: bus pin {pin} of {name} is not a concatenation")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions
        self.blocks = blocks

    def kind(self, name):
        master = self.cells[name][0]
        if master in self.blocks:
            return "macro"
        if re.match(r"(DFF|SDF|ICG|DHL|DLL)", master):
            return "register"
        return "logic"


def function(master):
    stem = re.sub(r"x\d*p?\d*f?_ASAP7_75t_(R|L|SL)$", "", master)
    return {"CKINVDC": "INV", "HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF"}.get(stem, stem)


# CONES
class Cones:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        """The boundary that drives a net: a register, macro or port, or None for logic."""
        netlist = self.netlist
        if net in netlist.inputs and net not in netlist.driver:
            return ("port", net, "")
        if net not in netlist.driver:
            return ("undriven", net, "")
        name, pin = netlist.driver[net]
        kind = netlist.kind(name)
        if kind == "register":
            return ("register", register_base(name), pin)
        if kind == "macro":
            return ("macro", name, pin)
        return None

    def digest(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            text = "|".join(leaf)
        else:
            name, _ = self.netlist.driver[net]
            master, connections = self.netlist.cells[name]
            inputs = sorted((pin, self.digest(other)) for pin, other in connections.items()
                            if self.netlist.directions[master][pin] != "OUTPUT")
            cell = function(master)
            if cell == "BUF":
                text = inputs[0][1]
            else:
                text = cell + "(" + ",".join(f"{pin}={value}" for pin, value in inputs) + ")"
            text = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = text
        return text

    def cells_behind(self, net, found):
        stack = [net]
        while stack:
            net = stack.pop()
            if self.leaf(net) is not None:
                continue
            name, _ = self.netlist.driver[net]
            if name in found:
                continue
            found.add(name)
            master, connections = self.netlist.cells[name]
            for pin, other in connections.items():
                if self.netlist.directions[master][pin] != "OUTPUT":
                    stack.append(other)


# SIMULATION
# Both cones are evaluated on the same patterns, each cone input taking the value that its name gives
# it in both netlists. Uniform patterns find most changes; patterns where every bit of an index holds
# the same value in every bus meet the equal operands of comparators, and sparse and dense ones the
# rare terms of wide ANDs and ORs.
PATTERN_WORDS = 4096


def input_value(leaf):
    kind, name, pin = leaf
    bit = re.search(r"\[(\d+)\]$", name)
    index = int(bit.group(1)) if bit else 0
    uniform = random.Random("uniform|" + "|".join(leaf)).getrandbits(PATTERN_WORDS)
    indexed = random.Random(f"index|{index}|{pin}").getrandbits(PATTERN_WORDS)
    generator = random.Random("density|" + "|".join(leaf))
    sparse = generator.getrandbits(PATTERN_WORDS) & generator.getrandbits(PATTERN_WORDS) & generator.getrandbits(PATTERN_WORDS)
    dense = generator.getrandbits(PATTERN_WORDS) | generator.getrandbits(PATTERN_WORDS) | generator.getrandbits(PATTERN_WORDS)
    quarter = PATTERN_WORDS // 4
    mask = (1 << quarter) - 1
    return ((uniform & mask) | ((indexed & mask) << quarter) | ((sparse & mask) << 2 * quarter)
            | ((dense & mask) << 3 * quarter))


class Simulation:
    def __init__(self, netlist, cones, functions):
        self.netlist = netlist
        self.cones = cones
        self.functions = functions
        self.values = {}
        self.mask = (1 << PATTERN_WORDS) - 1

    def value(self, net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in self.values:
                stack.pop()
                continue
            leaf = self.cones.leaf(net)
            if leaf is not None:
                self.values[net] = input_value(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[net]
            master, connections = self.netlist.cells[name]
            inputs = {other_pin: other for other_pin, other in connections.items()
                      if self.netlist.directions[master][other_pin] != "OUTPUT"}
            waiting = [other for other in inputs.values() if other not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            if master not in self.functions or pin not in self.functions[master]:
                if function(master) in ("TIEHI", "TIELO"):
                    self.values[net] = self.mask if function(master) == "TIEHI" else 0
                    stack.pop()
                    continue
                raise SystemExit(f"no Liberty function for {master}/{pin}")
            scope = {other_pin: self.values[other] for other_pin, other in inputs.items()}
            self.values[net] = eval(self.functions[master][pin], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


# PROOF OF A CONE
# The two cones of one endpoint go to the SMT solver as Boolean formulas over the shared cone inputs.
def smt_expression(node, names):
    if isinstance(node, ast.Expression):
        return smt_expression(node.body, names)
    if isinstance(node, ast.Name):
        return names[node.id]
    if isinstance(node, ast.Constant):
        return "true" if node.value else "false"
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt_expression(node.operand, names)})"
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return f"({operator} {smt_expression(node.left, names)} {smt_expression(node.right, names)})"
    raise SystemExit(f"cannot write {ast.dump(node)} for the solver")


def smt_cone(netlist, cones, functions, net, tag, lines, leaves, done):
    stack = [net]
    while stack:
        net = stack[-1]
        if (tag, net) in done:
            stack.pop()
            continue
        leaf = cones.leaf(net)
        symbol = f"|{tag}:{net}|"
        if leaf is not None:
            leaves.add("|in:" + "|".join(leaf).replace("|", "/") + "|")
            lines.append(f"(define-fun {symbol} () Bool {'|in:' + '|'.join(leaf).replace('|', '/') + '|'})")
            done.add((tag, net))
            stack.pop()
            continue
        name, pin = netlist.driver[net]
        master, connections = netlist.cells[name]
        inputs = {other_pin: other for other_pin, other in connections.items()
                  if netlist.directions[master][other_pin] != "OUTPUT"}
        waiting = [other for other in inputs.values() if (tag, other) not in done]
        if waiting:
            stack.extend(waiting)
            continue
        if function(master) in ("TIEHI", "TIELO"):
            body = "true" if function(master) == "TIEHI" else "false"
        else:
            text = functions["_text"][(master, pin)]
            body = smt_expression(ast.parse(text, mode="eval"), {other_pin: f"|{tag}:{other}|" for other_pin, other in inputs.items()})
        lines.append(f"(define-fun {symbol} () Bool {body})")
        done.add((tag, net))
        stack.pop()


def cones_equal(old, old_cones, new, new_cones, functions, old_net, new_net):
    lines, leaves, done = [], set(), set()
    smt_cone(old, old_cones, functions, old_net, "old", lines, leaves, done)
    smt_cone(new, new_cones, functions, new_net, "new", lines, leaves, done)
    text = "".join(f"(declare-const {leaf} Bool)\n" for leaf in sorted(leaves)) + "\n".join(lines)
    text += f"\n(assert (not (= |old:{old_net}| |new:{new_net}|)))\n(check-sat)\n"
    answer = subprocess.run(["z3", "-in", "-T:60"], input=text, capture_output=True, text=True).stdout.strip()
    if answer not in ("sat", "unsat"):
        raise SystemExit(f"the solver gave no answer on the cone of {new_net}: {answer}")
    return answer == "unsat"


def endpoints(netlist):
    """Every register and macro input and every output port, with the net it reads."""
    points = {}
    for name, (master, connections) in netlist.cells.items():
        kind = netlist.kind(name)
        if kind == "logic":
            continue
        key_name = register_base(name) if kind == "register" else name
        for pin, net in connections.items():
            if netlist.directions[master][pin] != "OUTPUT":
                points[(kind, key_name, pin)] = net
    for port in netlist.outputs:
        points[("port", port, "")] = port
    return points


def tcl_list(items):
    def word(item):
        item = str(item)
        return "{" + item + "}" if re.search(r"[\s\[\]$\\{}\"]", item) or not item else item
    return " ".join(word(item) for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="synthesized netlist of the release")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock-pins", nargs="+", default=["CLK"], help="pins whose cone is a clock")
    parser.add_argument("--prefix", default="eco", help="prefix of the carried cells and nets")
    parser.add_argument("--prove-shared", action="store_true",
                        help="prove each restructured cone that shares cells with the changed ones")
    parser.add_argument("--out", required=True, help="Tcl file of the cones")
    arguments = parser.parse_args()

    directions, blocks = read_lef_pins(arguments.lef)
    old = Netlist(arguments.reference, directions, blocks)
    new = Netlist(arguments.netlist, directions, blocks)
    old_cones, new_cones = Cones(old), Cones(new)
    functions = read_liberty_functions(arguments.liberty)
    old_simulation = Simulation(old, old_cones, functions)
    new_simulation = Simulation(new, new_cones, functions)
    old_points, new_points = endpoints(old), endpoints(new)

    old_registers = {register_base(name): name for name in old.cells if old.kind(name) == "register"}
    new_registers = {register_base(name): name for name in new.cells if new.kind(name) == "register"}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))

    # CHANGED ENDPOINTS
    # An endpoint changed when it is new, or when its fan-in cone, read up to registers, macros and
    # ports by their names, differs from the release's in structure and then also on the patterns.
    # Synthesis restructures logic far from the patch, so structure alone would carry thousands of
    # unchanged cones. The equivalence check of the ECO's netlist proves afterwards that none was missed.
    # A cone that reads a register the patches added has changed, however rarely that register shows on
    # the patterns (the trigger path's burst registers behind the new start condition).
    reads_new = {}

    def reads_added(net):
        stack = [net]
        while stack:
            net = stack[-1]
            if net in reads_new:
                stack.pop()
                continue
            leaf = new_cones.leaf(net)
            if leaf is not None:
                reads_new[net] = leaf[0] == "register" and leaf[1] in added_set
                stack.pop()
                continue
            name, _ = new.driver[net]
            master, connections = new.cells[name]
            inputs = [other for pin, other in connections.items() if directions[master][pin] != "OUTPUT"]
            waiting = [other for other in inputs if other not in reads_new]
            if waiting:
                stack.extend(waiting)
                continue
            reads_new[net] = any(reads_new[other] for other in inputs)
            stack.pop()
        return reads_new[net]

    added_set = set(added)
    changed = []
    restructured = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            changed.append(key)
        elif new_cones.digest(net) != old_cones.digest(old_points[key]):
            restructured.append(key)
            if reads_added(net) or new_simulation.value(net) != old_simulation.value(old_points[key]):
                changed.append(key)

    # SHARED CONES
    # The patterns can miss a change that needs a rare state: release 1.2's pop changes the next state of
    # head_valid in lanes 2 and 3 only when a burst is given up with one entry left, which neither the
    # patterns nor the stage's equivalence guide showed. With --prove-shared, each restructured cone that
    # shares a cell with a changed one is compared by the solver, and counts as changed unless proved equal.
    if arguments.prove_shared:
        shared = set()
        for key in changed:
            new_cones.cells_behind(new_points[key], shared)
        proved = 0
        for key in restructured:
            if key in changed:
                continue
            reached = set()
            new_cones.cells_behind(new_points[key], reached)
            if not reached & shared:
                continue
            if cones_equal(old, old_cones, new, new_cones, functions, old_points[key], new_points[key]):
                proved += 1
            else:
                changed.append(key)
                print("proved different:", *key)
        print(f"shared cones: {proved} proved equal")
    clock_changes = [key for key in changed if key[2] in arguments.clock_pins and key[1] not in added]
    if clock_changes:
        raise SystemExit("a clock cone changed, which this stage does not carry: " + str(clock_changes[:5]))
    data_changed = [key for key in changed if key[2] not in arguments.clock_pins]

    cone = set()
    for key in data_changed:
        new_cones.cells_behind(new_points[key], cone)
    released_cone = set()
    for key in data_changed:
        if key in old_points:
            old_cones.cells_behind(old_points[key], released_cone)

    # NETS OF THE CARRIED LOGIC
    # Nets between carried cells get new names; a cone input keeps the name of its boundary.
    nets = {}
    leaves = {}
    for name in sorted(cone):
        master, connections = new.cells[name]
        for pin, net in connections.items():
            if net in nets:
                continue
            leaf = new_cones.leaf(net)
            if leaf is None:
                nets[net] = f"{arguments.prefix}_net_{len(nets)}"
            elif leaf[0] == "undriven":
                raise SystemExit(f"undriven net {net} in the carried cone")
            else:
                nets[net] = None
                leaves[net] = leaf
    for key in data_changed:
        net = new_points[key]
        if net not in nets:
            leaf = new_cones.leaf(net)
            nets[net] = None
            leaves[net] = leaf

    def database_name(leaf):
        kind, name, pin = leaf
        if kind == "register":
            return old_registers.get(name, new_registers.get(name))
        return name

    with open(arguments.out, "w") as out:
        out.write(f"set eco_cone_cells {len(cone)}\n")
        out.write(f"set eco_changed_endpoints {len(data_changed)}\n")
        out.write(f"set eco_released_cone_cells {len(released_cone)}\n")
        out.write(f"set eco_cone_nets {sum(1 for name in nets.values() if name)}\n")
        out.write("set eco_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            kind, name, pin = leaf
            out.write("  {" + tcl_list([net, kind, database_name(leaf), pin]) + "}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for index, name in enumerate(sorted(cone)):
            master, connections = new.cells[name]
            pins = []
            for pin, net in sorted(connections.items()):
                pins += [pin, nets[net] or net]
            out.write("  {" + tcl_list([f"{arguments.prefix}_cell_{index}", master, tcl_list(pins)]) + "}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for base in added:
            name = new_registers[base]
            master, connections = new.cells[name]
            clock = connections.get("CLK")
            neighbours = [other for other, _ in new.loads.get(clock, [])
                          if other != name and new.kind(other) == "register"
                          and register_base(other) in old_registers]
            if not neighbours:
                raise SystemExit(f"new register {name} has no released register on its clock net {clock}")
            neighbour = max(neighbours, key=lambda other: len(_common(other, name)))
            pins = []
            for pin, net in sorted(connections.items()):
                if pin != "CLK" and directions[master][pin] != "OUTPUT":
                    pins += [pin, nets.get(net) or net]
            out.write("  {" + tcl_list([name, master, old_registers[register_base(neighbour)],
                                          tcl_list(pins)]) + "}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for key in data_changed:
            kind, name, pin = key
            if kind == "register" and name in added:
                continue
            net = new_points[key]
            target = old_registers[name] if kind == "register" else name
            out.write("  {" + tcl_list([kind, target, pin, nets.get(net) or net]) + "}\n")
        out.write("}\n")
        out.write("set eco_removed_registers {" + tcl_list(old_registers[base] for base in removed) + "}\n")

    print(f"endpoints: {len(new_points)} in the patched netlist, {len(restructured)} restructured, {len(data_changed)} changed")
    print(f"registers: {len(added)} added, {len(removed)} removed")
    print(f"cone: {len(cone)} cells, {sum(1 for name in nets.values() if name)} nets, {len(leaves)} inputs; "
          f"the release's cone of the same endpoints: {len(released_cone)} cells")
    for key in data_changed:
        print("changed", *key)


def _common(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
