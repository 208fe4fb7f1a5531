#!/usr/bin/env python3
"""Pictures of the spare clusters, the SRAM clock offsets, the clock tree's top levels and an ECO's region, from a DEF."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef_masters, read_settings, settings_files, tcl_words  # noqa: E402

# layer: (name, fill colour, frame colour, dither pattern, width)
STYLE = {
    1: ("core", 0x101010, 0x808080, 1, 1),
    2: ("macros", 0x2050a0, 0x6080c0, 0, 1),
    3: ("cells", 0x505050, 0x606060, 0, 0),
    4: ("spares", 0xff3030, 0xff3030, 0, 1),
    5: ("taken spares", 0xffd000, 0xffd000, 0, 1),
    6: ("changed registers", 0x00e0ff, 0x00e0ff, 0, 1),
    7: ("ECO wiring", 0x40ff40, 0x40ff40, 0, 1),
    8: ("SRAM clock buffers", 0x00ff80, 0x00ff80, 0, 1),
    9: ("SRAM clock offsets", 0xffffff, 0xffffff, 0, 1),
    10: ("clock tree top levels", 0xff40ff, 0xff40ff, 0, 1),
}
WIDTH = {"Metal1": 0.16, "Metal2": 0.2, "Metal3": 0.2, "Metal4": 0.2, "Metal5": 0.2}


def components(text):
    found = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            found[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return found


def net_wiring(text, names):
    """Wire segments of the named nets, as (layer, x0, y0, x1, y1) in DEF units."""
    wires = []
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in names:
            continue
        for layer, points in re.findall(r"(?:ROUTED|NEW) (Metal\d) ((?:\( [-\d*]+ [-\d*]+(?: [-\d]+)? \) ?)+)", entry):
            coords = re.findall(r"\( ([-\d*]+) ([-\d*]+)", points)
            last = None
            for x, y in coords:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    wires.append((layer, last[0], last[1], x, y))
                last = (x, y)
    return wires


def sram_offsets(path):
    """Offset of each SRAM's clock at the slow corner, from the flow's clock report."""
    offsets = {}
    corner = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r"== corner (\S+)", line)
        if match:
            corner = match.group(1)
            continue
        match = re.match(r"(\S+)/[AB]_CLK\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$", line)
        if match and corner == "slow":
            offsets[match.group(1)] = (float(match.group(4)), float(match.group(5)))
    if not offsets:
        sys.exit(f"picture: no SRAM clock offsets at the slow corner in {path}")
    return offsets


def box_width(arguments, die, units):
    if arguments.area:
        return arguments.area[2] - arguments.area[0]
    return (die[2] - die[0]) / units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--settings", required=True, help="folder of the flow's settings")
    parser.add_argument("--die-settings", help="folder of the die's own settings, read after the others")
    parser.add_argument("--trunk-levels", type=int, default=0,
                        help="draw the clock buffers of the tree's levels below this one, and their wires")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--taken", help="spare cells that an ECO took, one a line")
    parser.add_argument("--nets", help="nets whose wiring is drawn, one a line")
    parser.add_argument("--registers", nargs="*", default=[], help="registers to mark")
    parser.add_argument("--area", nargs=4, type=float, help="x0 y0 x1 y1 in um, default the die")
    parser.add_argument("--offsets", help="the flow's clock report, whose SRAM clock offsets are written on the macros")
    arguments = parser.parse_args()
    offsets = sram_offsets(arguments.offsets) if arguments.offsets else {}

    settings = read_settings(settings_files(arguments.settings, arguments.die_settings))
    masters = read_lef_masters(tcl_words(settings["cell_lefs"]))
    text = Path(arguments.layout).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    registers = set(" ".join(arguments.registers).split())
    taken = set()
    if arguments.taken:
        taken = {line.strip() for line in Path(arguments.taken).read_text().splitlines() if line.strip()}

    trunk_suffix = ""
    if arguments.trunk_levels:
        root = re.search(r"^\s*-\s+(\S+)\s+\( u_pad_clk p2c \)", text, re.M)
        if not root:
            sys.exit("picture: no net on u_pad_clk/p2c")
        trunk_suffix = "_" + root.group(1).replace("\\", "")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    layers = {number: layout.layer(number, 0) for number in STYLE}
    top.shapes(layers[1]).insert(db.Box(*die))
    for name, (master, x, y, orient) in components(text).items():
        if master not in masters or re.match(r"sg13g2_(fill|Filler|Corner)", master):
            continue
        width, height = (round(size * units) for size in masters[master]["size"])
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        kind = masters[master]["class"]
        level = re.match(r"clkbuf_(\d+)_", name)
        if name in registers:
            top.shapes(layers[6]).insert(box)
        elif level and int(level.group(1)) < arguments.trunk_levels and name.endswith(trunk_suffix):
            top.shapes(layers[10]).insert(box.enlarged(6 * units, 6 * units))
        elif name.startswith("spare_"):
            target = 5 if name in taken else 4
            top.shapes(layers[target]).insert(box if not arguments.area else box)
            if not arguments.area and target == 4:
                # a cell is below one pixel at the die's scale
                top.shapes(layers[target]).insert(box.enlarged(3 * units, 3 * units))
        elif offsets and name.startswith(("sram_clock_", "sram_feed_")):
            top.shapes(layers[8]).insert(box.enlarged(4 * units, 4 * units))
        elif kind == "BLOCK":
            top.shapes(layers[2]).insert(box)
            if name in offsets:
                ahead, aim = offsets[name]
                label = db.Text(f"{ahead:.2f} ns, aim {aim:.2f}", db.Trans(box.center()))
                label.halign = db.HAlign.HAlignCenter
                label.valign = db.VAlign.VAlignCenter
                top.shapes(layers[9]).insert(label)
        elif kind == "CORE":
            top.shapes(layers[3]).insert(box)
    if arguments.trunk_levels:
        # the core clock's tree names its nets after the pad's net
        trunk = {name for name in re.findall(r"^\s*-\s+(clknet_(\d+)_\S+)", text, re.M)
                 if int(name[1]) < arguments.trunk_levels and name[0].endswith(trunk_suffix)}
        for layer, x0, y0, x1, y1 in net_wiring(text, {name for name, _ in trunk}):
            half = round(2.0 * units)
            top.shapes(layers[10]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                 max(x0, x1) + half, max(y0, y1) + half))
    if arguments.nets:
        names = {line.strip().replace("\\", "") for line in Path(arguments.nets).read_text().splitlines()
                 if line.strip()}
        for layer, x0, y0, x1, y1 in net_wiring(text, names):
            half = round(WIDTH[layer] * units / 2)
            top.shapes(layers[7]).insert(db.Box(min(x0, x1) - half, min(y0, y1) - half,
                                                max(x0, x1) + half, max(y0, y1) + half))

    with tempfile.TemporaryDirectory() as folder:
        path = str(Path(folder) / "picture.gds")
        layout.write(path)
        view = lay.LayoutView()
        view.load_layout(path, True)
        view.set_config("background-color", "#000000")
        view.set_config("grid-visible", "false")
        view.set_config("default-text-size", str(32.0 * (box_width(arguments, die, units) / 3000.0)))
        view.set_config("text-font", "1")
        view.max_hier()
        iterator = view.begin_layers()
        while not iterator.at_end():
            node = iterator.current()
            number = node.source_layer
            if number in STYLE:
                _, fill, frame, dither, width = STYLE[number]
                node.fill_color = fill
                node.frame_color = frame
                node.dither_pattern = dither
                node.width = width
            iterator.next()
        if arguments.area:
            x0, y0, x1, y1 = arguments.area
            box = db.DBox(x0, y0, x1, y1)
        else:
            box = db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units)
        height = round(arguments.width * box.height() / box.width())
        view.save_image_with_options(arguments.out, arguments.width, height, 0, 0, 0, box, False)
    print(f"picture: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
