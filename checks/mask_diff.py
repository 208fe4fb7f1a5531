#!/usr/bin/env python3
"""Masks that differ between two GDS files of one chip."""

import argparse
import sys

import klayout.db as db

# IHP SG13G2 drawing layers by name, for the report
NAMES = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (7, 0): "nSD", (14, 0): "pSD", (31, 0): "NWell",
    (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3",
    (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1",
    (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2",
    (8, 22): "Metal1 fill", (10, 22): "Metal2 fill", (30, 22): "Metal3 fill", (50, 22): "Metal4 fill",
    (67, 22): "Metal5 fill", (126, 22): "TopMetal1 fill", (134, 22): "TopMetal2 fill",
    (1, 22): "Activ fill", (5, 22): "GatPoly fill",
}


def name(key):
    return NAMES.get(key, f"{key[0]}/{key[1]}")


def read(path, top_name=None):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    if top_name and tops[0].name != top_name:
        raise ValueError(f"{path} holds the chip {tops[0].name}, not {top_name}")
    return layout, tops[0]


def cell_digest(layout, cell):
    """Shapes of a cell by layer, as sorted text, with its child instances."""
    parts = []
    for info in layout.layer_infos():
        index = layout.find_layer(info)
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            parts.append(f"{info.layer}/{info.datatype}:" + ";".join(shapes))
    parts.extend(sorted(instances(cell)))
    return hash("|".join(parts))


def is_via(cell_name):
    return cell_name.startswith("VIA_")


def instances(cell):
    """Placed cells, without the vias of the wiring."""
    return [f"{instance.cell.name}@{instance.trans}" for instance in cell.each_inst()
            if not is_via(instance.cell.name)]


def wiring(layout, top, index):
    """The top cell's own shapes on a layer and those of its via cells."""
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([top.cell_index()] + [cell.cell_index() for cell in layout.each_cell()
                                              if is_via(cell.name)])
    return db.Region(shapes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--unchanged", nargs="*", default=[],
                        help="layer names that must not differ (a name takes its fill too)")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--top", help="top cell that both files must hold, the die's own")
    arguments = parser.parse_args()

    print(f"masks: reading {arguments.base} and {arguments.changed}")
    base, base_top = read(arguments.base, arguments.top)
    changed, changed_top = read(arguments.changed, arguments.top)
    # Cells and their places: a difference here is a change below the metal
    faults = []
    base_cells = {cell.name: cell for cell in base.each_cell()}
    changed_cells = {cell.name: cell for cell in changed.each_cell()}
    if set(base_cells) != set(changed_cells):
        faults.append(f"cells differ: {sorted(set(base_cells) ^ set(changed_cells))[:5]}")
    for cell_name in sorted(set(base_cells) & set(changed_cells)):
        if cell_name == base_top.name:
            continue
        if (cell_digest(base, base_cells[cell_name]) != cell_digest(changed, changed_cells[cell_name])):
            faults.append(f"cell {cell_name} differs")
    if sorted(instances(base_top)) != sorted(instances(changed_top)):
        faults.append("the top cell's instances or their places differ")
    lines = [f"cells and instances: {'same' if not faults else 'changed'}"]
    for fault in faults[:10]:
        lines.append(f"  {fault}")

    # The wiring with its vias, the fill and the rings belong to the top cell
    keys = sorted({(info.layer, info.datatype) for info in base.layer_infos()}
                  | {(info.layer, info.datatype) for info in changed.layer_infos()})
    lines.append(f"{'layer':16s} {'shapes':>12s} {'xor um2':>12s}  verdict")
    differing = []
    for key in keys:
        regions = []
        for layout, top in ((base, base_top), (changed, changed_top)):
            index = layout.find_layer(*key)
            regions.append(db.Region() if index is None else wiring(layout, top, index))
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        verdict = "same" if difference.is_empty() else "changed"
        if verdict == "changed":
            differing.append(name(key))
        lines.append(f"{name(key):16s} {regions[0].count():12d} {area:12.3f}  {verdict}")
    report = "\n".join(lines)
    print(report)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(report + "\n")
    print(f"masks: {len(differing)} of {len(keys)} layers changed: {', '.join(differing) or 'none'}")

    if faults:
        print("masks: FAIL the cells or their places differ, so a base layer changed")
        return 1
    broken = [layer for layer in arguments.unchanged
              if layer in differing or f"{layer} fill" in differing]
    if broken:
        print(f"masks: FAIL layers that must stay as they are changed: {', '.join(broken)}")
        return 1
    missing = [layer for layer in arguments.unchanged if layer not in NAMES.values()]
    if missing:
        print(f"masks: FAIL unknown layer names: {', '.join(missing)}")
        return 1
    print(f"masks: PASS {len(arguments.unchanged)} layers held")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, ValueError) as error:
        print(f"masks: FAIL {error}")
        sys.exit(1)
