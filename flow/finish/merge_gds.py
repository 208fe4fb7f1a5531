#!/usr/bin/env python3
"""GDS merge of a layout DEF"""

import argparse
import os
import sys
import time

import klayout.db as db

# Metal layers with pin purposes (datatype 2) in the kit's layer map
METALS = (8, 10, 30, 50, 67, 126, 134)
PIN = 2


def fail(message):
    print(f"merge: FAIL {message}")
    sys.exit(1)


# The reader looks for relative LEF and map paths in the DEF's folder, so
# they are made absolute first.
def read_def(path, lefs, layer_map):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(lef) for lef in lefs]
    config.map_file = os.path.abspath(layer_map)
    config.read_lef_with_def = False
    config.dbu = 0.001
    layout = db.Layout()
    layout.read(path, options)
    return layout


# Cells of every library, first file first. The layouts are returned too,
# because a cell dies with its layout.
def read_libraries(paths):
    layouts, cells = [], {}
    for path in paths:
        library = db.Layout()
        library.read(path)
        layouts.append(library)
        for cell in library.each_cell():
            cells.setdefault(cell.name, cell)
        print(f"merge: library {path}, {library.cells()} cells")
    return layouts, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    start = time.time()

    # Read the DEF with the cell abstracts
    chip = read_def(args.def_file, args.lef, args.map)
    top = chip.cell(args.top)
    if top is None:
        fail(f"{args.def_file} holds no cell {args.top}")
    if len(chip.top_cells()) != 1:
        fail(f"{args.def_file} gives {len(chip.top_cells())} top cells")
    print(f"merge: read {args.def_file} in {time.time() - start:.0f} s")

    # Swap every abstract for the kit's layout. The DEF's own vias stay.
    layouts, libraries = read_libraries(args.gds)
    missing, replaced = [], 0
    for cell in list(chip.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
            continue
        source = libraries.get(cell.name)
        if source is None:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        fail(f"{len(missing)} cells have no GDS: {' '.join(sorted(missing))}")
    print(f"merge: {replaced} cell abstracts replaced by their layout")

    # Give every pin shape its drawn metal. The kit's layer map writes DEF
    # pins on both purposes, so this normally adds nothing.
    added = 0
    for metal in METALS:
        pins = db.Region(top.shapes(chip.layer(metal, PIN)))
        if pins.is_empty():
            continue
        drawn_layer = chip.layer(metal, 0)
        uncovered = pins - db.Region(top.shapes(drawn_layer))
        if not uncovered.is_empty():
            top.shapes(drawn_layer).insert(uncovered)
            added += uncovered.count()
    print(f"merge: {added} pin shapes copied to their drawn layer")

    chip.write(args.out)
    print(f"merge: wrote {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
