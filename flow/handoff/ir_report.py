#!/usr/bin/env python3
"""Static IR drop and power summary of a sign-off run"""

import argparse
import json
import os
import re
import struct
import sys
import zlib

import numpy

RAILS = ("VDD", "VSS")
BIN_UM = 10.0
PIXELS_PER_BIN = 2
WORST_COUNT = 15

# Colour ramp from no drop to the worst drop of each rail
RAMP = numpy.array([[48, 18, 59], [40, 110, 230], [30, 200, 200], [120, 240, 80],
                    [250, 200, 40], [240, 90, 20], [122, 4, 3]], dtype=float)

# 5 x 7 glyphs for the labels of the picture
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}


def fail(message):
    print(f"ir: FAIL: {message}")
    sys.exit(1)


def nonempty(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    return path


def log_figures(path):
    """Supply and total power of a rail from the analysis log"""
    with open(nonempty(path)) as log:
        text = log.read()
    figures = {}
    for key, label in (("supply", "Supply voltage"), ("power", "Total power"),
                       ("worst", "Worstcase IR drop"), ("average", "Average IR drop")):
        match = re.search(rf"^{label}\s*:\s*([-+0-9.eE]+)", text, re.M)
        if not match:
            fail(f"{path} has no line '{label}'")
        figures[key] = float(match.group(1))
    return figures


def table_rows(path, separator, header):
    """Fields of every row of a sign-off table, after its expected header"""
    with open(nonempty(path)) as table:
        found = table.readline().rstrip("\n").split(separator)
        if found != header:
            fail(f"{path} has the header {found}")
        for line in table:
            fields = line.rstrip("\n").split(separator)
            if len(fields) != len(header):
                fail(f"unparsed line in {path}: {line.strip()}")
            yield fields


def read_voltages(path, rail, supply):
    names = []
    rows = []
    header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    for fields in table_rows(path, ",", header):
        voltage = float(fields[5])
        drop = supply - voltage if rail == "VDD" else voltage - supply
        names.append(fields[0])
        rows.append((float(fields[3]), float(fields[4]), drop))
    if not rows:
        fail(f"{path} lists no instance")
    return names, numpy.array(rows)


def drop_map(points, die):
    """Worst drop in each bin of the die, NaN where no instance lies"""
    columns = int(numpy.ceil(die[0] / BIN_UM))
    rows = int(numpy.ceil(die[1] / BIN_UM))
    grid = numpy.full((rows, columns), numpy.nan)
    x = numpy.clip((points[:, 0] / BIN_UM).astype(int), 0, columns - 1)
    y = numpy.clip((points[:, 1] / BIN_UM).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(flat, (rows - 1 - y) * columns + x, points[:, 2])
    filled = numpy.isfinite(flat)
    grid.flat[filled] = flat[filled]
    return grid


def colours(values, top):
    position = numpy.clip(values / top, 0.0, 1.0) * (len(RAMP) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(RAMP) - 2)
    share = (position - low)[..., None]
    return RAMP[low] * (1 - share) + RAMP[low + 1] * share


def draw_text(image, text, x, y, scale=2):
    for glyph in text:
        for row, bits in enumerate(GLYPHS[glyph]):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * scale:y + (row + 1) * scale,
                          x + column * scale:x + (column + 1) * scale] = 0
        x += 6 * scale


def panel(grid, rail, worst_mv):
    """One rail's map with its title and colour scale below it"""
    height, width = grid.shape[0] * PIXELS_PER_BIN, grid.shape[1] * PIXELS_PER_BIN
    cells = numpy.where(numpy.isnan(grid)[..., None], 225.0, colours(numpy.nan_to_num(grid), worst_mv / 1000))
    cells = cells.repeat(PIXELS_PER_BIN, axis=0).repeat(PIXELS_PER_BIN, axis=1)
    image = numpy.full((height + 80, width + 20, 3), 255.0)
    image[30:30 + height, 10:10 + width] = cells
    draw_text(image, rail, 10, 8)
    bar = colours(numpy.linspace(0, 1, width)[None, :].repeat(14, axis=0), 1.0)
    image[height + 40:height + 54, 10:10 + width] = bar
    draw_text(image, "0.00 mV", 10, height + 60)
    label = f"{worst_mv:.2f} mV"
    draw_text(image, label, 10 + width - 12 * len(label), height + 60)
    return image


def write_png(path, image):
    rows, columns, _ = image.shape
    data = numpy.clip(image, 0, 255).astype(numpy.uint8)
    raw = b"".join(b"\x00" + data[row].tobytes() for row in range(rows))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def cell_group(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if instance.startswith("clkbuf_") or "lgcp" in cell:
        return "clock tree and gates"
    if re.match(r"sg13g2_(s?dfr|s?dfb|dlh|dll)", cell):
        return "registers"
    if cell.startswith(("sg13g2_fill", "sg13g2_Filler", "sg13g2_Corner", "bondpad", "sg13g2_antenna")):
        return "fill, antenna and bond pads"
    return "logic"


def power_groups(path):
    groups = {}
    drawing = set()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    for fields in table_rows(path, "\t", header):
        name = cell_group(fields[0], fields[1])
        groups.setdefault(name, numpy.zeros(5))
        groups[name] += [float(value) for value in fields[2:]] + [1]
        if float(fields[5]) > 0 and name != "fill, antenna and bond pads":
            drawing.add(fields[0].replace("\\", ""))
    if not groups:
        fail(f"{path} lists no instance")
    return groups, drawing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", required=True)
    args = parser.parse_args()

    with open(nonempty(os.path.join(args.run, "report.json"))) as channel:
        run = json.load(channel)
    checks = run.get("checks", {})
    for name in ("ir", "power"):
        if name not in checks or not checks[name].get("items"):
            fail(f"report.json of {args.run} has no {name} check")
    workload = next((item["text"] for item in checks["power"]["items"] if item["name"] == "total"), None)
    if workload is None:
        fail(f"report.json of {args.run} gives no total power")

    lines = [f"static IR drop of {run.get('top', '?')} from {args.run}",
             f"power: {workload}", ""]
    for note in checks["ir"].get("notes", []):
        lines.append(f"note: {note}")

    groups, drawing = power_groups(os.path.join(args.run, "power", "instances.tsv"))

    # Drop of each rail
    lines += ["", "== rails", "",
              f"{'rail':6} {'supply V':>9} {'power mW':>9} {'worst mV':>9} {'mean mV':>9} {'worst %':>8} {'pins':>8}"]
    panels = []
    worst_lines = []
    for rail in RAILS:
        figures = log_figures(os.path.join(args.run, "ir", f"{rail}.log"))
        supply = figures["supply"]
        names, points = read_voltages(os.path.join(args.run, "ir", f"{rail}.voltage.csv"), rail, supply)
        worst = points[:, 2].max()
        if abs(worst - figures["worst"]) > 1e-4:
            fail(f"{rail}: the worst drop of the table, {worst * 1000:.3f} mV,"
                 f" differs from the log's {figures['worst'] * 1000:.3f} mV")
        nominal = supply if rail == "VDD" else log_figures(os.path.join(args.run, "ir", "VDD.log"))["supply"]
        lines.append(f"{rail:6} {supply:9.3f} {figures['power'] * 1000:9.2f} {worst * 1000:9.3f}"
                     f" {points[:, 2].mean() * 1000:9.3f} {100 * worst / nominal:8.3f} {len(names):8d}")
        # Fill and other cells that draw no current are left out of the list
        order = [index for index in numpy.argsort(-points[:, 2]) if names[index].replace(chr(92), '') in drawing][:WORST_COUNT]
        worst_lines += ["", f"-- {rail}, worst instances that draw current", "",
                        f"{'instance':64} {'x um':>9} {'y um':>9} {'drop mV':>8}"]
        for index in order:
            x, y, drop = points[index]
            worst_lines.append(f"{names[index].replace(chr(92), ''):64} {x:9.2f} {y:9.2f} {drop * 1000:8.3f}")
        panels.append(panel(drop_map(points, args.die), rail, worst * 1000))
        print(f"ir: {rail} worst {worst * 1000:.3f} mV ({100 * worst / nominal:.3f} %) over {len(names)} pins")
    lines += worst_lines

    # Power by group
    total = sum(group[3] for group in groups.values())
    lines += ["", "== power by group", "",
              f"{'group':30} {'cells':>7} {'internal mW':>12} {'switching mW':>13} {'leakage mW':>11} {'total mW':>9}"]
    for name, group in sorted(groups.items(), key=lambda item: -item[1][3]):
        internal, switching, leakage, power = (max(value * 1000, 0.0) for value in group[:4])
        lines.append(f"{name:30} {int(group[4]):7d} {internal:12.3f} {switching:13.3f}"
                     f" {leakage:11.4f} {power:9.3f}")
    lines.append(f"{'total':30} {int(sum(group[4] for group in groups.values())):7d} {'':12} {'':13} {'':11}"
                 f" {total * 1000:9.3f}")
    recorded = run.get("figures", {}).get("power_mw")
    if recorded is None:
        fail(f"report.json of {args.run} has no power_mw")
    if abs(total * 1000 - recorded) > 0.001 * recorded:
        fail(f"the instances add up to {total * 1000:.3f} mW, the run records {recorded:.3f} mW")
    print(f"ir: {total * 1000:.2f} mW over {len(groups)} groups")

    lines += ["", "== picture", "",
              f"{os.path.basename(args.picture)}: worst drop in each {BIN_UM:g} um square of the die,"
              " VDD left and VSS right, grey where no cell lies", "", "end of report"]
    gap = numpy.full((panels[0].shape[0], 20, 3), 255.0)
    write_png(args.picture, numpy.concatenate([panels[0], gap, panels[1]], axis=1))
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"ir: wrote {os.path.basename(args.report)} and {os.path.basename(args.picture)}")


if __name__ == "__main__":
    main()
