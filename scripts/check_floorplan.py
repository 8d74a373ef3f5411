"""Holds a placed Magpie-L2 database and the floorplan stage's settings to the floorplan and scan targets.

Run as: openroad -no_init -python -exit scripts/check_floorplan.py DATABASE SETTINGS
Exit 0 when every item passes, 1 when one fails, 2 when the check cannot run.
"""

import json
import re
import sys

import odb

# targets of the specification's floorplan and scan plan
UTILIZATION = 45.0
# outline fixed at RTL freeze, in microns (x0, y0, x1, y1)
DIE = (0.0, 0.0, 2810.65, 1764.155)
CORE = (10.12, 10.88, 2800.48, 1751.68)
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
STRIP = (30.0, 60.0)
GAP = 60.0
TOP_EDGE_PITCH = 6.9
TOP_EDGE_OFFSET = 0.8
NORTH_ROW = ["u_data_ram0", "u_data_ram1", "u_data_ram2"]
SOUTH_ROW = ["u_data_ram3", "u_check_ram", "u_tag_ram0", "u_tag_ram1"]
# 30 um of met2 or met3 adds at most 6.5 fF to the load's 2 fF, against the dout pin's 27.6 fF
CAPTURE_DISTANCE = 30.0
# a global placement may leave a cell a few microns over a macro edge, which legalization removes
KEEPOUT_DEPTH = 10.0
SIGNAL_LAYERS = ("met1", "met4")
SUPPLY_LAYERS = {"met1", "met4", "met5"}
PIN_LAYER = "met3"
CHAINS = 8

failures = []


def item(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def microns(value):
    return value / 1000.0


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def source(net):
    """The port name or instance that drives a net, looking through buffers that repair inserted."""
    for _ in range(100):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((t for t in net.getITerms() if t.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        if not re.search(r"__(buf|clkbuf|dlygate|dlymetal)", inst.getMaster().getName()):
            return inst
        net = next(t.getNet() for t in inst.getITerms() if t.isInputSignal())
    return None


def main(database, settings_file):
    settings = json.load(open(settings_file))
    db = odb.dbDatabase.create()
    if odb.read_db(db, database) is None:
        raise RuntimeError(f"cannot read {database}")
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # outline and utilization
    for name, box, target in (("die", die, DIE), ("core", core, CORE)):
        measured = tuple(microns(v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        item(f"outline:{name}_box", all(abs(a - b) < 1e-3 for a, b in zip(measured, target)),
             f"{name} {measured} um in the database, {target} um fixed at freeze")
    core_area = microns(core.dx()) * microns(core.dy())
    macro_area = sum(microns(m.getMaster().getWidth()) * microns(m.getMaster().getHeight()) for m in macros)
    item("settings:utilization", settings["utilization_target"] == UTILIZATION,
         f"floorplan target {settings['utilization_target']}%, specification {UTILIZATION}%")
    item("outline:core", abs(core_area - settings["core_area_um2"]) < 1e-3 * core_area,
         f"core {core_area:.0f} um2 in the database, {settings['core_area_um2']:.0f} um2 at the floorplan")
    item("outline:macro_area", abs(macro_area - settings["macro_area_um2"]) < 1.0,
         f"macros {macro_area:.0f} um2 in the database, {settings['macro_area_um2']:.0f} um2 at the floorplan")
    utilization = 100.0 * (settings["cell_area_um2"] + macro_area) / core_area
    item("outline:utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
         f"(synthesized cells {settings['cell_area_um2']:.0f} + macros {macro_area:.0f}) / core {core_area:.0f}"
         f" = {utilization:.2f}%")
    aspect = core.dx() / core.dy()
    item("outline:aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"core width / height = {aspect:.3f}")

    # macros
    item("macros:count", len(macros) == len(NORTH_ROW) + len(SOUTH_ROW), f"{len(macros)} macros")
    item("settings:strip", tuple(settings["strip_um"]) == STRIP, f"strip {settings['strip_um']} um")
    item("settings:gap", settings["macro_gap_um"] == GAP, f"gap {settings['macro_gap_um']} um")
    by_name = {}
    for macro in macros:
        unit = macro.getName().split(".")[0]
        by_name[unit] = macro
        box = macro.getBBox()
        inside = (box.xMin() >= core.xMin() and box.xMax() <= core.xMax() and box.yMin() >= core.yMin()
                  and box.yMax() <= core.yMax())
        item(f"macros:inside/{unit}", inside, "within the core" if inside else "outside the core")
        item(f"macros:grid/{unit}", box.xMin() % 5 == 0 and box.yMin() % 5 == 0,
             f"origin {microns(box.xMin()):.3f} {microns(box.yMin()):.3f}")
        item(f"macros:fixed/{unit}", macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
             macro.getPlacementStatus())
        top = microns(box.yMax())
        residue = (top - TOP_EDGE_OFFSET) % TOP_EDGE_PITCH
        item(f"macros:top_edge/{unit}", min(residue, TOP_EDGE_PITCH - residue) < 0.005,
             f"top edge {top:.3f} um")
        for other in macros:
            if other is macro:
                continue
            next_box = other.getBBox()
            overlap = (box.xMin() < next_box.xMax() and next_box.xMin() < box.xMax() and
                       box.yMin() < next_box.yMax() and next_box.yMin() < box.yMax())
            if overlap:
                item(f"macros:overlap/{unit}", False, f"overlaps {other.getName()}")
    for row, orient, outer in ((NORTH_ROW, "R0", "north"), (SOUTH_ROW, "MX", "south")):
        placed = [by_name[name] for name in row if name in by_name]
        item(f"rows:{outer}:members", len(placed) == len(row), f"{[m.getName() for m in placed]}")
        for macro in placed:
            item(f"rows:{outer}:orient/{macro.getName()}", macro.getOrient() == orient, macro.getOrient())
            box = macro.getBBox()
            strip = microns(core.yMax() - box.yMax()) if outer == "north" else microns(box.yMin() - core.yMin())
            item(f"rows:{outer}:strip/{macro.getName()}", STRIP[0] <= strip <= STRIP[1], f"{strip:.2f} um")
        placed.sort(key=lambda m: m.getBBox().xMin())
        item(f"rows:{outer}:order", [m.getName().split(".")[0] for m in placed] == row,
             "west to east " + " ".join(m.getName().split(".")[0] for m in placed))
        for west, east in zip(placed, placed[1:]):
            gap = microns(east.getBBox().xMin() - west.getBBox().xMax())
            item(f"rows:{outer}:gap/{east.getName()}", abs(gap - GAP) < 0.5, f"{gap:.2f} um")

    # keep-outs
    soft = [b for b in block.getBlockages() if b.isSoft()]
    item("keepouts:channel_mouths", len(soft) >= len(NORTH_ROW) + len(SOUTH_ROW) - 2,
         f"{len(soft)} soft blockages between macros")
    inside = 0
    for inst in insts:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        x, y = center(inst.getBBox())
        for macro in macros:
            box = macro.getBBox()
            depth = microns(min(x - box.xMin(), box.xMax() - x, y - box.yMin(), box.yMax() - y))
            if depth > KEEPOUT_DEPTH:
                inside += 1
                break
    item("keepouts:macros", inside == 0, f"{inside} cells centred more than {KEEPOUT_DEPTH:.0f} um inside a macro")

    # pins
    west = die.xMin()
    east = die.xMax()
    macro_tops = [m.getBBox().yMax() for m in macros if m.getOrient() == "MX"]
    macro_bottoms = [m.getBBox().yMin() for m in macros if m.getOrient() == "R0"]
    sides = {"core_": "west", "fab_": "east", "clk": "west", "rst_n": "west", "scan_in": "west",
             "scan_en": "west", "test_mode": "west", "err_": "west", "scan_out": "east"}
    wrong = []
    layers = set()
    pins = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((value for prefix, value in sides.items() if name.startswith(prefix)), None)
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            layers.update(b.getTechLayer().getName() for b in bpin.getBoxes())
            pins += 1
            at = "west" if box.xMin() == west else "east" if box.xMax() == east else "elsewhere"
            if side != at:
                wrong.append(f"{name} on the {at} edge")
            elif side == "west" and macro_tops and macro_bottoms and not (
                    max(macro_tops) < box.yMin() and box.yMax() < min(macro_bottoms)):
                wrong.append(f"{name} outside the channel mouth")
    item("pins:sides", pins > 0 and not wrong, f"{pins} pins, {len(wrong)} misplaced {wrong[:5]}")
    item("pins:layer", layers == {PIN_LAYER}, f"pin layers {sorted(layers)}")

    # routing layers
    low = tech.findRoutingLayer(block.getMinRoutingLayer())
    high = tech.findRoutingLayer(block.getMaxRoutingLayer())
    names = (low.getName() if low else None, high.getName() if high else None)
    item("layers:signal", names == SIGNAL_LAYERS, f"signals on {names[0]} to {names[1]}")
    for name in ("VPWR", "VGND"):
        net = block.findNet(name)
        if net is None:
            item(f"layers:supply/{name}", False, "no such net")
            continue
        stripes = set()
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and max(box.getDX(), box.getDY()) > 20000:
                    stripes.add(box.getTechLayer().getName())
        pin_layers = {b.getTechLayer().getName() for t in net.getBTerms() for p in t.getBPins() for b in p.getBoxes()}
        item(f"layers:supply/{name}", stripes == SUPPLY_LAYERS and pin_layers == {"met5"},
             f"stripes on {sorted(stripes)}, pins on {sorted(pin_layers)}")

    # read capture registers
    far = []
    checked = 0
    for macro in macros:
        for iterm in macro.getITerms():
            if not re.match(r"dout1\[\d+\]$", iterm.getMTerm().getName()) or iterm.getNet() is None:
                continue
            pin = iterm.getBBox()
            for sink in iterm.getNet().getITerms():
                cell = sink.getInst()
                if cell.getName() == macro.getName() or not sink.isInputSignal():
                    continue
                checked += 1
                (x, y), (pin_x, pin_y) = center(cell.getBBox()), center(pin)
                distance = microns(abs(x - pin_x) + abs(y - pin_y))
                if distance > CAPTURE_DISTANCE:
                    far.append(f"{cell.getName()} {distance:.0f} um from {macro.getName()}/{iterm.getMTerm().getName()}")
    item("strips:dout1", checked > 0 and not far, f"{checked} loads of dout1 pins, {len(far)} beyond "
         f"{CAPTURE_DISTANCE:.0f} um {far[:3]}")

    # scan
    plain = []
    scan = []
    for inst in insts:
        master = inst.getMaster().getName()
        if re.match(r"sky130_fd_sc_hd__s?df", master):
            if inst.getName().startswith("u_reset_sync."):
                continue
            (scan if "__sdf" in master else plain).append(inst)
    item("scan:flops", scan and not plain, f"{len(scan)} scan flops, {len(plain)} plain flops "
         f"{[i.getName() for i in plain[:3]]}")
    off_enable = [i.getName() for i in scan if source(i.findITerm("SCE").getNet()) != "scan_en"]
    item("scan:enable", not off_enable, f"{len(off_enable)} scan flops whose SCE is not driven from scan_en")
    feeds = {}
    for inst in scan:
        feed = source(inst.findITerm("SCD").getNet())
        feeds[inst.getName()] = feed if feed is None or isinstance(feed, str) else feed.getName()
    own = [i for i in scan if feeds[i.getName()] == i.getName()]
    if len(own) == len(scan):
        print("NOTE scan:chains: not stitched yet, every SCD takes its own Q")
    else:
        follows = {}
        for inst in scan:
            follows[feeds[inst.getName()]] = inst
        lengths = []
        for index in range(CHAINS):
            name = f"scan_in[{index}]"
            length = 0
            while name in follows and length <= len(scan):
                inst = follows[name]
                name = inst.getName()
                length += 1
            out = block.findBTerm(f"scan_out[{index}]")
            ends = out is not None and out.getNet() is not None and source(out.getNet()) is not None and \
                getattr(source(out.getNet()), "getName", lambda: None)() == name
            lengths.append(length if ends else -1)
        balanced = min(lengths) >= 0 and max(lengths) - min(lengths) <= 1 and sum(lengths) == len(scan)
        item("scan:chains", balanced, f"chain lengths {lengths}, {len(scan)} scan flops")

    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        status = main(*sys.argv[1:3])
    except Exception as error:
        print(f"FAIL check_floorplan could not run: {error!r}")
        status = 2
    sys.exit(status)
