#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (rule TM2.bR)"""

import argparse
import math
import os
import sys
from collections import defaultdict

import klayout.db as db

WIDE = 5.0
SPACE = 5.0
RUN = 50.0
BUCKET = 50.0


def fail(message):
    print(f"tm2: FAIL {message}")
    sys.exit(2)


def drawing_layer(map_path, name):
    """Layer and datatype of a layer's routing shapes in the kit's layer map."""
    try:
        lines = open(map_path).read().splitlines()
    except OSError as error:
        fail(f"layer map {map_path}: {error.strerror}")
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and fields[0] == name and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    fail(f"{map_path} gives no drawing layer for {name}")


class Edge:
    def __init__(self, edge, dbu):
        self.x1, self.y1 = edge.p1.x * dbu, edge.p1.y * dbu
        self.x2, self.y2 = edge.p2.x * dbu, edge.p2.y * dbu
        self.length = math.hypot(self.x2 - self.x1, self.y2 - self.y1)
        self.ux = (self.x2 - self.x1) / self.length
        self.uy = (self.y2 - self.y1) / self.length

    def key(self):
        return (round(self.x1, 3), round(self.y1, 3), round(self.x2, 3), round(self.y2, 3))

    def along(self, x, y):
        return (x - self.x1) * self.ux + (y - self.y1) * self.uy

    # Metal lies to the right of every edge, so the space is to the left.
    def outward(self, x, y):
        return -(x - self.x1) * self.uy + (y - self.y1) * self.ux

    def point(self, t):
        return (self.x1 + t * self.ux, self.y1 + t * self.uy)

    def buckets(self, margin):
        x_low = min(self.x1, self.x2) - margin
        x_high = max(self.x1, self.x2) + margin
        y_low = min(self.y1, self.y2) - margin
        y_high = max(self.y1, self.y2) + margin
        for column in range(math.floor(x_low / BUCKET), math.floor(x_high / BUCKET) + 1):
            for row in range(math.floor(y_low / BUCKET), math.floor(y_high / BUCKET) + 1):
                yield column, row


def facing(wide, other):
    """Gap and run of two edges that face each other across free space."""
    if wide.ux * other.ux + wide.uy * other.uy > -0.9999:
        return None
    gap = wide.outward(other.x1, other.y1)
    if not 1e-6 < gap < SPACE - 1e-6:
        return None
    ends = sorted((wide.along(other.x1, other.y1), wide.along(other.x2, other.y2)))
    start, end = max(0.0, ends[0]), min(wide.length, ends[1])
    if end - start <= RUN + 1e-6:
        return None
    return gap, start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file has several")
    parser.add_argument("--map", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"),
        help="the kit's layer map")
    args = parser.parse_args()

    layer = drawing_layer(args.map, "TopMetal2")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    elif len(layout.top_cells()) == 1:
        top = layout.top_cell()
    else:
        fail(f"{args.gds} has {len(layout.top_cells())} top cells; name one with --top")
    layer_index = layout.find_layer(*layer)
    if layer_index is None:
        fail(f"{args.gds} has no TopMetal2 shapes on {layer[0]}/{layer[1]}")
    metal = db.Region(top.begin_shapes_rec(layer_index)).merged()
    if metal.is_empty():
        fail(f"{args.gds} has no TopMetal2 shapes on {layer[0]}/{layer[1]}")
    dbu = layout.dbu
    print(f"tm2: {args.gds}, cell {top.name}, TopMetal2 on {layer[0]}/{layer[1]}: "
          f"{metal.count()} merged shapes")

    # Find the edges of the lines wider than 5 um: what survives shrinking
    # and regrowing by half that width, on the metal's own outline
    half = round(WIDE / 2 / dbu)
    wide_region = metal.sized(-half).sized(half) & metal
    outline = metal.edges()
    wide_edges = [Edge(edge, dbu) for edge in (wide_region.edges() & outline).merged().each()]
    edges = [Edge(edge, dbu) for edge in outline.each()]
    print(f"tm2: {len(wide_edges)} edges of lines wider than {WIDE:g} um among {len(edges)} edges")

    index = defaultdict(list)
    for number, edge in enumerate(edges):
        for bucket in edge.buckets(0.0):
            index[bucket].append(number)

    # Pair every wide edge with the edges that face it
    found = {}
    for wide in wide_edges:
        candidates = set()
        for bucket in wide.buckets(SPACE):
            candidates.update(index.get(bucket, ()))
        for number in candidates:
            other = edges[number]
            result = facing(wide, other)
            if result is None:
                continue
            gap, start, end = result
            pair = tuple(sorted((wide.key(), other.key())))
            if pair not in found or found[pair][1] < end - start:
                found[pair] = (gap, end - start, wide.point(start), wide.point(end))

    for gap, run, (x1, y1), (x2, y2) in sorted(found.values(), key=lambda v: (v[2][1], v[2][0])):
        print(f"  TM2.bR: {gap:.3f} um gap over {run:.1f} um, "
              f"along ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f})")
    if found:
        print(f"tm2: FAIL {len(found)} TopMetal2 pairs closer than {SPACE:g} um "
              f"beside a line wider than {WIDE:g} um for over {RUN:g} um")
        sys.exit(1)
    print(f"tm2: PASS no TopMetal2 line wider than {WIDE:g} um has a neighbour closer "
          f"than {SPACE:g} um for over {RUN:g} um")


if __name__ == "__main__":
    main()
