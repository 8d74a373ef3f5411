"""Stream the final DEF to GDS with the kit's cell and SRAM layouts merged in."""

import argparse
import os
import re
import sys

import klayout.db as db

CUT_LAYERS = {(67, 44), (68, 44), (69, 44), (70, 44), (71, 44)}


def count_def_vias(def_path):
    """Via references in the routed and special nets, arrays counted by their size.

    A via name is the word after a point's closing parenthesis, so the count does not depend on the LEFs that
    were found."""
    count = 0
    inside = False
    after_point = False
    pending = None
    with open(def_path) as text:
        for line in text:
            if line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                inside = True
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                inside = False
                continue
            if not inside:
                continue
            tokens = line.split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if pending is not None:
                    if token == "DO" and index + 3 < len(tokens):
                        count += int(tokens[index + 1]) * int(tokens[index + 3])
                        index += 4
                    else:
                        count += 1
                    pending = None
                    after_point = False
                    continue
                if token == ")":
                    after_point = True
                elif after_point and token == "MASK":
                    index += 1
                elif after_point and token not in ("(", "NEW", "+", ";", "RECT", "VIRTUAL"):
                    pending = token
                    continue
                else:
                    after_point = False
                index += 1
    if pending is not None:
        count += 1
    return count


def merge(layout, path):
    """Fill the design's empty cells from one GDS, reusing cells that an earlier file already filled.

    The two SRAM files share some leaf cells by name. KLayout's own merge would add their shapes and instances
    a second time, so the cells are copied one by one, bottom up."""
    source = db.Layout()
    source.read(path)
    layers = db.LayerMapping()
    layers.create_full(layout, source)
    wanted = set()
    for cell in source.each_cell():
        target = layout.cell(cell.name)
        if target is not None and target.is_empty():
            wanted.add(cell.cell_index())
            wanted.update(cell.called_cells())
    mapping = {}
    for index in source.each_cell_bottom_up():
        if index not in wanted:
            continue
        cell = source.cell(index)
        target = layout.cell(cell.name)
        if target is not None and not target.is_empty():
            mapping[index] = target.cell_index()
            continue
        if target is None:
            target = layout.create_cell(cell.name)
        target.copy_shapes(cell, layers)
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[array.cell_index]
            target.insert(array)
        mapping[index] = target.cell_index()
    return len(mapping)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with absolute LEF paths
    # KLayout reads LEF paths relative to the DEF's folder, and a DEF whose LEFs are not found loses every via and
    # macro abstract with only a warning. The LEFs are passed by full path, and the via count below catches a miss.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    for path in args.lef:
        if not os.path.isfile(path):
            sys.exit(f"missing LEF {path}")
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_path, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_path}")

    # cell layouts
    # The LEF abstracts are emptied so that only the kit's layouts remain. Via cells stay as the DEF made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        print(f"{path}: {merge(layout, path)} cells")

    errors = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty():
            print(f"ERROR: {cell.name} has no layout")
            errors += 1

    # vias
    expected = count_def_vias(args.def_path)
    placed = 0
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("VIA_"):
            continue
        placed += instance.size()
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_"):
            continue
        cuts = [layer for layer in layout.layer_indexes()
                if (layout.get_info(layer).layer, layout.get_info(layer).datatype) in CUT_LAYERS
                and not cell.shapes(layer).is_empty()]
        if not cuts:
            print(f"ERROR: via {cell.name} has no cut")
            errors += 1
    print(f"vias: {expected} in the DEF, {placed} in the GDS")
    if placed != expected or expected == 0:
        print("ERROR: the GDS does not hold every via of the DEF")
        errors += 1

    # stream
    # Only the top cell's tree is written, so the unused cells of the kit's files stay out. A stream with errors
    # goes to a file of its own, so that make never takes it for the result. The stream carries no timestamps, so
    # that a rebuild gives the same bytes.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    save.select_cell(top.cell_index())
    out = args.out if not errors else re.sub(r"\.gds$", "", args.out) + ".failed.gds"
    layout.write(out, save)
    print(f"{out}: {len(list(top.called_cells())) + 1} cells, {errors} errors")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
