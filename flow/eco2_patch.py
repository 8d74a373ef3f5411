#!/usr/bin/env python3
"""ECO 2 patch: gates of the start database replaced by the cells that flow/eco2_logic.json names, the logic that
this leaves without a load, and a check by random simulation that the patched netlist has the next state of the
patched RTL's synthesis at every register, macro pin and output."""

import argparse
import copy
import json
import re
import sys
from collections import defaultdict

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco1_cones import (WIDTH, Netlist, compare_points, plain, read_liberty, read_places,  # noqa: E402
                        simulate)

KIT_PREFIX = "sky130_fd_sc_hd__"


def is_diode(master):
    return master.startswith(KIT_PREFIX + "diode_")


def differences(left, right, skip):
    """Points of `right` whose value differs in `left`, and points of `right` that `left` lacks."""
    changed = []
    missing = []
    for point, value in right.items():
        if point.endswith(":clock") or skip(point):
            continue
        if point not in left:
            missing.append(point)
        elif left[point] != value:
            changed.append(point)
    return sorted(changed), sorted(missing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the synthesized netlist of the RTL that the start database holds")
    parser.add_argument("--eco", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--start", required=True, help="the start database's netlist (flow/eco1_start.tcl)")
    parser.add_argument("--places", required=True, help="the start database's cells, ports and nets")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--logic", required=True, help="the replaced gates and their new cells")
    parser.add_argument("--chains", required=True, help="the start database's scan chain list")
    parser.add_argument("--out", required=True, help="the patch as JSON")
    parser.add_argument("--chains-out", required=True, help="the chain list without the removed flops")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = read_liberty(arguments.liberty)
    base = Netlist(arguments.base, cells)
    eco = Netlist(arguments.eco, cells)
    start = Netlist(arguments.start, cells)
    instances, port_places, database_nets, split_nets = read_places(arguments.places)
    with open(arguments.logic) as text:
        logic = json.load(text)
    print(f"netlists: base {len(base.instances)}, patched {len(eco.instances)}, start database "
          f"{len(start.instances)} instances")

    # what the patched RTL changes
    base_points = compare_points(base, simulate(base))
    eco_points = compare_points(eco, simulate(eco))
    wanted_changes, added_points = differences(base_points, eco_points, lambda point: False)
    gone_points = sorted(point for point in base_points if point not in eco_points)
    if added_points:
        raise SystemExit(f"the patched netlist has points that the base lacks: {added_points[:10]}")
    gone_registers = sorted({point.split("/")[0] for point in gone_points})
    print(f"changed points ({len(wanted_changes)}): {', '.join(wanted_changes)}")
    print(f"registers that the patched netlist lacks: {', '.join(gone_registers) or 'none'}")

    # The start database must give the base's value at every point that the base has. Scan outputs are the
    # chains' ends, which synthesis ties low.
    def scan_port(point):
        return point.startswith("port:scan_out")

    start_points = compare_points(start, simulate(start))
    mismatched, lacking = differences(start_points, base_points, scan_port)
    if mismatched or lacking:
        raise SystemExit(f"the start database differs from the base at {len(mismatched)} points "
                         f"({mismatched[:5]}) and lacks {len(lacking)} ({lacking[:5]})")
    print(f"start database: equal to the base at {len(base_points)} points in {WIDTH} patterns")

    # replacements
    patched = copy.copy(start)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in start.instances.items()}
    replacements = []
    dropped = set()
    for record in logic["replace"]:
        old = record["cell"]
        if old not in start.instances:
            raise SystemExit(f"{old} is not in the start database")
        master, pins = start.instances[old]
        family_drive = re.fullmatch(KIT_PREFIX + r"(\w+?)_(\d+)", master)
        if not family_drive or family_drive[1] != record["was"]:
            raise SystemExit(f"{old} is a {master}, not a {record['was']}")
        # A drive of 0 is the kit's weaker version of 1, which the new families do not have.
        new_master = f"{KIT_PREFIX}{record['family']}_{max(int(family_drive[2]), 1)}"
        if new_master not in cells:
            raise SystemExit(f"no {new_master} in the kit")
        new_pins = {pin: pins[old_pin] for pin, old_pin in record["pins"].items()}
        dropped.update(nets[0] for pin, nets in pins.items() if pin not in record["pins"].values())
        if record["name"] in start.instances or record["name"] in database_nets:
            raise SystemExit(f"{record['name']} is in the start database already")
        del patched.instances[old]
        patched.instances[record["name"]] = (new_master, new_pins)
        replacements.append({"old": instances[old]["name"], "old_master": master, "name": record["name"],
                             "master": new_master, "pins": {pin: database_nets.get(nets[0], nets[0])
                                                            for pin, nets in new_pins.items()}})
        print(f"{old} ({master}) becomes {record['name']} ({new_master}), "
              f"{' '.join(f'{pin}={nets[0]}' for pin, nets in new_pins.items())}")
    patched.connect()

    # logic left without a load
    # The cells behind each dropped input are searched to some depth, and each one whose every load is another
    # such cell, a diode or a scan input goes. A flop that feeds only its own enable loop goes with it.
    candidates = set()
    frontier = sorted(dropped)
    for _ in range(8):
        following = []
        for net in frontier:
            driver = patched.drivers.get(net)
            if driver is None or driver[0] == "port" or driver[0] in candidates:
                continue
            name = driver[0]
            if patched.kind(name) not in ("gate", "flop"):
                continue
            candidates.add(name)
            master, pins = patched.instances[name]
            # A flop's clock, reset and scan pins lead to the tree and the chains, which stay.
            following += [nets[0] for pin, nets in pins.items()
                          if cells[master]["pins"].get(pin, {}).get("direction") == "input"
                          and (patched.kind(name) == "gate" or pin == "D")]
        frontier = following
    dead = set(candidates)
    outputs = set(patched.outputs)
    changed = True
    while changed:
        changed = False
        for name in sorted(dead):
            master, pins = patched.instances[name]
            for pin in cells[master]["outputs"]:
                for net in pins.get(pin, []):
                    # A flop's scan output into the next flop of its chain does not keep it.
                    scan_path = patched.kind(name) == "flop" and pin == "Q"
                    live = net in outputs or any(
                        load not in dead and not is_diode(patched.instances[load][0])
                        and not (scan_path and load_pin == "SCD")
                        for load, load_pin in patched.loads.get(net, []))
                    if live:
                        dead.discard(name)
                        changed = True
                        break
                if name not in dead:
                    break
    dead_flops = sorted(name for name in dead if patched.kind(name) == "flop")
    if dead_flops != gone_registers:
        raise SystemExit(f"the patch leaves the flops {dead_flops} without a load, and the patched netlist lacks "
                         f"{gone_registers}")

    # scan chains: the scan path through a removed flop takes the flop's own scan input
    with open(arguments.chains) as text:
        chains = json.load(text)["chains"]
    restitch = []
    for flop in dead_flops:
        master, pins = patched.instances[flop]
        scan_in = pins["SCD"][0]
        q_net = pins["Q"][0]
        scan_loads = [(load, pin) for load, pin in patched.loads.get(q_net, []) if load not in dead and
                      not is_diode(patched.instances[load][0])]
        if len(scan_loads) != 1 or scan_loads[0][1] != "SCD":
            raise SystemExit(f"{flop}/Q feeds {scan_loads} outside the removed logic, not one scan input")
        place = [index for index, chain in enumerate(chains) if instances[flop]["name"] in chain["flops"]
                 or flop in [plain(name) for name in chain["flops"]]]
        if len(place) != 1:
            raise SystemExit(f"{flop} is in {len(place)} scan chains")
        chain = chains[place[0]]
        position = [plain(name) for name in chain["flops"]].index(flop)
        following = plain(chain["flops"][position + 1]) if position + 1 < len(chain["flops"]) else None
        if scan_loads[0][0] != following:
            raise SystemExit(f"{flop}/Q feeds {scan_loads[0][0]}, and the chain list puts {following} after it")
        del chain["flops"][position]
        restitch.append({"flop": instances[flop]["name"], "chain": place[0], "next": instances[following]["name"],
                         "next_pin": "SCD", "net": database_nets.get(scan_in, scan_in),
                         "old_net": database_nets.get(q_net, q_net)})
        name, pin = scan_loads[0]
        patched.instances[name][1]["SCD"] = [scan_in]
        print(f"{flop} leaves chain {place[0]}: {following}/SCD takes {scan_in}")
    lengths = [len(chain["flops"]) for chain in chains]
    if max(lengths) - min(lengths) > 1:
        raise SystemExit(f"chain lengths {lengths} differ by more than one")
    with open(arguments.chains_out, "w") as text:
        text.write("{\"chains\": [\n")
        text.write(",\n".join("  " + json.dumps(one) for one in chains))
        text.write("\n]}\n")

    dead_nets = set()
    dead_diodes = set()
    for name in dead:
        master, pins = patched.instances[name]
        for pin in cells[master]["outputs"]:
            for net in pins.get(pin, []):
                dead_nets.add(net)
                dead_diodes.update(load for load, _ in patched.loads.get(net, [])
                                   if is_diode(patched.instances[load][0]))
    touched = set()
    for name in sorted(dead) + [record["cell"] for record in logic["replace"]]:
        touched.update(nets[0] for nets in start.instances[name][1].values() if not nets[0].startswith("1'b"))
    for name in dead:
        del patched.instances[name]
    for name in dead_diodes:
        del patched.instances[name]
    patched.connect()

    # the patched database against the patched RTL
    patched_points = compare_points(patched, simulate(patched))
    mismatched, lacking = differences(patched_points, eco_points, scan_port)
    if mismatched or lacking:
        raise SystemExit(f"the patched database differs from the patched netlist at {len(mismatched)} points "
                         f"({mismatched[:5]}) and lacks {len(lacking)} ({lacking[:5]})")
    own_changes, _ = differences(patched_points, start_points, scan_port)
    # The scan input of each removed flop's successor must now carry what the removed flop's own scan input did.
    for record in restitch:
        following = plain(record["next"])
        if patched_points[f"{following}/SCD"] != start_points[f"{plain(record['flop'])}/SCD"]:
            raise SystemExit(f"{following}/SCD does not take the scan input of {record['flop']}")
    restitched = {f"{plain(record['next'])}/SCD" for record in restitch}
    own_changes = sorted(point for point in own_changes if point.split("/")[0] not in dead and point not in restitched)
    if own_changes != wanted_changes:
        raise SystemExit(f"the patch changes {own_changes}, the patched RTL {wanted_changes}")
    print(f"patched database: equal to the patched netlist at {len(eco_points)} points in {WIDTH} patterns, "
          f"changed at the same {len(own_changes)} points")

    split = set(split_nets)
    touched = {database_nets.get(net, net) for net in touched}
    removed_kinds = defaultdict(int)
    for name in list(dead) + [record["cell"] for record in logic["replace"]]:
        removed_kinds[start.instances[name][0].replace(KIT_PREFIX, "")] += 1
    patch = {
        "replace": replacements,
        "dead_cells": sorted(instances[name]["name"] for name in dead),
        "dead_diodes": sorted(instances[name]["name"] for name in dead_diodes),
        "dead_nets": sorted(database_nets.get(net, net) for net in dead_nets),
        "restitch": restitch,
        "changed_points": wanted_changes,
        "estimate": {
            "cells_added": len(replacements),
            "cells_removed": len(replacements) + len(dead),
            "cells_resized": 0,
            "cells_moved": 0,
            "nets_rerouted": len(touched | split),
            "nets_touched": len(touched),
            "nets_into_split_pins": len(split),
            "diodes_removed": len(dead_diodes),
            "removed_by_kind": dict(sorted(removed_kinds.items())),
        },
    }
    with open(arguments.out, "w") as text:
        json.dump(patch, text, indent=1)
        text.write("\n")
    estimate = patch["estimate"]
    print(f"cells added {estimate['cells_added']}, removed {estimate['cells_removed']} "
          f"{estimate['removed_by_kind']}, diodes removed {len(dead_diodes)}")
    print(f"nets: {len(dead_nets)} removed, {len(touched)} with changed pins, {len(split)} into pins of several "
          f"shapes, {estimate['nets_rerouted']} to route again; chains {lengths}")


if __name__ == "__main__":
    sys.exit(main())
