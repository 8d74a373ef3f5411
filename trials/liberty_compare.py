#!/usr/bin/env python3
"""Compares two Liberty views of the block table by table: cell area, and for every timing table of every pin the
largest change of any entry. Prints the count of tables that move by more than a threshold and the largest moves.

    python3 trials/liberty_compare.py OLD.lib NEW.lib [--threshold-ps 1] [--top 10]

Its figures stand in doc/integration.rst, ECO 2 views."""

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read(path):
    """{key: [values]} for every timing table, and the cell area."""
    tables = {}
    area = None
    pin = None
    timing = None
    depth = 0
    pin_depth = timing_depth = None
    table = None
    text = open(path).read()
    text = re.sub(r"\\\n", " ", text)
    for raw in text.splitlines():
        line = raw.strip()
        area_match = re.match(r"area\s*:\s*([-0-9.eE+]+)", line)
        if area_match and pin is None:
            area = float(area_match[1])
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind, argument = opened[1], opened[2].strip().strip('"')
            depth += 1
            if kind in ("pin", "bus"):
                pin, pin_depth = argument, depth
            elif kind == "timing":
                timing, timing_depth = {}, depth
            elif kind in TABLES and timing is not None:
                table = kind
            if line.endswith("}"):
                depth -= 1
                table = None
            continue
        if timing is not None and table is None:
            attribute = re.match(r"(related_pin|timing_type|timing_sense)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if attribute:
                timing[attribute[1]] = attribute[2]
        if table is not None:
            values = re.match(r"values\s*\((.*)\)\s*;", line)
            if values:
                numbers = [float(number) for number in re.findall(r"[-0-9.eE+]+", values[1])]
                key = (pin, timing.get("related_pin"), timing.get("timing_type", "combinational"),
                       timing.get("timing_sense", ""), table)
                tables[key] = numbers
        if line.startswith("}"):
            if table is not None:
                table = None
            elif timing is not None and depth == timing_depth:
                timing = None
            elif pin is not None and depth == pin_depth:
                pin = None
            depth -= 1
    return tables, area


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--threshold-ps", type=float, default=1.0)
    parser.add_argument("--top", type=int, default=10)
    arguments = parser.parse_args()
    old, old_area = read(arguments.old)
    new, new_area = read(arguments.new)
    if not old or not new:
        print("no timing table read", file=sys.stderr)
        return 2
    if set(old) != set(new):
        print(f"tables only in the old view: {len(set(old) - set(new))}, only in the new: {len(set(new) - set(old))}")
    moves = []
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            print(f"table {key} changed its size")
            continue
        moves.append((max(abs(a - b) for a, b in zip(old[key], new[key])), key))
    moved = [move for move in moves if move[0] * 1000 > arguments.threshold_ps]
    print(f"area: {old_area} -> {new_area}")
    print(f"tables: {len(moves)} compared, {len(moved)} move by more than {arguments.threshold_ps} ps, "
          f"largest {max(moves)[0] * 1000:.1f} ps")
    for value, key in sorted(moves, reverse=True)[:arguments.top]:
        print(f"  {value * 1000:7.1f} ps  pin {key[0]} from {key[1]} {key[2]} {key[3]} {key[4]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
