#!/usr/bin/env python3
"""Functional patch of ECO 1, from the base and patched netlists onto the routed start database."""

import argparse
import hashlib
import math
import random
import json
import re
import sys
from collections import defaultdict

WIDTH = 16384
MASK = (1 << WIDTH) - 1
# A signature is trusted for a cut only with at least this share of ones and of zeros.
TRUSTED_SHARE = 0.01
NEW_PREFIX = "eco1"


# Liberty

def liberty_expression(text):
    """A Liberty function as a Python expression over pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^*+()']|\S", text)
    out = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_(!]", token) or token in ("0", "1")
        if previous is not None and operand_start and (re.match(r"\w", previous) or previous in (")", "'")):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "'":
            out[-1] = f"(~{out[-1]})"
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        else:
            out.append(token)
        previous = token
    return " ".join(out)


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open(path) as text:
            for raw in text:
                line = raw.strip()
                opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
                if opened:
                    kind, argument = opened[1], opened[2].strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        cell = cells[argument] = {"pins": {}, "kind": "gate"}
                        pin = None
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        pin = cell["pins"][argument] = {"bus": kind == "bus"}
                    elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                        cell["kind"] = "flop" if kind == "ff" else "latch"
                    if line.endswith("}"):
                        stack.pop()
                    continue
                if line.startswith("}"):
                    if stack:
                        if stack[-1] in ("pin", "bus") and len(stack) == 3:
                            pin = None
                        stack.pop()
                    continue
                if cell is None:
                    continue
                attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;\s*$", line)
                if not attribute:
                    continue
                key, value = attribute[1], attribute[2].strip('"')
                if key == "clock_gating_integrated_cell" and len(stack) == 2:
                    cell["kind"] = "clock_gate"
                if pin is not None and len(stack) == 3:
                    if key in ("direction", "function"):
                        pin[key] = value
                    elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                        pin["clock"] = True
    for name, cell in cells.items():
        if name.startswith("sky130_sram_"):
            cell["kind"] = "macro"
        cell["inputs"] = [pin for pin, info in cell["pins"].items() if info.get("direction") == "input"]
        cell["outputs"] = [pin for pin, info in cell["pins"].items() if info.get("direction") == "output"]
        cell["clocks"] = [pin for pin, info in cell["pins"].items() if info.get("clock")]
        if cell["kind"] == "gate" and not cell["outputs"]:
            cell["kind"] = "other"
        if cell["kind"] == "gate":
            cell["functions"] = {}
            for pin in cell["outputs"]:
                function = cell["pins"][pin].get("function")
                if function is None:
                    cell["kind"] = "other"
                    break
                arguments = cell["inputs"]
                cell["functions"][pin] = eval(f"lambda {', '.join(arguments)}: {liberty_expression(function)}",
                                              {"MASK": MASK})
    return cells


# Verilog netlists, flat, as Yosys and OpenROAD write them

def plain(name):
    """A name without Verilog escapes, as the names are compared here."""
    return name.replace("\\", "").strip()


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        aliases = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement or statement.startswith("module "):
                continue
            declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            if declaration:
                kind = declaration[1]
                for name in declaration[5].split(","):
                    name = plain(name)
                    if declaration[2]:
                        high, low = int(declaration[3]), int(declaration[4])
                        self.widths[name] = (high, low)
                        bits = [f"{name}[{index}]" for index in range(max(high, low), min(high, low) - 1, -1)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs += bits
                    elif kind == "output":
                        self.outputs += bits
                continue
            assignment = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assignment:
                for left, right in zip(self.bits(assignment[1]), self.bits(assignment[2])):
                    aliases[left] = right
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise SystemExit(f"{path}: cannot read the statement {statement[:120]!r}")
            master, name, body = instance[1], plain(instance[2]), instance[3]
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                if expression.strip():
                    pins[pin] = self.bits(expression)
            if master not in cells and not pins:
                continue
            self.instances[name] = (master, pins)

        def resolve(net):
            seen = 0
            while net in aliases and seen < 100:
                net = aliases[net]
                seen += 1
            return net

        if aliases:
            for name, (master, pins) in self.instances.items():
                for pin in pins:
                    pins[pin] = [resolve(net) for net in pins[pin]]
        self.aliases = {net: resolve(net) for net in aliases}
        self.cells = cells
        self.connect()

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            parts = re.findall(r"\\\S+|[^,{}\s][^,{}]*", expression[1:-1])
            out = []
            for part in parts:
                out += self.bits(part)
            return out
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)$", expression)
        if constant:
            width = int(constant[1])
            value = int(constant[3].replace("_", "").replace("x", "0").replace("z", "0"),
                        2 if constant[2] == "b" else 16)
            return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        if expression.startswith("\\"):
            return [plain(expression)]
        select = re.match(r"(\w+)\s*\[(\d+)\]$", expression)
        if select:
            return [f"{select[1]}[{select[2]}]"]
        ranged = re.match(r"(\w+)\s*\[(\d+):(\d+)\]$", expression)
        if ranged:
            high, low = int(ranged[2]), int(ranged[3])
            step = -1 if high >= low else 1
            return [f"{ranged[1]}[{index}]" for index in range(high, low + step, step)]
        if expression in self.widths:
            high, low = self.widths[expression]
            return [f"{expression}[{index}]" for index in range(max(high, low), min(high, low) - 1, -1)]
        return [expression]

    def pin_bits(self, master, pin, nets):
        """(pin bit name, net) pairs, with bus bits numbered from the least significant end."""
        if len(nets) == 1 and not self.cells.get(master, {}).get("pins", {}).get(pin, {}).get("bus"):
            return [(pin, nets[0])]
        return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]

    def connect(self):
        self.drivers = {}
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            cell = self.cells.get(master)
            if cell is None:
                raise SystemExit(f"{self.path}: no Liberty view for {master} ({name})")
            for pin, nets in pins.items():
                direction = cell["pins"].get(pin, {}).get("direction")
                for bit, net in self.pin_bits(master, pin, nets):
                    if net.startswith("1'b"):
                        continue
                    if direction == "output":
                        if net in self.drivers:
                            raise SystemExit(f"{self.path}: net {net} has two drivers")
                        self.drivers[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))

    def kind(self, name):
        return self.cells[self.instances[name][0]]["kind"]


# Simulation

def random_word(key):
    seed = hashlib.sha256(key.encode()).digest()
    words = []
    counter = 0
    while len(words) * 32 < WIDTH:
        words.append(hashlib.sha256(seed + counter.to_bytes(4, "little")).digest())
        counter += 1
    return int.from_bytes(b"".join(words), "little") & MASK


def boundary_key(netlist, net):
    """The name of the free variable that drives a net at the simulation's boundary, or None for logic."""
    driver = netlist.drivers.get(net)
    if driver is None:
        return f"open:{net}"
    name, pin = driver
    if name == "port":
        return f"port:{pin}"
    kind = netlist.kind(name)
    if kind in ("flop", "latch"):
        function = netlist.cells[netlist.instances[name][0]]["pins"][pin].get("function", "")
        return f"state:{name}" + ("/inverted" if function.endswith("_N") else "")
    if kind != "gate":
        return f"pin:{name}/{pin}"
    return None


def simulate(netlist):
    values = {"1'b0": 0, "1'b1": MASK}
    order = []
    pending = {}
    waiting = defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell["kind"] != "gate" or not cell["outputs"]:
            continue
        count = 0
        for pin in cell["inputs"]:
            for net in pins.get(pin, []):
                if not net.startswith("1'b") and boundary_key(netlist, net) is None:
                    waiting[net].append(name)
                    count += 1
        pending[name] = count
    ready = [name for name, count in pending.items() if count == 0]
    while ready:
        name = ready.pop()
        order.append(name)
        master, pins = netlist.instances[name]
        for pin in netlist.cells[master]["outputs"]:
            for net in pins.get(pin, []):
                for load in waiting.get(net, []):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
    if len(order) != len(pending):
        stuck = [name for name, count in pending.items() if count > 0][:5]
        raise SystemExit(f"{netlist.path}: combinational loop through {stuck}")

    def value(net):
        if net in values:
            return values[net]
        key = boundary_key(netlist, net)
        if key.endswith("/inverted"):
            result = ~random_word(key[:-len("/inverted")]) & MASK
        else:
            result = random_word(key)
        values[net] = result
        return result

    for name in order:
        master, pins = netlist.instances[name]
        cell = netlist.cells[master]
        arguments = [value(pins[pin][0]) if pin in pins else 0 for pin in cell["inputs"]]
        for pin, function in cell["functions"].items():
            if pin in pins:
                values[pins[pin][0]] = function(*arguments) & MASK
    for net in list(netlist.drivers) + list(netlist.loads):
        value(net)
    return values


def compare_points(netlist, values):
    """{point: signature} for the next state of every register, clock gate and macro input, and every output."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells[master]
        if cell["kind"] not in ("flop", "latch", "clock_gate", "macro"):
            continue
        for pin, nets in pins.items():
            if pin in cell["clocks"] or cell["pins"].get(pin, {}).get("direction") != "input":
                continue
            for bit, net in netlist.pin_bits(master, pin, nets):
                points[f"{name}/{bit}"] = values.get(net, 0)
        for pin in cell["clocks"]:
            if pin in pins:
                points[f"{name}/{pin}:clock"] = clock_source(netlist, pins[pin][0])
    for port in netlist.outputs:
        points[f"port:{port}"] = values.get(port, 0)
    return points


def clock_source(netlist, net):
    driver = netlist.drivers.get(net)
    if driver is None:
        return "open"
    name, pin = driver
    return pin if name == "port" else f"{name}/{pin}"


def support(netlist, net, memo, index):
    """The register outputs, ports and macro outputs that reach a net through gates, as a bit set over index."""
    if net in memo:
        return memo[net]
    memo[net] = 0
    key = boundary_key(netlist, net)
    if net.startswith("1'b"):
        result = 0
    elif key is not None:
        result = 1 << index.setdefault(key.replace("/inverted", ""), len(index))
    else:
        name, pin = netlist.drivers[net]
        master, pins = netlist.instances[name]
        result = 0
        for input_pin in netlist.cells[master]["inputs"]:
            if input_pin in pins:
                result |= support(netlist, pins[input_pin][0], memo, index)
    memo[net] = result
    return result


def trusted(signature):
    ones = bin(signature).count("1")
    least = TRUSTED_SHARE * WIDTH
    return ones >= least and WIDTH - ones >= least


# Start database: its own netlist, places and nets, as flow/eco1_start.tcl writes them

def read_places(path):
    instances, ports, nets, split = {}, {}, {}, []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "inst":
            name, master, x, y, width, height, status = fields[1:]
            instances[plain(name)] = {"name": name, "master": master, "x": float(x), "y": float(y),
                                      "width": float(width), "height": float(height), "status": status}
        elif fields[0] == "port":
            ports[plain(fields[1])] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "net":
            nets[plain(fields[1])] = fields[1]
        elif fields[0] == "split":
            split.append(fields[1])
    return instances, ports, nets, split


def database_name(name):
    """The database's form of a new name: brackets inside a name are escaped, as the Verilog reader writes them."""
    return name.replace("[", "\\[").replace("]", "\\]")


def centre(instance):
    return instance["x"] + instance["width"] / 2, instance["y"] + instance["height"] / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the release's synthesized netlist")
    parser.add_argument("--eco", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--start", required=True, help="the start database's netlist (flow/eco1_start.tcl)")
    parser.add_argument("--places", required=True, help="the start database's cells, ports and nets")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="the start database's scan chain list")
    parser.add_argument("--trunk", required=True, help="the trunk-layers settings, whose nets the patch leaves alone")
    parser.add_argument("--logic", help="the new logic as a netlist of kit cells over the start database's nets, in "
                        "place of the cones copied from the patched netlist")
    parser.add_argument("--out", required=True, help="the patch as JSON")
    parser.add_argument("--chains-out", required=True, help="the chain list with the new flop")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    eco = Netlist(arguments.eco, cells)
    start = Netlist(arguments.start, cells)
    instances, port_places, database_nets, split_nets = read_places(arguments.places)
    print(f"netlists: base {len(base.instances)}, patched {len(eco.instances)}, start database "
          f"{len(start.instances)} instances")

    # next-state functions
    base_values = simulate(base)
    eco_values = simulate(eco)
    base_points = compare_points(base, base_values)
    eco_points = compare_points(eco, eco_values)
    changed_points = sorted(point for point in eco_points if base_points.get(point) != eco_points[point])
    removed_points = sorted(point for point in base_points if point not in eco_points)
    if removed_points:
        raise SystemExit(f"points of the base that the patched netlist lacks: {removed_points[:10]}")
    changed_registers = sorted({point.split("/")[0] for point in changed_points})
    for name in changed_registers:
        if eco.kind(name) not in ("flop", "latch"):
            raise SystemExit(f"the patch changes {name}, which is not a register: {changed_points}")
    new_registers = [name for name in changed_registers if name not in base.instances]
    print(f"changed points ({len(changed_points)}): {', '.join(changed_points)}")
    if len(new_registers) != 1:
        raise SystemExit(f"the stage places exactly one new flop, and the patch has {new_registers}")
    new_flop = new_registers[0]

    # signatures of the base nets that the start database still holds
    start_values = simulate(start)
    known = defaultdict(list)
    for net, signature in base_values.items():
        if net.startswith("1'b") or net not in database_nets or not trusted(signature):
            continue
        if start_values.get(net) != signature:
            continue
        known[signature].append(net)

    def database_driver(net):
        driver = start.drivers.get(net)
        if driver is None or driver[0] == "port":
            return port_places.get(net)
        return centre(instances[driver[0]])

    # cones of the changed registers, cut at nets that the database already has
    # A pin of a new cell holds ("new", net) for a net that a new cell or the new flop drives, or ("cut", net) for
    # a net of the patched netlist that the database carries already.
    new_cells = {}
    new_nets = {}
    cuts = {}
    registers = {}

    def new_net_name(net):
        if not re.fullmatch(r"_\d+_", net) and net not in database_nets and database_name(net) not in database_nets:
            return database_name(net)
        return f"{NEW_PREFIX}_net_{len(new_nets)}"

    def start_net_of_port(port):
        if start.drivers.get(port) == ("port", port):
            return port
        raise SystemExit(f"port {port} drives no net of its own name in the start database")

    start_support = {}
    eco_support = {}
    support_index = {}
    rejected = {}

    def cut_for(net):
        """(kind, database nets) for an eco net that the database carries, or None when its gate must be copied."""
        key = boundary_key(eco, net)
        driver = eco.drivers.get(net)
        if key is not None:
            if key.startswith("port:"):
                return "port", [start_net_of_port(net)]
            name, pin = driver
            if key.startswith("state:"):
                nets = start.instances[name][1].get(pin) if name in start.instances else None
                if not nets:
                    raise SystemExit(f"{name}/{pin} has no net in the start database")
                return "register", [nets[0]]
            if key.startswith("pin:"):
                bus = pin.split("[")[0]
                master, pins = start.instances[name]
                for bit, other in start.pin_bits(master, bus, pins.get(bus, [])):
                    if bit == pin:
                        return "macro", [other]
                raise SystemExit(f"no net at {name}/{pin} in the start database")
            raise SystemExit(f"{net} of the patched netlist has no driver")
        # A net of the same value whose gates read more than the patched function does (a port through logic that
        # cancels, say) would bring that structural path into timing, so it is no cut. In a first trial the third
        # status bit was cut so at a next-state net of the queue counter, whose gates read core_req_valid.
        candidates = [other for other in known.get(eco_values[net], [])
                      if not support(start, other, start_support, support_index)
                      & ~support(eco, net, eco_support, support_index)]
        rejected[net] = len(known.get(eco_values[net], [])) - len(candidates)
        if candidates:
            return ("same name", [net]) if net in candidates else ("signature", candidates)
        return None

    def reach(net, register):
        if net in new_nets:
            new_nets[net]["registers"].add(register)
            return ("new", net)
        if net in cuts:
            cuts[net]["registers"].add(register)
            return ("cut", net)
        if net.startswith("1'b"):
            raise SystemExit(f"a constant ({net}) feeds the cone of {register}")
        name, pin = eco.drivers[net]
        if name == new_flop:
            new_nets[net] = {"name": new_net_name(net), "registers": {register}, "driver": name}
            return ("new", net)
        found = cut_for(net)
        if found is not None:
            cuts[net] = {"kind": found[0], "candidates": found[1], "chosen": found[1][0], "registers": {register},
                         "value": eco_values[net]}
            return ("cut", net)
        master, pins = eco.instances[name]
        if eco.kind(name) != "gate":
            raise SystemExit(f"the cone of {register} reaches {name} ({master}), which the database lacks")
        # A buffer of the netlist is not copied: its loads take its input.
        function = cells[master]["pins"][pin].get("function", "").strip("() ")
        if function in cells[master]["inputs"]:
            return reach(pins[function][0], register)
        cell_name = f"{NEW_PREFIX}_gate_{len(new_cells)}"
        new_nets[net] = {"name": new_net_name(net), "registers": {register}, "driver": cell_name}
        connections = {pin: ("new", net)}
        new_cells[cell_name] = {"master": master, "pins": connections, "from": name}
        for input_pin in cells[master]["inputs"]:
            if input_pin in pins:
                connections[input_pin] = reach(pins[input_pin][0], register)
        return ("new", net)

    def from_logic(path):
        """Fills the patch's cells, nets, cuts and registers from a netlist of kit cells over the start database's
        nets, and checks each changed register's next state there against the patched netlist."""
        logic = Netlist(path, cells)
        logic_registers = sorted(name for name in logic.instances if logic.kind(name) in ("flop", "latch"))
        if logic_registers != changed_registers:
            raise SystemExit(f"{path} holds the registers {logic_registers}, and the patch changes {changed_registers}")
        gates = [name for name in logic.instances if logic.kind(name) == "gate"]
        for name in gates:
            if name in logic.drivers or name in logic.loads or name in database_nets or name in instances:
                raise SystemExit(f"{path}: the cell {name} takes the name of a net or of a start cell")
        for net, (name, pin) in sorted(logic.drivers.items()):
            if name == "port":
                continue
            if not net.startswith(f"{NEW_PREFIX}_") and name != new_flop:
                raise SystemExit(f"{path}: {name} drives {net}, whose name does not begin with {NEW_PREFIX}_")
            if net in database_nets or database_name(net) in database_nets:
                raise SystemExit(f"{path}: {name} drives {net}, which the start database has already")
            if name == new_flop and pin != "Q":
                raise SystemExit(f"{path}: the new flop drives {net} from {pin}")
            new_nets[net] = {"name": database_name(net), "registers": set(), "driver": name}
        for net in sorted(logic.loads):
            if net in new_nets or net.startswith("1'b"):
                continue
            if net not in database_nets or net not in start.drivers:
                raise SystemExit(f"{path} reads {net}, which no cell there drives and the start database lacks")
            cuts[net] = {"kind": "start net", "candidates": [net], "chosen": net, "registers": set(),
                         "value": start_values[net]}
        for name in gates:
            master, pins = logic.instances[name]
            new_cells[name] = {"master": master, "from": path,
                               "pins": {pin: ("new" if nets[0] in new_nets else "cut", nets[0])
                                        for pin, nets in pins.items()}}
        for register in changed_registers:
            nets = logic.instances[register][1].get("D")
            if not nets or nets[0] not in new_nets:
                raise SystemExit(f"{path}: no new net into {register}/D")
            registers[register] = {"pin": "D", "eco_net": eco.instances[register][1]["D"][0],
                                   "token": ("new", nets[0])}

        # next state by simulation, with the start database's values on the nets read and the patched netlist's
        # value of the new flop
        values = {net: cut["value"] for net, cut in cuts.items()}
        values["1'b0"], values["1'b1"] = 0, MASK
        flop_key = boundary_key(eco, eco.instances[new_flop][1]["Q"][0])
        for net, record in new_nets.items():
            if record["driver"] == new_flop:
                values[net] = random_word(flop_key)
        pending = list(gates)
        while pending:
            waiting = []
            for name in pending:
                master, pins = logic.instances[name]
                cell = cells[master]
                if any(pins[pin][0] not in values for pin in cell["inputs"] if pin in pins):
                    waiting.append(name)
                    continue
                arguments = [values[pins[pin][0]] if pin in pins else 0 for pin in cell["inputs"]]
                for pin, function in cell["functions"].items():
                    if pin in pins:
                        values[pins[pin][0]] = function(*arguments) & MASK
            if len(waiting) == len(pending):
                raise SystemExit(f"{path}: a loop or an open input at {waiting[:5]}")
            pending = waiting
        for register, record in registers.items():
            got = values[record["token"][1]]
            wanted = eco_values[record["eco_net"]]
            if got != wanted:
                raise SystemExit(f"{path}: the next state of {register} differs from the patched netlist's in "
                                 f"{bin(got ^ wanted).count('1')} of {WIDTH} patterns")
            print(f"{register}: next state equal to the patched netlist's in {WIDTH} patterns "
                  f"({bin(wanted).count('1')} ones)")

    if arguments.logic:
        from_logic(arguments.logic)
    for register in changed_registers:
        if arguments.logic:
            break
        master, pins = eco.instances[register]
        registers[register] = {"pin": "D", "eco_net": pins["D"][0], "token": reach(pins["D"][0], register)}

    # A cut by signature whose net has other names in the database takes the candidate whose driver is nearest
    # the existing registers that it feeds.
    places_of = {register: centre(instances[register]) for register in changed_registers if register in instances}

    def mean(places):
        return (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))

    def database_driver(net):
        driver = start.drivers.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return port_places.get(net)
        return centre(instances[driver[0]])

    for net, cut in cuts.items():
        if cut["kind"] == "signature":
            middle = mean([places_of[name] for name in cut["registers"] if name in places_of]
                          or list(places_of.values()))
            cut["chosen"] = min(cut["candidates"],
                                key=lambda other: (distance(database_driver(other) or middle, middle), other))
        if start_values.get(cut["chosen"]) != cut["value"]:
            raise SystemExit(f"cut {net} -> {cut['chosen']}: the start database's net has another value")

    def resolve(token):
        kind, net = token
        return new_nets[net]["name"] if kind == "new" else database_nets.get(cuts[net]["chosen"], cuts[net]["chosen"])

    # dead logic of the old cones in the start database
    reconnected = {}
    for register in changed_registers:
        if register == new_flop:
            continue
        nets = start.instances[register][1].get("D")
        if not nets:
            raise SystemExit(f"{register} has no D net in the start database")
        reconnected[register] = nets[0]
    def dead_logic(read_nets):
        load_count = defaultdict(int)
        for net, loads in start.loads.items():
            load_count[net] += sum(start.kind(name) != "other" for name, pin in loads)
        for net in start.outputs:
            load_count[net] += 1
        for net in read_nets:
            load_count[net] += 1
        dead_cells = []
        dead_nets = []
        queue = []
        for register, net in reconnected.items():
            load_count[net] -= 1
            queue.append(net)
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or load_count[net] > 0:
                continue
            driver = start.drivers.get(net)
            if driver is None or driver[0] == "port" or start.kind(driver[0]) != "gate":
                continue
            name = driver[0]
            master, pins = start.instances[name]
            outputs = [pins[pin][0] for pin in cells[master]["outputs"] if pin in pins]
            if any(load_count[other] > 0 for other in outputs):
                continue
            seen.update(outputs)
            dead_cells.append(name)
            dead_nets += outputs
            for pin in cells[master]["inputs"]:
                if pin in pins and not pins[pin][0].startswith("1'b"):
                    load_count[pins[pin][0]] -= 1
                    queue.append(pins[pin][0])
        return dead_cells, dead_nets

    # Every cut net comes with the start database's buffered copies of it, and each new pin reads the copy whose
    # wire passes nearest. A buffer of an old cone that a new pin reads so stays in place.
    def buffer_wires(name):
        master, pins = start.instances[name]
        outputs = cells[master]["outputs"]
        if len(outputs) != 1 or len(cells[master]["inputs"]) != 1 or outputs[0] not in pins:
            return None
        if cells[master]["pins"][outputs[0]].get("function", "").strip("() ") != cells[master]["inputs"][0]:
            return None
        return pins[cells[master]["inputs"][0]][0], pins[outputs[0]][0]

    def copies(nets):
        found = list(dict.fromkeys(nets))
        for net in found:
            for name, pin in start.loads.get(net, []):
                wires = buffer_wires(name) if start.kind(name) == "gate" else None
                if wires is not None and wires[0] == net and wires[1] not in found:
                    found.append(wires[1])
        return found

    for net, cut in cuts.items():
        cut["copies"] = [other for other in copies([cut["chosen"]] + cut["candidates"])
                         if start_values.get(other) == cut["value"]]
    register_cuts = [record["token"][1] for record in registers.values() if record["token"][0] == "cut"]
    first_dead, _ = dead_logic([cuts[net]["chosen"] for net in cuts])
    first_dead = set(first_dead)
    # placement targets
    # A cut net can take a new load anywhere along the wire of any copy, so a new cell reads it at the nearest pin
    # of those nets that stays in the database. Each cell goes to the weighted median of those points, the
    # registers that it feeds and the other new cells that it connects, in a few sweeps. Wire on a cut net weighs
    # three times as much as wire on a new net, since its driver keeps its master while a new driver can be sized
    # up, and that weight is shared among the new pins that read the net, since they can share its new branch.
    def net_points(nets):
        points = []
        for net in nets:
            place = database_driver(net)
            if place is not None:
                points.append((place, net))
            for name, pin in start.loads.get(net, []):
                if name in instances and name not in first_dead and start.kind(name) != "other":
                    points.append((centre(instances[name]), net))
        return points

    def median(values):
        values = sorted(values)
        total = sum(weight for _, weight in values)
        running = 0
        for value, weight in values:
            running += weight
            if 2 * running >= total:
                return value
        return values[-1][0]

    cut_inputs = defaultdict(list)
    anchors = defaultdict(list)
    users = defaultdict(set)
    for cell_name, cell in new_cells.items():
        for pin, token in cell["pins"].items():
            if token[0] == "cut":
                points = net_points(cuts[token[1]]["copies"])
                if not points:
                    raise SystemExit(f"the cut net {token[1]} has no place in the start database")
                cut_inputs[cell_name].append((pin, points, token[1]))
                anchors[cell_name] += [place for place, _ in points]
            else:
                users[token[1]].add(cell_name)
    sinks = defaultdict(list)
    for register, record in registers.items():
        kind, net = record["token"]
        if kind == "new":
            users[net].add(register)
            if register in places_of:
                sinks[new_nets[net]["driver"]].append(places_of[register])
                anchors[new_nets[net]["driver"]].append(places_of[register])
    neighbours = defaultdict(set)
    for net, names in users.items():
        driver = new_nets[net]["driver"]
        for name in names:
            if name in new_cells or name == new_flop:
                neighbours[name].add(driver)
                neighbours[driver].add(name)
    readers = defaultdict(int)
    for name in new_cells:
        for pin, points, net in cut_inputs[name]:
            readers[net] += 1
    movable = list(new_cells) + [new_flop]
    middle = mean([place for places in anchors.values() for place in places])
    targets = {name: mean(anchors[name]) if anchors[name] else middle for name in movable}

    def nearest(points, here):
        return min(points, key=lambda point: (distance(point[0], here), point[1]))

    for _ in range(60):
        for name in movable:
            here = targets[name]
            weighted = [(nearest(points, here)[0], 3 / readers[net]) for pin, points, net in cut_inputs[name]]
            weighted += [(place, 1) for place in sinks[name]]
            weighted += [(targets[other], 1) for other in sorted(neighbours[name]) if other in targets]
            if weighted:
                targets[name] = (median([(place[0], weight) for place, weight in weighted]),
                                 median([(place[1], weight) for place, weight in weighted]))
    # The medians leave long nets on weak drivers. The places are then annealed over candidate places (the pins
    # that a cell reads, the new cells it connects and the registers it feeds), with a cost of each net's length and
    # 800 um more for a net past the length that its driver carries within the sizing step's slew mark at its
    # largest size, since such a net needs a buffer. A start net is given 120 um, since its driver keeps its
    # master and its own paths slow down, or 450 um from a buffer of size 4 or more. The reaches of the new
    # gates' families come from the placement estimate of run eco1-4's first sizing (a nor4_4 read 2.87 ns over
    # 740 um).
    reaches = {"inv": 500.0, "buf": 500.0, "clkbuf": 500.0, "nand2": 500.0, "nor2": 500.0, "and2": 500.0,
               "or2": 500.0, "xor2": 270.0, "xnor2": 270.0, "nand3": 270.0, "nand3b": 270.0, "a21oi": 270.0,
               "o21ai": 270.0, "a22oi": 270.0, "sdfrtp": 300.0}

    def reach_of(driver):
        master = new_cells[driver]["master"] if driver in new_cells else "sky130_fd_sc_hd__sdfrtp_1"
        return reaches.get(re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", master), 150.0)

    def spread(places):
        xs = [x for x, _ in places]
        ys = [y for _, y in places]
        return max(xs) - min(xs) + max(ys) - min(ys)

    def net_cost(length, reach):
        return length + (800.0 if length > reach else 0.0)

    def start_reach(net):
        driver = start.drivers.get(net)
        master = start.instances[driver[0]][0] if driver and driver[0] in start.instances else ""
        strong_buffer = re.fullmatch(r"sky130_fd_sc_hd__(clk)?buf_(\d+)", master)
        return 450.0 if strong_buffer and int(strong_buffer[2]) >= 4 else 120.0

    new_net_pins = {}
    for net, names in users.items():
        driver = new_nets[net]["driver"]
        new_net_pins[net] = (driver, sorted(names))
    cut_readers = defaultdict(list)
    for name in new_cells:
        for pin, points, net in cut_inputs[name]:
            cut_readers[net].append((name, points))
    nets_of = defaultdict(set)
    for net, (driver, names) in new_net_pins.items():
        for name in [driver] + names:
            nets_of[name].add(("new", net))
    for net, readers_of_net in cut_readers.items():
        for name, points in readers_of_net:
            nets_of[name].add(("cut", net))

    def place_of(name):
        return targets[name] if name in targets else places_of[name]

    def cost_of(kind, net):
        if kind == "new":
            driver, names = new_net_pins[net]
            places = [place_of(driver)] + [place_of(name) for name in names if name in targets or name in places_of]
            return net_cost(spread(places), reach_of(driver))
        places = [targets[name] for name, points in cut_readers[net]]
        centre_point = mean(places)
        attach, attach_net = nearest(cut_readers[net][0][1], centre_point)
        return net_cost(spread(places + [attach]), start_reach(attach_net))

    # annealing, from the medians, with a fixed seed so that the places repeat
    static = {}
    for name in movable:
        places = set(sinks[name])
        for pin, points, net in cut_inputs[name]:
            places.update(place for place, _ in points)
        static[name] = sorted(places)
    generator = random.Random(1)
    total = sum(cost_of(*item) for item in sorted({item for items in nets_of.values() for item in items}))
    best = (total, dict(targets))
    steps = 60000
    for step in range(steps):
        temperature = 300.0 * (1 - step / steps) + 1.0
        name = movable[generator.randrange(len(movable))]
        others = [targets[other] for other in sorted(neighbours[name]) if other in targets]
        candidates = static[name] + others
        if not candidates:
            continue
        candidate = candidates[generator.randrange(len(candidates))]
        here = targets[name]
        before = sum(cost_of(*item) for item in sorted(nets_of[name]))
        targets[name] = candidate
        delta = sum(cost_of(*item) for item in sorted(nets_of[name])) - before
        if delta <= 0 or generator.random() < math.exp(-delta / temperature):
            total += delta
            if total < best[0] - 1e-6:
                best = (total, dict(targets))
        else:
            targets[name] = here
    targets = best[1]

    long_nets = []
    for kind, net in sorted({item for items in nets_of.values() for item in items}):
        if kind == "new":
            driver, names = new_net_pins[net]
            places = [place_of(driver)] + [place_of(name) for name in names if name in targets or name in places_of]
            length, reach = spread(places), reach_of(driver)
        else:
            places = [targets[name] for name, points in cut_readers[net]]
            attach, attach_net = nearest(cut_readers[net][0][1], mean(places))
            length = spread(places + [attach])
            reach = start_reach(attach_net)
        if length > reach:
            long_nets.append(f"{kind} {net} {length:.0f} um (reach {reach:.0f})")
    print(f"placement: {len(long_nets)} nets past their driver's reach: {'; '.join(long_nets)}")

    reads = {}
    for name in new_cells:
        for pin, points, net in cut_inputs[name]:
            reads[(name, pin)] = nearest(points, targets[name])[1]

    # dead logic, with the copies that the new pins read
    dead_cells, dead_nets = dead_logic([cuts[net]["chosen"] for net in register_cuts] + list(reads.values()))
    kept_buffers = sorted(name for name in first_dead if name not in dead_cells)
    dead_diodes = sorted(name for net in dead_nets for name, pin in start.loads.get(net, [])
                         if start.kind(name) == "other")

    # the new flop: a scan flop with an asynchronous reset, like the registers beside it
    flop_place = targets[new_flop]
    eco_master, eco_pins = eco.instances[new_flop]
    if eco_master != "sky130_fd_sc_hd__dfrtp_1":
        raise SystemExit(f"{new_flop} is a {eco_master}; the stage expects dfrtp_1")
    if clock_source(eco, eco_pins["CLK"][0]) != "clk":
        raise SystemExit(f"{new_flop} is not clocked by the clk port")
    reset_signature = eco_values[eco_pins["RESET_B"][0]]
    with open(arguments.trunk) as text:
        trunk_patterns = json.load(text)["nets"]

    def is_trunk(net):
        return any(re.fullmatch(pattern.replace("*", ".*"), net) for pattern in trunk_patterns)

    def ungated_clock(net):
        """Whether the net carries clk through buffers alone."""
        inverted = 0
        for _ in range(64):
            driver = start.drivers.get(net)
            if driver is None:
                return False
            name, pin = driver
            if name == "port":
                return pin == "clk" and not inverted
            master = start.instances[name][0]
            if re.search(r"__(clk)?inv", master):
                inverted ^= 1
            elif not re.search(r"__(clk)?buf|__clkdlybuf", master):
                return False
            net = start.instances[name][1]["A"][0]
        return False

    scan_flops = [name for name, record in instances.items() if record["master"].startswith("sky130_fd_sc_hd__sdf")]
    nearest = sorted(scan_flops, key=lambda name: distance(centre(instances[name]), flop_place))
    clock = reset = scan_enable = None
    for name in nearest:
        pins = start.instances[name][1]
        if clock is None and "CLK" in pins and not is_trunk(pins["CLK"][0]) and ungated_clock(pins["CLK"][0]):
            clock = (pins["CLK"][0], name)
        if reset is None and "RESET_B" in pins and start_values.get(pins["RESET_B"][0]) == reset_signature:
            reset = (pins["RESET_B"][0], name)
        if scan_enable is None and "SCE" in pins and start_values.get(pins["SCE"][0]) == start_values["scan_en"]:
            scan_enable = (pins["SCE"][0], name)
        if clock and reset and scan_enable:
            break
    if not (clock and reset and scan_enable):
        raise SystemExit(f"no clock leaf, reset or scan enable found near {new_flop}: {clock} {reset} {scan_enable}")

    # scan chain: the shortest chains take the flop, where it lengthens the chain least
    with open(arguments.chains) as text:
        chains = json.load(text)["chains"]
    shortest = min(len(chain["flops"]) for chain in chains)
    best = None
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != shortest:
            continue
        names = [plain(name) for name in chain["flops"]]
        stops = [port_places[chain["scan_in"]]] + [centre(instances[name]) for name in names] + \
            [port_places[chain["scan_out"]]]
        for position in range(len(stops) - 1):
            detour = distance(stops[position], flop_place) + distance(flop_place, stops[position + 1]) - \
                distance(stops[position], stops[position + 1])
            if best is None or detour < best[0]:
                best = (detour, index, position)
    detour, chain_index, position = best
    chain = chains[chain_index]
    after = chain["flops"][position - 1] if position > 0 else chain["scan_in"]
    before = chain["flops"][position] if position < len(chain["flops"]) else chain["scan_out"]
    flop_database_name = database_name(new_flop)
    chain["flops"].insert(position, flop_database_name)
    with open(arguments.chains_out, "w") as text:
        text.write("{\"chains\": [\n")
        text.write(",\n".join("  " + json.dumps(one) for one in chains))
        text.write("\n]}\n")
    lengths = [len(one["flops"]) for one in chains]
    if max(lengths) - min(lengths) > 1:
        raise SystemExit(f"chain lengths {lengths} differ by more than one")

    # the patch
    def database(net):
        return database_nets.get(net, net)

    flop_net = next(record["name"] for record in new_nets.values() if record["driver"] == new_flop)
    flop_d = resolve(registers[new_flop]["token"])

    patch = {
        "new_flop": {
            "name": flop_database_name, "master": "sky130_fd_sc_hd__sdfrtp_1",
            "pins": {"D": flop_d, "Q": flop_net, "CLK": database(clock[0]), "RESET_B": database(reset[0]),
                     "SCE": database(scan_enable[0])},
            "clock_from": instances[clock[1]]["name"], "reset_from": instances[reset[1]]["name"],
            "scan_enable_from": instances[scan_enable[1]]["name"],
            "scan": {"chain": chain_index, "after": after, "before": before, "detour_um": round(detour, 1),
                     "next_pin": "SCD" if before != chain["scan_out"] else None},
            "target": [round(flop_place[0], 3), round(flop_place[1], 3)],
        },
        "registers": [{"name": instances[register]["name"], "pin": record["pin"], "old_net": database(reconnected[register]),
                       "net": resolve(record["token"])}
                      for register, record in sorted(registers.items()) if register != new_flop],
        "cells": [{"name": name, "master": cell["master"], "copied_from": cell["from"],
                   "pins": {pin: database(reads[(name, pin)]) if token[0] == "cut" else resolve(token)
                            for pin, token in cell["pins"].items()},
                   "target": [round(targets[name][0], 3), round(targets[name][1], 3)]}
                  for name, cell in new_cells.items()],
        "nets": sorted(record["name"] for record in new_nets.values()),
        "cuts": [{"patched": net, "kind": cut["kind"], "net": database(cut["chosen"]),
                  "candidates": len(cut["candidates"]), "copies": len(cut["copies"]),
                  "read": sorted({database(read) for (name, pin), read in reads.items()
                                  if new_cells[name]["pins"][pin] == ("cut", net)}),
                  "ones": bin(cut["value"]).count("1")}
                 for net, cut in sorted(cuts.items())],
        "dead_cells": [instances[name]["name"] for name in dead_cells],
        "kept_buffers": [instances[name]["name"] for name in kept_buffers],
        "dead_diodes": [instances[name]["name"] for name in dead_diodes],
        "dead_nets": sorted(database(net) for net in dead_nets),
        "changed_points": changed_points,
    }
    if before == chain["scan_out"]:
        raise SystemExit("the chosen scan position is the end of a chain, which the stage does not stitch")

    # nets whose pins change: every net of a new cell, the registers' old D nets, the dead nets and the nets of
    # the flop's clock, reset, scan enable and chain
    touched = set()
    for cell in patch["cells"]:
        touched.update(cell["pins"].values())
    touched.update(patch["new_flop"]["pins"].values())
    for record in patch["registers"]:
        touched.update((record["old_net"], record["net"]))
    for name in patch["dead_cells"]:
        for nets in start.instances[plain(name)][1].values():
            touched.update(database(net) for net in nets if not net.startswith("1'b"))
    touched.difference_update(patch["dead_nets"])
    scan_from_net = start.instances[plain(before)][1]["SCD"][0]
    touched.add(database(scan_from_net))
    split = set(split_nets)
    rerouted = touched | set(patch["dead_nets"]) | split
    kinds = defaultdict(int)
    for cell in patch["cells"]:
        kinds[cell["master"].replace("sky130_fd_sc_hd__", "")] += 1
    removed_kinds = defaultdict(int)
    for name in dead_cells:
        removed_kinds[instances[name]["master"].replace("sky130_fd_sc_hd__", "")] += 1
    patch["estimate"] = {
        "changed_registers": len(changed_registers),
        "cells_added": len(patch["cells"]) + 1,
        "cells_removed": len(dead_cells),
        "cells_resized": 0,
        "cells_moved": 0,
        "nets_rerouted": len(rerouted),
        "nets_touched": len(touched),
        "nets_removed": len(patch["dead_nets"]),
        "nets_into_split_pins": len(split),
        "nets_touched_and_split": len(touched & split),
        "diodes_removed": len(dead_diodes),
        "added_by_kind": dict(sorted(kinds.items())),
        "removed_by_kind": dict(sorted(removed_kinds.items())),
        "cuts_by_kind": {kind: sum(cut["kind"] == kind for cut in cuts.values())
                         for kind in sorted({cut["kind"] for cut in cuts.values()})},
    }
    with open(arguments.out, "w") as text:
        json.dump(patch, text, indent=1)
        text.write("\n")
    estimate = patch["estimate"]
    print(f"changed registers: {', '.join(changed_registers)}")
    print(f"cuts: {len(cuts)} {estimate['cuts_by_kind']}, "
          f"{sum(1 for count in rejected.values() if count)} nets whose equal nets read more than they do")
    print(f"cells added {estimate['cells_added']} {estimate['added_by_kind']} with the flop")
    print(f"cells removed {estimate['cells_removed']} {estimate['removed_by_kind']}, "
          f"diodes removed {len(dead_diodes)}, buffers of the old cones kept {kept_buffers}")
    print(f"nets: {len(patch['nets'])} new, {len(patch['dead_nets'])} removed, {len(touched)} with changed pins, "
          f"{len(split)} into pins of several shapes, {len(rerouted)} to route again")
    print(f"new flop {new_flop} near ({flop_place[0]:.1f}, {flop_place[1]:.1f}) um: clock {clock[0]} "
          f"(from {clock[1]}), reset {reset[0]}, scan enable {scan_enable[0]}, chain {chain_index} "
          f"between {after} and {before}, {detour:.1f} um longer, chains {lengths}")


if __name__ == "__main__":
    sys.exit(main())
