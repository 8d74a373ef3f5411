"""Routed nets left in pieces (opens) in a Magpie-L2 database.

Run as: OPENS_DB=DATABASE OPENS_REPORT=REPORT openroad -no_init -exit -python scripts/route_opens.py, with KIT and
FLOW_HOME set as for the flow's stages. OPENS_SETTINGS may name a JSON file whose "nets" list of name patterns limits
the check to those nets (the trunk stage's database, where only the trunk nets have wires, is checked so with
scripts/trunk_layers.json); every pattern must match a net.
Exit 0 when every net is in one piece, 1 when a net is open, 2 when a net or the database cannot be judged.
"""

import fnmatch
import glob
import json
import os
import sys
import time

import odb
from openroad import Design, Tech

SIGNAL_TYPES = ("SIGNAL", "CLOCK", "RESET", "SCAN")
SHOWN = 60

Decoder = odb.dbWireDecoder

# The decoder's getRect takes references, which the Python binding cannot return, so a patch (RECT) is read from the
# wire's raw words: its opcode holds the first offset and three operand words follow.
OPCODE = 0x1F
RECT_OPCODE = 14
OPERAND_OPCODE = 11


class Undecided(Exception):
    pass


def microns(value):
    return value / 1000.0


def find(parent, node):
    while parent[node] != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def union(parent, first, second):
    first = find(parent, first)
    second = find(parent, second)
    if first != second:
        parent[second] = first


def routing_layer(layer, where):
    if layer is None:
        raise Undecided(f"no layer {where}")
    if layer.getType() != "ROUTING":
        raise Undecided(f"{where} on {layer.getName()}, not a routing layer")
    return layer.getName()


def segment(layer, width, start, end):
    """Box of a path segment from two points, each with its extension."""
    (x0, y0, ext0), (x1, y1, ext1) = start, end
    half = width // 2
    if y0 == y1 and x0 != x1:
        if x0 > x1:
            (x0, ext0), (x1, ext1) = (x1, ext1), (x0, ext0)
        return x0 - ext0, y0 - half, x1 + ext1, y0 + half
    if x0 == x1 and y0 != y1:
        if y0 > y1:
            (y0, ext0), (y1, ext1) = (y1, ext1), (y0, ext0)
        return x0 - half, y0 - ext0, x0 + half, y1 + ext1
    if x0 == x1 and y0 == y1:
        ext = max(ext0, ext1)
        if layer.getDirection() == "VERTICAL":
            return x0 - half, y0 - ext, x0 + half, y0 + ext
        return x0 - ext, y0 - half, x0 + ext, y0 + half
    raise Undecided(f"diagonal segment on {layer.getName()} from ({microns(x0)}, {microns(y0)}) to "
                    f"({microns(x1)}, {microns(y1)})")


def via_shapes(via, x, y, where):
    """Boxes of a via's bottom and top layers, placed at its origin."""
    bottom = routing_layer(via.getBottomLayer(), f"via {via.getName()} {where}")
    top = routing_layer(via.getTopLayer(), f"via {via.getName()} {where}")
    shapes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is None:
            raise Undecided(f"via {via.getName()} {where} has a box without a layer")
        if layer.getName() in (bottom, top):
            shapes.append((layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()))
    if {shape[0] for shape in shapes} != {bottom, top}:
        raise Undecided(f"via {via.getName()} {where} lacks a bottom or top layer shape")
    return via.getBottomLayer(), via.getTopLayer(), shapes


def wire_shapes(wire):
    """Each metal shape of a wire as (layer, xlo, ylo, xhi, yhi, group), vias as one group over both layers.

    Patches (RECT) are read here too, because odb's path iterator leaves them out."""
    decoder = Decoder()
    decoder.begin(wire)
    shapes = []
    points = {}
    group = 0
    layer = None
    width = 0
    previous = None
    virtual = False
    path_rule = None
    patches = None
    rect_count = 0
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return shapes
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer()
            routing_layer(layer, "path")
            width = layer.getWidth()
            virtual = opcode == Decoder.VWIRE or decoder.getWireType() == "VIRTUAL"
            path_rule = None
            previous = None
            if opcode != Decoder.PATH:
                junction = decoder.getJunctionValue()
                if junction not in points:
                    raise Undecided(f"branch from unknown junction {junction}")
                x, y = points[junction]
                previous = (x, y, width // 2)
        elif opcode == Decoder.RULE:
            rule = decoder.getRule()
            if rule is None:
                raise Undecided("wire rule without a layer rule")
            width = rule.getWidth()
            path_rule = rule.getNonDefaultRule()
            if previous is not None:
                previous = (previous[0], previous[1], width // 2)
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if opcode == Decoder.POINT:
                x, y = decoder.getPoint()
                point = (x, y, width // 2)
            else:
                x, y, ext = decoder.getPoint_ext()
                point = (x, y, ext)
            points[decoder.getJunctionId()] = (x, y)
            if previous is not None and not virtual and (previous[:2] != point[:2] or previous[2] != point[2]):
                shapes.append((layer.getName(), *segment(layer, width, previous, point), group))
                group += 1
            previous = point
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == Decoder.TECH_VIA else decoder.getVia()
            if via is None or previous is None:
                raise Undecided("via without a via definition or a point")
            x, y = previous[:2]
            bottom, top, boxes = via_shapes(via, x, y, f"at ({microns(x)}, {microns(y)})")
            points[decoder.getJunctionId()] = (x, y)
            if layer.getName() == bottom.getName():
                layer = top
            elif layer.getName() == top.getName():
                layer = bottom
            else:
                raise Undecided(f"via {via.getName()} at ({microns(x)}, {microns(y)}) does not touch "
                                f"{layer.getName()}")
            # A path that goes on after its via takes its rule's width on the new layer.
            layer_rule = path_rule.getLayerRule(layer) if path_rule is not None else None
            width = layer_rule.getWidth() if layer_rule is not None else layer.getWidth()
            previous = (x, y, width // 2)
            shapes += [(*box, group) for box in boxes]
            group += 1
        elif opcode == Decoder.RECT:
            if previous is None:
                raise Undecided("patch without a point")
            if patches is None:
                patches = [index for index in range(wire.length()) if wire.getOpcode(index) & OPCODE == RECT_OPCODE]
            if rect_count >= len(patches):
                raise Undecided("more patches decoded than stored")
            index = patches[rect_count]
            rect_count += 1
            if any(wire.getOpcode(index + offset) & OPCODE != OPERAND_OPCODE for offset in (1, 2, 3)):
                raise Undecided(f"patch at wire word {index} lacks its operands")
            x0, y0, x1, y1 = (wire.getData(index + offset) for offset in range(4))
            x, y = previous[:2]
            shapes.append((layer.getName(), x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1),
                           group))
            group += 1
        elif opcode in (Decoder.ITERM, Decoder.BTERM):
            pass
        else:
            raise Undecided(f"unknown wire opcode {opcode}")


def terminals(net):
    """Each terminal as its name and its shapes on routing layers."""
    result = []
    for iterm in net.getITerms():
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        shapes = [(layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                  for layer, box in iterm.getGeometries() if layer is not None and layer.getType() == "ROUTING"]
        if not shapes:
            raise Undecided(f"{name} has no pin shape on a routing layer")
        result.append((name, shapes))
    for bterm in net.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getType() == "ROUTING":
                    shapes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        if not shapes:
            raise Undecided(f"port {bterm.getName()} has no pin shape on a routing layer")
        result.append((bterm.getName(), shapes))
    return result


def pieces(net):
    """Connected pieces of a net's wire and pin shapes, as (piece of each terminal, piece count, terminals)."""
    pins = terminals(net)
    shapes = []
    for node, (_, boxes) in enumerate(pins):
        shapes += [(*box, node) for box in boxes]
    wire = net.getWire()
    if wire is not None:
        shapes += [(*shape[:5], len(pins) + shape[5]) for shape in wire_shapes(wire)]
    nodes = 1 + max(shape[5] for shape in shapes)
    parent = list(range(nodes))

    # Shapes on one layer that overlap or abut are joined, by a sweep in x.
    by_layer = {}
    for shape in shapes:
        by_layer.setdefault(shape[0], []).append(shape)
    for layer_shapes in by_layer.values():
        layer_shapes.sort(key=lambda shape: shape[1])
        active = []
        for shape in layer_shapes:
            _, xlo, ylo, xhi, yhi, node = shape
            active = [other for other in active if other[3] >= xlo]
            for other in active:
                if other[2] <= yhi and ylo <= other[4]:
                    union(parent, node, other[5])
            active.append(shape)

    roots = {find(parent, node) for node in range(nodes)}
    return [find(parent, node) for node in range(len(pins))], len(roots), pins


def describe_open(net, piece_of, count, pins):
    """Piece count and one terminal outside the piece that holds most terminals."""
    sizes = {}
    for root in piece_of:
        sizes[root] = sizes.get(root, 0) + 1
    main = max(sizes, key=lambda root: (sizes[root], -piece_of.index(root)))
    name = net.getName()
    if net.getWire() is None:
        return f"OPEN {name}: {count} pieces, no wire at all for {len(pins)} terminals"
    outside = [index for index, root in enumerate(piece_of) if root != main]
    if not outside:
        return f"OPEN {name}: {count} pieces, every terminal reached, with wire apart from them"
    reference = pins[piece_of.index(main)][0]
    terminal, boxes = pins[outside[0]]
    layer, xlo, ylo, xhi, yhi = boxes[0]
    return (f"OPEN {name}: {count} pieces, {terminal} ({layer} at {microns((xlo + xhi) / 2):.3f} "
            f"{microns((ylo + yhi) / 2):.3f} um) not joined to {reference}, "
            f"{len(outside)} of {len(pins)} terminals outside the main piece")


def load(database):
    kit = os.environ["KIT"]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    lefs = [os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
            os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")]
    srams = sorted(glob.glob(os.path.join(kit, "sky130_sram_*.lef")))
    if not srams:
        raise RuntimeError(f"no SRAM LEF in {kit}")
    for path in lefs + srams + [database]:
        if not os.path.isfile(path):
            raise RuntimeError(f"no file {path}")

    # libraries and database as the flow's stages read them
    tech = Tech()
    for path in lefs + srams:
        tech.readLef(path)
    design = Design(tech)
    design.readDb(database)
    chip = tech.getDB().getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{database} holds no block")
    return tech, design, chip.getBlock()


def main():
    database = os.environ["OPENS_DB"]
    report_path = os.environ["OPENS_REPORT"]
    started = time.time()
    # The database lives as long as its tech and design objects, so all three are kept.
    tech, design, block = load(database)

    patterns = None
    if os.environ.get("OPENS_SETTINGS"):
        patterns = json.load(open(os.environ["OPENS_SETTINGS"]))["nets"]
        names = [net.getName() for net in block.getNets()]
        for pattern in patterns:
            if not fnmatch.filter(names, pattern):
                raise RuntimeError(f"net pattern {pattern} matches no net")

    checked = skipped = 0
    opens = []
    undecided = []
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() not in SIGNAL_TYPES:
            continue
        if patterns is not None and not any(fnmatch.fnmatchcase(net.getName(), pattern) for pattern in patterns):
            continue
        if len(net.getITerms()) + len(net.getBTerms()) < 2:
            skipped += 1
            continue
        checked += 1
        try:
            piece_of, count, pins = pieces(net)
            if count > 1:
                opens.append(describe_open(net, piece_of, count, pins))
        except Undecided as error:
            undecided.append(f"UNDECIDED {net.getName()}: {error}")

    if checked == 0:
        raise RuntimeError(f"no signal net with two or more terminals in {database}")

    elapsed = time.time() - started
    summary = (f"route_opens: {len(opens)} of {checked} signal nets open, {len(undecided)} undecided, "
               f"{skipped} with fewer than two terminals left out, {elapsed:.0f} s on {database}")
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as report:
        for line in sorted(opens) + sorted(undecided):
            report.write(line + "\n")
        report.write(summary + "\n")
    for line in (sorted(opens) + sorted(undecided))[:SHOWN]:
        print(line)
    if len(opens) + len(undecided) > SHOWN:
        print(f"... {len(opens) + len(undecided) - SHOWN} more in {report_path}")
    print(summary)
    if undecided:
        return 2
    return 1 if opens else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL route_opens could not run: {error!r}")
        status = 2
    sys.stdout.flush()
    sys.exit(status)
