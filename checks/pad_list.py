#!/usr/bin/env python3
"""Pad list of the placed chip"""

import argparse
import re
import sys
from pathlib import Path

EDGES = ("west", "south", "east", "north")
SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS",
            "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}

# Ports of each edge, and the pad that stands in the middle of its edge
EDGE_PORTS = {
    "west": ["in_clk", *[f"in_data[{bit}]" for bit in range(16)], "in_valid", "in_ready"],
    "east": ["out_clk", *[f"out_data[{bit}]" for bit in range(8)], "out_valid", "out_ready"],
    "north": ["rst_n", "test_mode", "scan_en", *[f"scan_in[{bit}]" for bit in range(4)]],
    "south": ["clk", *[f"scan_out[{bit}]" for bit in range(4)], "status_busy", "status_error"],
}
CENTRE = {"south": "clk"}
PAD_COUNT = 60
TOLERANCE = 0.01


class Failures(list):
    def add(self, check, message):
        self.append((check, message))


def plain(name):
    return name.replace("\\", "")


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                macros[name] = {"class": "", "size": None}
            elif name and words[:1] == ["CLASS"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;\n(.*?)^END \1", text, re.S | re.M):
        sections[match.group(1)] = match.group(2)
    return sections


def statements(section):
    return [part.strip() for part in re.split(r";\s*\n", section) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        sys.exit(f"pads: FAIL {path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS"):
        if name not in sections:
            sys.exit(f"pads: FAIL {path} has no {name} section")

    components = {}
    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            if "UNPLACED" not in statement:
                sys.exit(f"pads: FAIL cannot read component: {statement[:120]}")
            continue
        name, master, _, x, y, orient = match.groups()
        components[plain(name)] = {"master": master, "x": int(x) / scale, "y": int(y) / scale,
                                   "orient": orient}

    ports = {}
    for statement in statements(sections["PINS"]):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            sys.exit(f"pads: FAIL cannot read pin: {statement[:120]}")
        use = re.search(r"\+ USE (\S+)", statement)
        ports[plain(match.group(1))] = {"net": plain(match.group(2)),
                                        "use": use.group(1) if use else "SIGNAL"}

    # Net of every instance pin that a net names
    pin_nets = {}
    for section in ("SPECIALNETS", "NETS"):
        for statement in statements(sections.get(section, "")):
            head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
            match = re.match(r"- (\S+)", head)
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                if instance not in ("PIN", "*"):
                    pin_nets[(plain(instance), pin)] = plain(match.group(1))
    return die, components, ports, pin_nets


def footprint(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def edge_of(box, die):
    centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                 "south": centre_y - die[1], "north": die[3] - centre_y}
    return min(distances, key=distances.get)


# Position along the edge in the plan's direction: west and east from south
# to north, north and south from west to east
def along(box, edge):
    return (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2


def read_plan(paths):
    """The pad order of each edge from the floorplan settings. A later file,
    such as a die's own settings, overrides an edge that it lists."""
    plan = {}
    for path in paths:
        text = Path(path).read_text()
        for edge in EDGES:
            match = re.search(r"^set pads_%s \{(.*?)^\}" % edge, text, re.S | re.M)
            if match:
                plan[edge] = [braced or bare for braced, bare
                              in re.findall(r"\{([^{}]*)\}|(\S+)", match.group(1))]
    for edge in EDGES:
        if edge not in plan:
            sys.exit(f"pads: FAIL {' '.join(paths)} has no pads_{edge} list")
    return plan


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the pad and bond pad cells")
    parser.add_argument("--plan", action="append", required=True,
                        help="the floorplan settings with the pad order, the die's own last")
    parser.add_argument("--out", help="the pad list to write")
    args = parser.parse_args()

    failures = Failures()
    macros = read_lef_macros(args.lef)
    die, components, ports, pin_nets = read_def(args.def_file)
    print(f"pads: {args.def_file}, die {die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um, "
          f"{len(components)} components, {len(ports)} ports")

    def kind(component):
        macro = macros.get(component["master"])
        return macro["class"] if macro else ""

    pads = {name: c for name, c in components.items()
            if kind(c).startswith("PAD") and kind(c) != "PAD SPACER"}
    bond_pads = {name: c for name, c in components.items() if kind(c) == "COVER"}
    corners = {name: c for name, c in components.items()
               if kind(c) == "PAD SPACER" and macros[c["master"]]["size"][0] == macros[c["master"]]["size"][1]}
    print(f"pads: {len(pads)} pads, {len(bond_pads)} bond pads, {len(corners)} corners")
    if len(pads) != PAD_COUNT:
        failures.add("pad count", f"{len(pads)} pads, the plan has {PAD_COUNT}")
    if len(corners) != 4:
        failures.add("corners", f"{len(corners)} corner cells")

    # Describe every pad: edge, centre, port or supply
    rows = []
    for name, pad in pads.items():
        box = footprint(pad, macros)
        edge = edge_of(box, die)
        net = SUPPLIES.get(pad["master"]) or pin_nets.get((name, "pad"))
        rows.append({"pad": name, "cell": pad["master"], "box": box, "edge": edge,
                     "along": along(box, edge), "net": net, "bond": None})
        if net is None:
            failures.add("pad nets", f"pad {name} has no net on its pin pad")

    # Match each pad with the bond pad outside it, centred on it
    taken = {}
    for row in rows:
        box, edge = row["box"], row["edge"]
        for name, bond in bond_pads.items():
            bond_box = footprint(bond, macros)
            inside = along(bond_box, edge)
            outward = {"west": bond_box[2] <= box[0] + TOLERANCE, "east": bond_box[0] >= box[2] - TOLERANCE,
                       "south": bond_box[3] <= box[1] + TOLERANCE, "north": bond_box[1] >= box[3] - TOLERANCE}[edge]
            if outward and abs(inside - row["along"]) < TOLERANCE:
                if row["bond"]:
                    failures.add("bond pads", f"pad {row['pad']} faces two bond pads")
                row["bond"] = (name, bond_box)
                taken[name] = row["pad"]
        if row["bond"] is None:
            failures.add("bond pads", f"pad {row['pad']} ({row['net']}) has no bond pad")
            continue
        bond_net = pin_nets.get((row["bond"][0], "pad"))
        if bond_net != row["net"]:
            failures.add("bond pads", f"bond pad {row['bond'][0]} is on net {bond_net}, "
                                      f"its pad {row['pad']} on {row['net']}")
    for name in bond_pads:
        if name not in taken:
            failures.add("bond pads", f"bond pad {name} faces no pad")

    # Count the pads of every port: one for a signal, one an edge for a supply
    for port, info in sorted(ports.items()):
        on_net = [row for row in rows if row["net"] == info["net"]]
        wanted = 4 if info["use"] in ("POWER", "GROUND") else 1
        if len(on_net) != wanted:
            failures.add("ports", f"port {port} has {len(on_net)} pads, needs {wanted}")

    # Compare each edge with the plan
    plan = read_plan(args.plan)
    for edge in EDGES:
        placed = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["along"])
        names = [row["pad"] for row in placed]
        if len(names) != len(plan[edge]):
            failures.add("edge order", f"{edge} edge holds {len(names)} pads, the plan {len(plan[edge])}")
        for index, (name, planned) in enumerate(zip(names, plan[edge]), 1):
            if name != planned:
                failures.add("edge order", f"{edge} edge, place {index}: {name}, the plan has {planned}")
        signals = sorted(row["net"] for row in placed if row["net"] not in SUPPLIES.values())
        if signals != sorted(EDGE_PORTS[edge]):
            failures.add("edge order", f"{edge} edge carries {' '.join(signals)}")
        supplies = sorted(row["net"] for row in placed if row["net"] in SUPPLIES.values())
        if supplies != sorted(SUPPLIES.values()):
            failures.add("edge order", f"{edge} edge has the supply pads {' '.join(supplies)}")
        if edge in CENTRE and placed and placed[len(placed) // 2]["net"] != CENTRE[edge]:
            failures.add("edge order", f"{CENTRE[edge]} is not the middle pad of the {edge} edge")
        for index, row in enumerate(placed):
            row["order"] = index + 1

    # Number the package pins counter-clockwise from the north end of the west edge
    sequence = []
    for edge, backwards in (("west", True), ("south", False), ("east", False), ("north", True)):
        placed = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["along"],
                        reverse=backwards)
        sequence.extend(placed)
    for number, row in enumerate(sequence, 1):
        row["pin"] = number

    for check, message in failures:
        print(f"  {check}: {message}")
    for check in ("pad count", "corners", "pad nets", "bond pads", "ports", "edge order"):
        count = sum(1 for name, _ in failures if name == check)
        print(f"pads: {'FAIL' if count else 'PASS'} {check}" + (f" ({count})" if count else ""))
    if failures:
        sys.exit(1)

    if args.out:
        write_list(args.out, sequence, corners, macros, die, args.def_file)
        print(f"pads: wrote {args.out}")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def centre(box):
    return f"{(box[0] + box[2]) / 2:.1f}", f"{(box[1] + box[3]) / 2:.1f}"


def write_list(path, sequence, corners, macros, die, source):
    lines = [
        ".. Generated by checks/pad_list.py from the placed DEF; edit the generator, not this file.",
        "",
        "Pad list",
        "========",
        "",
        f"The die measures {die[2] - die[0]:,.0f} x {die[3] - die[1]:,.0f} um, and its 60 pads stand in a ring on",
        "the four edges. Each pad has a 70 um bond pad on its outer side. The table",
        "gives every pad with the port or supply net that it carries, its edge and",
        "its place on that edge, counted from the south end of the west and east",
        "edges and from the west end of the north and south edges. Centres are in",
        "um from the lower left corner of the die.",
        "",
        "Package pins are numbered counter-clockwise from the north end of the west",
        "edge, as on a ceramic package, so pin 1 is the northmost west pad. This",
        "numbering is the project's own. Bond every pad to the package pin of its",
        "row, the supply pads too.",
        "",
    ]
    header = ["pin", "port or net", "edge", "order", "x", "y", "pad cell", "pad instance",
              "bond pad", "bond x", "bond y"]
    rows = []
    for row in sequence:
        x, y = centre(row["box"])
        bond_x, bond_y = centre(row["bond"][1])
        rows.append([row["pin"], f"``{row['net']}``", row["edge"], row["order"], x, y,
                     f"``{row['cell']}``", f"``{row['pad']}``", f"``{row['bond'][0]}``", bond_x, bond_y])
    lines += table(header, rows)
    lines += ["", "Corners", "-------", "",
              "A corner cell fills each corner of the pad ring.", ""]
    corner_rows = []
    for name, corner in sorted(corners.items()):
        box = footprint(corner, macros)
        corner_rows.append([f"``{name}``", f"``{corner['master']}``", *centre(box)])
    lines += table(["instance", "cell", "x", "y"], corner_rows)
    lines += ["", f"Source: ``{source}``.", ""]
    Path(path).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
