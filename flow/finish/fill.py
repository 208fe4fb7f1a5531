#!/usr/bin/env python3
"""Seal ring flattening and fill of the chip GDS"""

import argparse
import sys
import time
from collections import namedtuple

import klayout.db as db

# Fill of each layer: drawn layer, box and pitch (um), space to the drawn
# layer (um), what it keeps out of, and an optional second pass of smaller
# boxes into what the first pass left.
#
# The small second pass on Metal1 and Metal2 reaches the strips between the
# rails of a row and between routed wires. Without it, one 800 um window of
# the routed layout, over the allocator's table, had 24.8% of Metal2 against
# the 25% of rule M2Fil.h. On Metal3 and Metal4 it took over 90 s a layer
# and was not needed.
#
# GatPoly fill lies over the Activ fill and is larger, because the cells
# give far less GatPoly than the 15% of rule GFil.g. Its grid is shifted by
# 0.2 um, so that it encloses each Activ box by 0.2 um on every side, over
# the 0.18 um of rule GFil.j. Metal1 to Metal4 keep
# out of the SRAMs, whose layout stays as the kit delivers it. TopMetal fill
# keeps 3.05 um, as the kit's own TopMetal fill does; its script notes that
# exactly the 3.0 um of TM1Fil.c and TM2Fil.c gave random violations.
Fill = namedtuple("Fill", "name drawn shape pitch space keep_out second origin",
                  defaults=((0.0, 0.0),))
METAL_KEEP_OUT = ("srams", "bond_pads")
SMALL = ((1.0, 1.0), (1.6, 1.6))
SMALL_SPACE = 0.42
FILL = [
    Fill("Activ", (1, 0), (4.0, 4.0), (5.2, 5.2), None, ("cells",), None),
    Fill("GatPoly", (5, 0), (4.4, 4.4), (5.2, 5.2), None, ("cells",), None, (-0.2, -0.2)),
    Fill("Metal1", (8, 0), (3.0, 3.0), (4.2, 4.2), 0.42, METAL_KEEP_OUT, SMALL),
    Fill("Metal2", (10, 0), (3.0, 3.0), (4.2, 4.2), 0.42, METAL_KEEP_OUT, SMALL),
    Fill("Metal3", (30, 0), (2.8, 2.8), (4.2, 4.2), 0.42, METAL_KEEP_OUT, None),
    Fill("Metal4", (50, 0), (2.8, 2.8), (4.2, 4.2), 0.42, METAL_KEEP_OUT, None),
    Fill("Metal5", (67, 0), (2.8, 2.8), (4.2, 4.2), 0.42, ("bond_pads",), None),
    Fill("TopMetal1", (126, 0), (5.0, 10.0), (8.05, 13.05), 3.05, ("bond_pads",), None),
    Fill("TopMetal2", (134, 0), (5.0, 10.0), (8.05, 13.05), 3.05, ("bond_pads",), None),
]
FILL_DATATYPE = 22
FILL_SPACE = 0.6
MANUFACTURING_GRID = 0.005

# Front-end layers that fill must not come near: drawn Activ, GatPoly,
# Cont, pSD, NWell and nBuLay, and the TRANS marker
FRONT_END = [(1, 0), (5, 0), (6, 0), (14, 0), (31, 0), (32, 0), (26, 0)]
FRONT_END_SPACE = 1.1

# No-fill markers: Metal(n):nofill and NoMetFiller
NO_FILL = {8: (8, 23), 10: (10, 23), 30: (30, 23), 50: (50, 23), 67: (67, 23),
           126: (126, 23), 134: (134, 23)}
NO_METAL_FILL = (160, 0)

DIE_OUTLINE = (189, 4)
SEAL_RING = (39, 0)
SEAL_BOUNDARY = (39, 4)
SEAL_MARGIN = 5.0
KEEP_OUT_MARGIN = 1.1
BOND_PAD_MARGIN = 3.0

# The SRAMs' own metal is left out of the search for free area, so their
# outline keeps the fill clear of their edge shapes.
SRAM_MARGIN = 1.0
TILE = 400.0


def fail(message):
    print(f"fill: FAIL {message}")
    sys.exit(1)


def flatten_seal_ring(layout, top):
    """Flatten the ring into the top cell and return the area inside it."""
    die = db.Region(top.shapes(layout.layer(*DIE_OUTLINE))).bbox()
    if die.empty():
        fail(f"{top.name} has no die outline on {DIE_OUTLINE[0]}/{DIE_OUTLINE[1]}")
    rings = [inst for inst in top.each_inst() if inst.cell.name.startswith("sealring")]
    if len(rings) != 1:
        fail(f"expected one seal ring instance in {top.name}, found {len(rings)}")
    ring_cell = rings[0].cell_index
    rings[0].flatten()
    layout.prune_cell(ring_cell, -1)

    # The kit's script takes its width along y, so a swapped call gives a
    # ring that only a square die would survive.
    boundary = db.Region(top.shapes(layout.layer(*SEAL_BOUNDARY))).bbox()
    if boundary != die:
        fail(f"seal ring boundary {boundary.to_dtype(layout.dbu)} differs from the die "
             f"{die.to_dtype(layout.dbu)}")
    holes = db.Region(top.shapes(layout.layer(*SEAL_RING))).merged().holes()
    if holes.count() != 1:
        fail(f"the seal ring encloses {holes.count()} areas")
    print(f"fill: seal ring of {die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um "
          f"flattened into {top.name}")
    return holes


def keep_outs(top):
    """Instance outlines by kind, in database units."""
    kinds = {"cells": db.Region(), "srams": db.Region(), "bond_pads": db.Region()}
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_"):
            continue
        kinds["cells"].insert(inst.bbox())
        if name.startswith("RM_IHPSG13"):
            kinds["srams"].insert(inst.bbox())
        elif name.startswith("bondpad"):
            kinds["bond_pads"].insert(inst.bbox())
    return kinds


def iterator(layout, top, layer, skip_srams=False, top_only=False):
    shapes = db.RecursiveShapeIterator(layout, top, layout.layer(*layer))
    if skip_srams:
        shapes.unselect_cells("RM_IHPSG13*")
    if top_only:
        shapes.max_depth = 0
    return shapes


# Find the free area of one layer tile by tile, on several threads
def free_area(layout, top, fill, area, blocked, threads):
    dbu = layout.dbu
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(TILE, TILE)
    processor.tile_border(5.0, 5.0)
    processor.input("area", area)
    processor.input("blocked", blocked)
    processor.var("front_space", round(FRONT_END_SPACE / dbu))
    script = "area - blocked"
    if fill.space is None:
        # Take only top-level shapes for front-end fill; the cells are kept out whole
        for index, layer in enumerate(FRONT_END):
            processor.input(f"front{index}", iterator(layout, top, layer, top_only=True))
            script += f" - front{index}.sized(front_space)"
    else:
        skip_srams = "srams" in fill.keep_out
        number = fill.drawn[0]
        # Add two grid steps to the space, since each box is snapped to the
        # grid afterwards and may then come closer to a slanted edge.
        processor.var("space", round((fill.space + 2 * MANUFACTURING_GRID) / dbu))
        processor.input("drawn", iterator(layout, top, fill.drawn, skip_srams))
        processor.input("pins", iterator(layout, top, (number, 2), skip_srams))
        processor.input("no_fill", iterator(layout, top, NO_FILL[number]))
        processor.input("no_metal_fill", iterator(layout, top, NO_METAL_FILL))
        processor.input("trans", iterator(layout, top, (26, 0)))
        script += (" - (drawn + pins).sized(space) - no_fill - no_metal_fill"
                   " - trans.sized(front_space)")
    free = db.Region()
    processor.output("free", free)
    processor.queue(f"_output(free, {script})")
    processor.execute(f"free area of {fill.name}")
    free.merge()
    return free


def to_dbu(pair, dbu):
    return tuple(round(value / dbu) for value in pair)


# Place the fill as arrays in a holder cell, then move it into the top cell
# as plain shapes. The first pass keeps one global grid; the second lets
# each leftover polygon choose its own origin, so narrow strips such as
# those between the rails of a row are filled too.
def fill_layer(layout, top, fill, free):
    dbu = layout.dbu
    layer = layout.layer(fill.drawn[0], FILL_DATATYPE)
    holder = layout.create_cell(f"FILL_{fill.name}_ARRAY")
    passes = [(fill.shape, fill.pitch, db.Point(*to_dbu(fill.origin, dbu)))]
    if fill.second:
        passes.append((fill.second[0], fill.second[1], None))
    region = free
    margin = round(FILL_SPACE / dbu)
    for index, (shape, pitch, origin) in enumerate(passes):
        width, height = to_dbu(shape, dbu)
        step_x, step_y = to_dbu(pitch, dbu)
        cell = layout.create_cell(f"FILL_{fill.name}_{index + 1}")
        cell.shapes(layer).insert(db.Box(0, 0, width, height))
        left = db.Region()
        holder.fill_region(region, cell.cell_index(), db.Box(0, 0, width, height),
                           db.Vector(step_x, 0), db.Vector(0, step_y), origin,
                           left, db.Vector(margin, margin), None, db.Box())
        holder.flatten(-1, True)

        # keep the next pass its fill space from the boxes placed so far
        region = left - db.Region(holder.shapes(layer)).sized(margin)

    # Snap every box to the manufacturing grid: the second pass picks its own
    # origin in each leftover polygon, off the grid.
    grid = round(MANUFACTURING_GRID / dbu)
    shapes = db.Region(holder.shapes(layer)).snapped(grid, grid)

    # Drop boxes of the small pass that come closer to another box than
    # the fill space, or grew narrower than its width: leftover polygons
    # that met at a corner let two such boxes face each other.
    if fill.second:
        min_width = round(fill.second[0][0] / dbu)
        too_close = shapes.space_check(round(SMALL_SPACE / dbu)).polygons()
        too_narrow = shapes.width_check(min_width).polygons()
        shapes -= shapes.interacting(too_close + too_narrow)
    count = shapes.count()
    area = shapes.area() * dbu * dbu
    top.shapes(layer).insert(shapes)
    holder.delete()
    return count, area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the merged GDS with its seal ring")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        fail(f"{args.gds} holds no cell {args.top}")
    dbu = layout.dbu

    inside = flatten_seal_ring(layout, top).sized(-round(SEAL_MARGIN / dbu))
    kinds = keep_outs(top)
    margins = {"cells": KEEP_OUT_MARGIN, "srams": SRAM_MARGIN, "bond_pads": BOND_PAD_MARGIN}
    die_area = db.Region(top.shapes(layout.layer(*DIE_OUTLINE))).bbox().area() * dbu * dbu
    print(f"fill: {kinds['cells'].count()} instances, {kinds['srams'].count()} SRAMs, "
          f"{kinds['bond_pads'].count()} bond pads kept out")

    for fill in FILL:
        step_start = time.time()
        blocked = db.Region()
        for kind in fill.keep_out:
            blocked += kinds[kind].sized(round(margins[kind] / dbu))
        free = free_area(layout, top, fill, inside, blocked.merged(), args.threads)
        count, area = fill_layer(layout, top, fill, free)
        print(f"fill: {fill.name:9s} {count:8d} shapes, {100 * area / die_area:5.1f}% of the die, "
              f"{time.time() - step_start:4.0f} s")

    layout.write(args.out)
    print(f"fill: wrote {args.out} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
