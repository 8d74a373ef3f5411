#!/usr/bin/env python3
"""Holds the hand-off views to the block: pins and met5 supply tracks in the LEF, ports and arcs in each Liberty view.

Run as: check_views.py NETLIST LEF LIBERTY... , or check_views.py timing with the options below.
Exit 0 when every item passes, 1 when one fails, 2 when the check cannot run.
"""

import argparse
import math
import os
import re
import subprocess
import sys

TOP = "magpie_l2"
CLOCK = "clk"
RESET = "rst_n"
PIN_LAYER = "met3"
SUPPLY_LAYER = "met5"
SIGNAL_TOP_LAYER = "met4"
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}

# planned edge of every signal port, the first pattern that matches the whole name binds
EDGES = [
    (r"core_\w+(\[\d+\])?", "west"),
    (r"err_\w+", "west"),
    (r"clk", "west"),
    (r"rst_n", "west"),
    (r"scan_en", "west"),
    (r"test_mode", "west"),
    (r"scan_in\[\d+\]", "west"),
    (r"fab_\w+(\[\d+\])?", "east"),
    (r"scan_out\[\d+\]", "east"),
]

# operating point of each corner's view
CORNERS = {
    "ss_100C_1v60": (100.0, 1.60),
    "tt_025C_1v80": (25.0, 1.80),
    "ff_n40C_1v95": (-40.0, 1.95),
}
SPEED_ORDER = ["ff_n40C_1v95", "tt_025C_1v80", "ss_100C_1v60"]

failures = []


class ParseError(Exception):
    pass


def item(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def listed(names, count=6):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return " ".join(names[:count]) + more


# netlist

def read_netlist(path):
    """Port name (bits expanded) to direction, from the top module's header and declarations."""
    text = open(path).read()
    header = re.search(r"^module\s+" + TOP + r"\s*\((.*?)\);", text, re.M | re.S)
    if header is None:
        raise ParseError(f"{path}: no module {TOP}")
    names = [name.strip() for name in header.group(1).split(",")]
    if not all(re.fullmatch(r"[A-Za-z_]\w*", name) for name in names):
        raise ParseError(f"{path}: cannot read the port list of {TOP}")
    declared = {}
    line_number = text.count("\n", 0, header.end()) + 1
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;\s*")
    for line in text[header.end():].split("\n"):
        line_number += 1
        stripped = line.strip()
        if not stripped:
            continue
        if not re.match(r"(input|output|inout)\b", stripped):
            if len(declared) == len(names):
                break
            continue
        match = declaration.fullmatch(line)
        if match is None:
            raise ParseError(f"{path}:{line_number}: cannot read the declaration {stripped!r}")
        direction, msb, lsb, name = match.groups()
        declared[name] = (direction, msb, lsb)
    ports = {}
    for name in names:
        if name not in declared:
            raise ParseError(f"{path}: port {name} is never declared")
        direction, msb, lsb = declared[name]
        if msb is None:
            ports[name] = direction
        else:
            step = 1 if int(lsb) >= int(msb) else -1
            for bit in range(int(msb), int(lsb) + step, step):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_idle_ports(path, ports):
    """Inputs that nothing reads but antenna diodes, and outputs driven from a tie cell through buffers."""
    text = open(path).read()
    loads = {}
    drivers = {}
    instance = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    instances = instance.findall(text)
    if len(instances) != len(re.findall(r"^\s*sky130_\w+\s", text, re.M)):
        raise ParseError(f"{path}: cannot read every cell instance")
    for cell, name, body in instances:
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if pin in ("X", "Y", "LO", "HI"):
                drivers[net] = (cell, body)
            elif not cell.endswith("__diode_2"):
                loads[net] = loads.get(net, 0) + 1
    if not drivers:
        raise ParseError(f"{path}: no cell instances found")
    unread = [name for name, direction in ports.items() if direction == "input" and name not in loads]
    constant = []
    for name, direction in ports.items():
        net = name
        for _ in range(20):
            if direction != "output" or net not in drivers:
                break
            cell, body = drivers[net]
            if re.search(r"__conb_\d+$", cell):
                constant.append(name)
                break
            if not re.search(r"__(buf|clkbuf|inv|clkinv)_\d+$", cell):
                break
            found = re.search(r"\.A\(([^()]*)\)", body)
            if found is None:
                break
            net = found.group(1).strip()
    return set(unread), set(constant)


# LEF

def read_lef(path):
    """The macro's size, each pin's direction, use and port shapes, and the obstructions, shapes as
    (layer, x0, y0, x1, y1)."""
    macro = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    section = []
    statement = []
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#", 1)[0]
            words = line.split()
            if not words:
                continue
            statement += words
            closed = statement[-1].endswith(";") or statement[0] in ("PORT", "OBS", "END") or (
                statement[0] in ("MACRO", "PIN") and len(statement) == 2)
            if statement[0] == "UNITS" and len(statement) == 1:
                closed = True
            if not closed:
                continue
            words = [w for w in " ".join(statement).replace(";", " ; ").split()]
            statement = []
            keyword = words[0]
            where = f"{path}:{number}"
            if keyword == "END":
                if not section:
                    if words[1:] == ["LIBRARY"]:
                        continue
                    raise ParseError(f"{where}: END outside a section")
                opened = section.pop()
                if opened[0] in ("MACRO", "PIN") and words[1:2] != [opened[1]]:
                    raise ParseError(f"{where}: END {' '.join(words[1:])} closes {opened[0]} {opened[1]}")
                if opened[0] == "PIN":
                    pin = None
                layer = None
                continue
            context = section[-1][0] if section else None
            if context is None and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if context is None and keyword == "UNITS":
                section.append(("UNITS",))
            elif context == "UNITS" and keyword == "DATABASE":
                continue
            elif context is None and keyword == "MACRO":
                if macro is not None:
                    raise ParseError(f"{where}: a second macro {words[1]}")
                macro = words[1]
                section.append(("MACRO", macro))
            elif context == "MACRO" and keyword in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                if keyword == "ORIGIN" and [float(v) for v in words[1:3]] != [0.0, 0.0]:
                    raise ParseError(f"{where}: origin {words[1:3]} is not at 0 0")
            elif context == "MACRO" and keyword == "SIZE":
                if len(words) != 5 or words[2] != "BY":
                    raise ParseError(f"{where}: cannot read {' '.join(words)}")
                size = (float(words[1]), float(words[3]))
            elif context == "MACRO" and keyword == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                section.append(("PIN", words[1]))
            elif context == "MACRO" and keyword == "OBS":
                section.append(("OBS",))
            elif context == "PIN" and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif context == "PIN" and keyword == "USE":
                pin["use"] = words[1]
            elif context == "PIN" and (keyword in ("SHAPE", "TAPERRULE") or keyword.startswith("ANTENNA")):
                continue
            elif context == "PIN" and keyword == "PORT":
                section.append(("PORT",))
            elif context in ("PORT", "OBS") and keyword == "LAYER":
                layer = words[1]
            elif context in ("PORT", "OBS") and keyword == "RECT":
                values = [w for w in words[1:] if w != ";"]
                if len(values) != 4 or layer is None:
                    raise ParseError(f"{where}: cannot read {' '.join(words)}")
                x0, y0, x1, y1 = (float(v) for v in values)
                shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if context == "PORT":
                    pin["shapes"].append(shape)
                else:
                    obstructions.append(shape)
            elif context == "OBS" and keyword in ("POLYGON", "VIA"):
                continue
            else:
                raise ParseError(f"{where}: unexpected {keyword} in {context or 'the file'}")
    if statement or section:
        raise ParseError(f"{path}: ends inside {section[-1][0] if section else ' '.join(statement)}")
    if macro is None or size is None:
        raise ParseError(f"{path}: no macro with a size")
    return macro, size, pins, obstructions


# Liberty

TOKEN = re.compile(r'[ \t\r]*(?:(\n)|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+))')


def liberty_tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        newline, string, punctuation, word = match.groups()
        if newline:
            tokens.append(("\n", line))
            line += 1
        elif string is not None:
            tokens.append(("string", string[1:-1], line))
        elif punctuation is not None:
            tokens.append((punctuation, line))
        elif word is not None:
            tokens.append(("word", word, line))
    return tokens


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def peek(skip_newlines=True):
        nonlocal position
        while skip_newlines and position < len(tokens) and tokens[position][0] == "\n":
            position += 1
        return tokens[position] if position < len(tokens) else ("end", tokens[-1][-1] if tokens else 1)

    def take(kind, skip_newlines=True):
        nonlocal position
        token = peek(skip_newlines)
        if token[0] != kind:
            raise ParseError(f"{path}:{token[-1]}: expected {kind!r}, found {token[1] if len(token) > 2 else token[0]!r}")
        position += 1
        return token

    def arguments():
        take("(")
        values = []
        while peek()[0] != ")":
            token = peek()
            if token[0] not in ("word", "string"):
                raise ParseError(f"{path}:{token[-1]}: unexpected {token[0]!r} in a list")
            values.append(token[1])
            take(token[0])
            if peek()[0] == ",":
                take(",")
        take(")")
        return values

    def body(group):
        nonlocal position
        take("{")
        while True:
            token = peek()
            if token[0] == "}":
                take("}")
                return group
            name = take("word")[1]
            token = peek(skip_newlines=False)
            if token[0] == ":":
                take(":")
                values = []
                while peek(skip_newlines=False)[0] in ("word", "string"):
                    values.append(peek(skip_newlines=False)[1])
                    position += 1
                if not values:
                    raise ParseError(f"{path}:{token[-1]}: attribute {name} has no value")
                ending = peek(skip_newlines=False)
                if ending[0] == ";" or ending[0] == "\n":
                    position += 1
                elif ending[0] != "}":
                    raise ParseError(f"{path}:{ending[-1]}: attribute {name} runs on into {ending[0]!r}")
                group.attributes[name] = " ".join(values)
            elif token[0] == "(":
                values = arguments()
                ending = peek(skip_newlines=False)
                if ending[0] == "{":
                    group.groups.append(body(Group(name, values)))
                elif ending[0] in (";", "\n"):
                    position += 1
                    group.attributes.setdefault(name, values)
                else:
                    raise ParseError(f"{path}:{ending[-1]}: {name}(...) is followed by {ending[0]!r}")
            else:
                raise ParseError(f"{path}:{token[-1]}: {name} is followed by {token[0]!r}")

    if take("word")[1] != "library":
        raise ParseError(f"{path}: does not begin with a library group")
    library = body(Group("library", arguments()))
    if peek()[0] != "end":
        raise ParseError(f"{path}:{peek()[-1]}: text after the library group")
    return library


def liberty_pins(cell):
    pins = {}
    for group in cell.find("pin"):
        pins[group.args[0]] = group
    for bus in cell.find("bus"):
        for group in bus.find("pin"):
            pins[group.args[0]] = group
    return pins


def arcs(pin):
    found = set()
    for timing in pin.find("timing"):
        related = timing.attributes.get("related_pin", "").strip('"')
        found.add((related, timing.attributes.get("timing_type", "combinational")))
    return found


def clock_to_output(pin):
    """Worst rise or fall clock-to-output at the smallest load of the table."""
    worst = None
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") != "rising_edge":
            continue
        for table in timing.find("cell_rise") + timing.find("cell_fall"):
            values = table.attributes.get("values")
            if not values:
                raise ParseError(f"a {table.kind} table of {pin.args[0]} has no values")
            first = float(values[0].split(",")[0])
            worst = first if worst is None else max(worst, first)
    return worst


# checks of the views

def check_lef(ports, macro, size, pins, obstructions):
    item("lef:macro", macro == TOP, f"macro {macro}, {size[0]} by {size[1]} um")
    width, height = size
    missing = [name for name in ports if name not in pins]
    extra = [name for name, pin in pins.items() if pin["use"] == "SIGNAL" and name not in ports]
    item("lef:pins", not missing and not extra,
         f"{len(ports)} ports in the netlist, missing from the LEF: {listed(missing) or 'none'}, "
         f"not in the netlist: {listed(extra) or 'none'}")
    direction = [name for name in ports if name in pins and pins[name]["direction"] != ports[name].upper()]
    item("lef:directions", not direction, f"{len(direction)} pins with another direction {listed(direction)}")
    unplanned = []
    wrong_edge = []
    wrong_layer = []
    for name in sorted(ports):
        if name not in pins:
            continue
        edge = next((side for pattern, side in EDGES if re.fullmatch(pattern, name)), None)
        shapes = pins[name]["shapes"]
        if edge is None:
            unplanned.append(name)
            continue
        if not shapes or any(layer != PIN_LAYER for layer, *_ in shapes):
            wrong_layer.append(f"{name} on {'/'.join(sorted({s[0] for s in shapes})) or 'no layer'}")
        on_edge = [s for s in shapes if (s[1] == 0.0 if edge == "west" else abs(s[3] - width) < 1e-3)
                   and 0.0 <= s[2] and s[4] <= height]
        if not on_edge or len(on_edge) != len(shapes):
            wrong_edge.append(f"{name} (planned {edge})")
    item("lef:planned", not unplanned, f"{len(unplanned)} ports with no planned edge {listed(unplanned)}")
    item("lef:edges", not wrong_edge, f"{len(wrong_edge)} pins off their planned edge {listed(wrong_edge)}")
    item("lef:layers", not wrong_layer, f"{len(wrong_layer)} pins not on {PIN_LAYER} {listed(wrong_layer)}")
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            item(f"lef:supply/{name}", False, "no such pin")
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        item(f"lef:supply/{name}", pin["use"] == use and layers == {SUPPLY_LAYER},
             f"use {pin['use']}, {len(pin['shapes'])} shapes on {sorted(layers)}")
    check_supply_tracks(size, pins, obstructions)


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def inside(x, y, rect):
    return rect[0] < x < rect[2] and rect[1] < y < rect[3]


def check_supply_tracks(size, pins, obstructions):
    """The chip's straps run over the block onto the supply pins, so met5 must be open along each pin's track from
    die edge to die edge, and obstructed everywhere else above the block's met4."""
    width, height = size
    tracks = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] not in SUPPLIES.values():
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                continue
            if x1 - x0 >= y1 - y0:
                tracks[f"{name} at y {y0:.3f}"] = (0.0, y0, width, y1)
            else:
                tracks[f"{name} at x {x0:.3f}"] = (x0, 0.0, x1, height)
    top = [shape[1:] for shape in obstructions if shape[0] == SUPPLY_LAYER]
    below = [shape[1:] for shape in obstructions if shape[0] == SIGNAL_TOP_LAYER]

    blocked = [label for label, track in tracks.items() if any(overlap(track, rect) for rect in top)]
    item(f"lef:{SUPPLY_LAYER}/tracks", tracks and not blocked,
         f"{len(tracks)} supply tracks from edge to edge, {len(blocked)} obstructed {listed(blocked)}")

    # Cut the plane at every edge of every rectangle and test the middle of each piece.
    rects = list(tracks.values()) + top + below
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    uncovered = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x1 - x0 < 1e-3 or y1 - y0 < 1e-3:
                continue
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(inside(x, y, rect) for rect in below):
                continue
            if any(inside(x, y, rect) for rect in top + list(tracks.values())):
                continue
            uncovered.append(f"({x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f})")
    item(f"lef:{SUPPLY_LAYER}/cover", below and not uncovered,
         f"{len(below)} {SIGNAL_TOP_LAYER} obstructions, {len(uncovered)} pieces over them open on {SUPPLY_LAYER} "
         f"off the supply tracks {listed(uncovered, 3)}")


def check_liberty(ports, idle, path, library):
    name = library.args[0] if library.args else ""
    corner = next((c for c in CORNERS if name.endswith(c)), None)
    label = f"liberty:{corner or os.path.basename(path)}"
    item(f"{label}:corner", corner is not None, f"library {name}")
    if corner is not None:
        temperature, voltage = CORNERS[corner]
        measured = (float(library.attributes.get("nom_temperature", "nan")),
                    float(library.attributes.get("nom_voltage", "nan")))
        item(f"{label}:operating_point", measured == (temperature, voltage),
             f"{measured[0]} C, {measured[1]} V")
    cells = [cell for cell in library.find("cell") if cell.args == [TOP]]
    item(f"{label}:cell", len(cells) == 1, f"{len(cells)} cells named {TOP}")
    if len(cells) != 1:
        return corner, {}
    pins = liberty_pins(cells[0])
    missing = [port for port in ports if port not in pins]
    item(f"{label}:pins", not missing, f"{len(ports)} ports, missing: {listed(missing) or 'none'}")
    direction = [port for port in ports if port in pins and pins[port].attributes.get("direction") != ports[port]]
    item(f"{label}:directions", not direction, f"{len(direction)} pins with another direction {listed(direction)}")
    plain = [name for name in SUPPLIES if name in pins]
    supplies = {group.args[0]: group for group in cells[0].find("pg_pin")}
    wrong = [name for name, use in SUPPLIES.items() if name not in supplies or
             supplies[name].attributes.get("pg_type") != f"primary_{use.lower()}"]
    item(f"{label}:supplies", not plain and not wrong,
         f"{len(plain)} supplies as plain pins {listed(plain)}, {len(wrong)} without their pg_pin {listed(wrong)}")
    clock = pins.get(CLOCK)
    item(f"{label}:clock", clock is not None and clock.attributes.get("clock") == "true",
         f"{CLOCK} {'is' if clock is not None and clock.attributes.get('clock') == 'true' else 'is not'} a clock pin")
    no_setup = []
    no_hold = []
    no_output = []
    delays = {}
    for port, direction in ports.items():
        if port in (CLOCK, RESET) or port in idle or port not in pins:
            continue
        found = arcs(pins[port])
        if direction == "input":
            if (CLOCK, "setup_rising") not in found:
                no_setup.append(port)
            if (CLOCK, "hold_rising") not in found:
                no_hold.append(port)
        else:
            if (CLOCK, "rising_edge") not in found:
                no_output.append(port)
            else:
                delays[port] = clock_to_output(pins[port])
    item(f"{label}:setup_arcs", not no_setup, f"{len(no_setup)} data inputs with no setup arc to {CLOCK} "
         f"{listed(no_setup)}")
    item(f"{label}:hold_arcs", not no_hold, f"{len(no_hold)} data inputs with no hold arc to {CLOCK} "
         f"{listed(no_hold)}")
    item(f"{label}:output_arcs", not no_output, f"{len(no_output)} outputs with no clock-to-output arc from {CLOCK} "
         f"{listed(no_output)}")
    return corner, delays


def check_order(delays):
    """A faster corner's view must give every output a shorter clock-to-output than a slower one's."""
    corners = [corner for corner in SPEED_ORDER if corner in delays]
    for fast, slow in zip(corners, corners[1:]):
        common = set(delays[fast]) & set(delays[slow])
        later = [port for port in common if delays[fast][port] >= delays[slow][port]]
        item(f"liberty:order/{fast}<{slow}", common and not later,
             f"{len(later)} of {len(common)} outputs no faster at {fast} {listed(later)}")


def check_views(arguments):
    ports = read_netlist(arguments.netlist)
    item("netlist:ports", len(ports) > 0, f"{len(ports)} ports (bits) in module {TOP}")
    check_lef(ports, *read_lef(arguments.lef))
    unread, constant = read_idle_ports(arguments.netlist, ports)
    print(f"NOTE netlist:unread: {len(unread)} inputs that no cell reads, so they need no arc {listed(unread)}")
    print(f"NOTE netlist:constant: {len(constant)} outputs tied to a constant, so they need no arc "
          f"{listed(constant)}")
    delays = {}
    for path in arguments.liberty:
        corner, found = check_liberty(ports, unread | constant, path, read_liberty(path))
        if corner in delays:
            item(f"liberty:{corner}:unique", False, "a second view of the same corner")
        delays[corner] = found
    check_order(delays)


# timing of the Liberty view at the top against the flat block

FLAT = """
read_lef {tech_lef}
read_lef {cell_lef}
{macro_lefs}
read_liberty {cell_lib}
{macro_libs}
read_db {database}
read_spef {spef}
"""

MODEL = """
read_lef {tech_lef}
read_lef {lef}
read_liberty {cell_lib}
{macro_libs}
read_liberty {liberty}
read_verilog {wrapper}
link_design {top}_top
"""

# The block's own derates are already in the view's arcs, so the top sets them to 1 on the block's instance.
MODEL_DERATE = """
set_timing_derate -late -cell_delay 1.0 [get_cells u_block]
set_timing_derate -early -cell_delay 1.0 [get_cells u_block]
"""

MEASURE = """
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
{derate}
proc measure {{drive}} {{
    sta::find_timing 1
    puts "CLOCK $drive [get_property [get_clocks {clock}] period]"
    foreach port [get_ports *] {{
        set name [get_full_name $port]
        if {{$name in {{{clock} {reset}}}}} continue
        set pin [sta::find_pin $name]
        set row [list $drive [get_property $port direction] $name [sta::pin_sim_logic_value $pin]]
        foreach side {{max min}} {{
            foreach edge {{rise fall}} {{
                lappend row [get_property $pin arrival_${{side}}_$edge] [get_property $pin slack_${{side}}_$edge]
            }}
        }}
        puts "PORT [join $row]"
    }}
}}
measure {drive}
"""


def numbers(words, where):
    try:
        return [float(word) for word in words]
    except ValueError:
        raise ParseError(f"{where}: cannot read {' '.join(words)!r}")


def port_timing(log, drive):
    """Each port's timing against the clock edge at the clock port, with the SDC's port drivers or with ideal ones:
    setup before and hold after the edge for an input, the latest and earliest clock-to-output for an output.
    None where the port is constant or has no path."""
    period = None
    found = {}
    for line in open(log):
        words = line.split()
        if line.startswith("CLOCK "):
            if len(words) != 3:
                raise ParseError(f"{log}: cannot read {line.strip()!r}")
            if words[1] == drive:
                period = numbers(words[2:], log)[0]
        if not line.startswith("PORT ") or words[1:2] != [drive]:
            continue
        if len(words) != 13 or period is None:
            raise ParseError(f"{log}: cannot read {line.strip()!r}")
        direction, name, logic = words[2:5]
        values = numbers(words[5:], log)
        if logic in ("0", "1") or not all(math.isfinite(value) for value in values):
            found[name] = (direction, None, None)
            continue
        max_rise, slack_max_rise, max_fall, slack_max_fall, min_rise, slack_min_rise, min_fall, slack_min_fall = values
        if direction == "input":
            setup = period - min(max_rise + slack_max_rise, max_fall + slack_max_fall)
            hold = max(min_rise - slack_min_rise, min_fall - slack_min_fall)
            found[name] = (direction, setup, hold)
        else:
            found[name] = (direction, max(max_rise, max_fall), min(min_rise, min_fall))
    if period is None:
        raise ParseError(f"{log}: no clock line for the {drive} measurement")
    return found


def run_session(script, log, threads):
    with open(log, "w") as out:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", str(threads), script],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise ParseError(f"openroad stopped with status {status}, see {log}")


def check_timing(arguments):
    ports = read_netlist(arguments.netlist)
    os.makedirs(arguments.work, exist_ok=True)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
    kit = arguments.kit
    srams = sorted(name[:-4] for name in os.listdir(kit) if name.startswith("sky130_sram_") and name.endswith(".lef"))
    if not srams:
        raise ParseError(f"no SRAM views in {kit}")
    common = dict(
        tech_lef=os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
        cell_lef=os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
        macro_lefs="\n".join(f"read_lef {os.path.join(kit, name)}.lef" for name in srams),
        cell_lib=os.path.join(kit, f"sky130_fd_sc_hd__{arguments.corner}.lib"),
        macro_libs="\n".join(f"read_liberty {path}" for path in sorted(
            os.path.join(kit, name) for name in os.listdir(kit) if name.startswith("sky130_sram_") and
            name.endswith(".lib"))),
        clock=CLOCK, reset=RESET, top=TOP)

    # one-instance wrapper around the view
    buses = {}
    for name, direction in ports.items():
        base = name.split("[")[0]
        bit = int(name[name.index("[") + 1:-1]) if "[" in name else None
        buses.setdefault(base, [direction, []])[1].append(bit)
    wrapper = os.path.join(arguments.work, f"{TOP}_top.v")
    with open(wrapper, "w") as out:
        out.write(f"module {TOP}_top ({', '.join(buses)});\n")
        for base, (direction, bits) in buses.items():
            width = f"[{max(bits)}:{min(bits)}] " if bits[0] is not None else ""
            out.write(f"  {direction} {width}{base};\n")
        connections = ", ".join(f".{base}({base})" for base in buses)
        out.write(f"  {TOP} u_block ({connections});\nendmodule\n")

    # The view is built with ideal port drivers, so the sessions run once with the SDC as it is and once with its
    # set_driving_cell lines taken out.
    ideal_sdc = os.path.join(arguments.work, "ideal.sdc")
    with open(ideal_sdc, "w") as out:
        for line in open(arguments.sdc):
            if not line.strip().startswith("set_driving_cell"):
                out.write(line)
    logs = {}
    for drive, sdc in (("driven", os.path.abspath(arguments.sdc)), ("ideal", ideal_sdc)):
        for side in ("flat", "model"):
            script = os.path.join(arguments.work, f"{side}_{drive}.tcl")
            with open(script, "w") as out:
                if side == "flat":
                    out.write(FLAT.format(database=os.path.abspath(arguments.database),
                                          spef=os.path.abspath(arguments.spef), **common))
                else:
                    out.write(MODEL.format(lef=os.path.abspath(arguments.lef),
                                           liberty=os.path.abspath(arguments.liberty[0]), wrapper=wrapper, **common))
                out.write(MEASURE.format(sdc=sdc, drive=drive, derate=MODEL_DERATE if side == "model" else "",
                                         **common))
            logs[side, drive] = os.path.join(arguments.work, f"{side}_{drive}.log")
            run_session(script, logs[side, drive], arguments.threads)

    unread, constant = read_idle_ports(arguments.netlist, ports)
    timed = [name for name in ports if name not in (CLOCK, RESET) and name not in unread | constant]
    for drive in ("ideal", "driven"):
        compare(arguments, drive, timed, port_timing(logs["flat", drive], drive),
                port_timing(logs["model", drive], drive))


def compare(arguments, drive, timed, flat, model):
    """With ideal drivers, the view's setup and latest clock-to-output may be pessimistic by a little more than they
    may be optimistic, since the derated delay tables lengthen paths by about 0.4%. The rest is shown."""
    missing = [name for name in timed if name not in flat or name not in model]
    item(f"timing:{drive}:ports", not missing, f"{len(timed) - len(missing)} of {len(timed)} ports in both sessions "
         f"{listed(missing)}")
    held = [name for name in timed if name not in missing and flat[name][1] is None and model[name][1] is None]
    print(f"NOTE timing:{drive}:untimed: {len(held)} ports held constant or with no path in both sessions "
          f"{listed(held)}")
    one_sided = [name for name in timed if name not in missing and name not in held and
                 (flat[name][1] is None or model[name][1] is None)]
    item(f"timing:{drive}:paths", not one_sided, f"{len(one_sided)} ports timed in one session only "
         f"{listed(one_sided)}")
    rows = []
    for name in timed:
        if name in missing or name in held or name in one_sided:
            continue
        direction, flat_late, flat_early = flat[name]
        _, model_late, model_early = model[name]
        rows.append((direction, name, flat_late, model_late, flat_early, model_early))
    table = os.path.join(arguments.work, f"port_timing_{drive}.txt")
    with open(table, "w") as out:
        out.write("# direction port flat_late view_late flat_early view_early (ns)\n")
        for row in sorted(rows):
            out.write("{} {} {:.3f} {:.3f} {:.3f} {:.3f}\n".format(*row))
    print(f"NOTE timing:{drive}: figures of every port in {table}")

    # Setup counts before the clock edge at the clock port, with the setup uncertainty, and clock-to-output after
    # it, so a larger figure in the view is pessimistic in both.
    for direction, kind, column in (("input", "setup", 2), ("output", "clock_to_output", 2), ("input", "hold", 4),
                                    ("output", "clock_to_output_min", 4)):
        selected = [row for row in rows if row[0] == direction]
        worst = sorted(selected, key=lambda row: abs(row[column + 1] - row[column]), reverse=True)
        for row in worst[:arguments.show]:
            print(f"NOTE timing:{drive}:{kind}: {row[1]} flat {row[column]:.3f} ns, view {row[column + 1]:.3f} ns, "
                  f"view - flat {row[column + 1] - row[column]:+.3f} ns")
        if drive == "ideal" and kind in ("setup", "clock_to_output"):
            optimistic = [row[1] for row in selected if row[column + 1] - row[column] < -arguments.optimistic]
            pessimistic = [row[1] for row in selected if row[column + 1] - row[column] > arguments.pessimistic]
            item(f"timing:{drive}:{kind}", selected and not optimistic and not pessimistic,
                 f"{len(optimistic)} of {len(selected)} {direction}s optimistic by more than "
                 f"{arguments.optimistic * 1000:.0f} ps {listed(optimistic)}, {len(pessimistic)} pessimistic by more "
                 f"than {arguments.pessimistic * 1000:.0f} ps {listed(pessimistic)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    if len(sys.argv) > 1 and sys.argv[1] == "timing":
        parser.add_argument("mode")
        parser.add_argument("--netlist", required=True)
        parser.add_argument("--lef", required=True)
        parser.add_argument("--liberty", nargs=1, required=True)
        parser.add_argument("--database", required=True)
        parser.add_argument("--spef", required=True)
        parser.add_argument("--sdc", required=True)
        parser.add_argument("--kit", required=True)
        parser.add_argument("--corner", default="ss_100C_1v60")
        parser.add_argument("--work", required=True)
        parser.add_argument("--optimistic", type=float, default=0.020)
        parser.add_argument("--pessimistic", type=float, default=0.050)
        parser.add_argument("--show", type=int, default=5)
        parser.add_argument("--threads", type=int, default=4)
        arguments = parser.parse_args()
        check_timing(arguments)
    else:
        parser.add_argument("netlist")
        parser.add_argument("lef")
        parser.add_argument("liberty", nargs="+")
        arguments = parser.parse_args()
        check_views(arguments)
    print(f"{len(failures)} failed: {' '.join(failures)}" if failures else "every view item passed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL check_views could not run: {error}")
        status = 2
    sys.exit(status)
