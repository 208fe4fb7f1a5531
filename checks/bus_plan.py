#!/usr/bin/env python3
"""Bus plan of the long buses"""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LANES = 3
LONG = 1000.0

# Buses and their legs in signal order: report name, leg, description
BUSES = {
    "dispatch": ("Dispatch bus", [
        ("dispatch", "source", "dispatcher output register to station"),
        ("dispatch", "load", "station to lane input register"),
    ]),
    "stream": ("Stream read bus", [
        ("request", "source", "interleaver request register to request station"),
        ("request", "load", "request station to stream memory pins"),
        ("return", "source", "stream capture register to return station"),
        ("return", "load", "return station to interleaver receive register"),
    ]),
}
NUMBERS = {"paths": 1, "worst_slack": 1, "length": 1, "station_at": 2, "buffers": 2}

# Kinds of repeater by the name prefix that repair gives its cells; delay
# cells count as hold cells whatever their name
KINDS = [
    ("hold", "hold repair", ("hold",)),
    ("design", "design repair (slew, capacitance, fanout)", ("fanout", "max_cap", "load_slew", "wire")),
    ("timing", "timing repair (rebuffering)", ("rebuffer", "split")),
    ("synthesis", "synthesis or hand", ()),
]
DELAY_CELLS = ("sg13g2_dlygate",)

# Stages in flow order; a cell is counted to the first stage that holds it
STAGES = ["1_floorplan", "2_scan_swap", "3_pdn", "4_place_global", "5_scan_stitch", "6_place", "6_cts",
          "7_grt", "7_route", "8_eco", "9_eco_shift", "10_eco_capture"]


class Failure(Exception):
    pass


def tcl_words(text):
    return [braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", text)]


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    header, legs, leg = {}, {}, None
    for number, line in enumerate(lines, 1):
        words = line.split(maxsplit=1)
        if not words:
            continue
        if words[0] == "leg":
            parts = line.split()
            if leg is not None or len(parts) != 4:
                raise Failure(f"{path}:{number}: unexpected leg line")
            leg = (parts[1], int(parts[2]), parts[3])
            legs[leg] = {}
        elif words[0] == "end":
            if leg is None:
                raise Failure(f"{path}:{number}: end without a leg")
            leg = None
        elif leg is not None:
            legs[leg][words[0]] = words[1] if len(words) > 1 else ""
        elif words[0] in ("stage", "corner"):
            header[words[0]] = words[1]
        elif line.startswith("bus timing of "):
            header["def"] = line[len("bus timing of "):]
        else:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
    if leg is not None:
        raise Failure(f"{path}: leg {' '.join(map(str, leg))} has no end")
    for key in ("def", "stage", "corner"):
        if key not in header:
            raise Failure(f"{path} has no {key} line")
    return header, legs


def leg_figures(name, fields):
    figures = {"station": fields.get("station"), "nets": tcl_words(fields.get("nets", ""))}
    for key, count in NUMBERS.items():
        words = fields.get(key, "").split()[:count]
        try:
            values = [float(word) for word in words]
        except ValueError:
            values = []
        if len(values) != count:
            raise Failure(f"leg {name}: no figure for {key}")
        figures[key] = values if count > 1 else values[0]
    if figures["paths"] < 1:
        raise Failure(f"leg {name}: no timing path")
    if not figures["nets"] or not figures["station"]:
        raise Failure(f"leg {name}: no nets or no station")
    words = tcl_words(fields.get("repeaters", ""))
    if len(words) % 2 or len(words) // 2 != int(figures["buffers"][0]):
        raise Failure(f"leg {name}: the repeater list does not match its count of {int(figures['buffers'][0])}")
    figures["repeaters"] = list(zip(words[0::2], words[1::2]))
    return figures


def repeater_kind(name, master):
    if master.startswith(DELAY_CELLS):
        return "hold"
    base = name.rsplit(".", 1)[-1].rstrip("0123456789_")
    for kind, _, prefixes in KINDS:
        if base in prefixes:
            return kind
    return "synthesis"


# Find the stage that first holds each cell, from the stage DEFs beside the
# layout, up to the layout's own stage
def cell_stages(def_file, names):
    folder, own = Path(def_file).parent, Path(def_file).stem
    if own not in STAGES:
        return {}
    found = {}
    for stage in STAGES[:STAGES.index(own) + 1]:
        path = folder / f"{stage}.def"
        if not path.exists():
            continue
        print(f"bus: reading the cells of {path}")
        with open(path) as channel:
            for line in channel:
                if line.startswith("COMPONENTS"):
                    break
            for line in channel:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*- (\S+) ", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    if name in names and name not in found:
                        found[name] = stage
    return found


# Sum the wire length of each net on each layer from the DEF's routing
def read_routes(path, wanted):
    text = Path(path).read_text()
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path} has no NETS section")
    routes = {}
    for statement in re.split(r";\s*\n", section.group(1)):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        if net not in wanted:
            continue
        lengths = defaultdict(float)
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer, last, index = None, None, 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer, last = tokens[index + 1], None
                index += 2
                continue
            if token == "RECT":
                layer = None
            elif token == "VIRTUAL":
                last = None
            if token == "(" and layer is not None:
                x, y = tokens[index + 1], tokens[index + 2]
                point = (last[0] if x == "*" and last else float(x),
                         last[1] if y == "*" and last else float(y))
                if last is not None:
                    lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
                last = point
                index = tokens.index(")", index) + 1
                continue
            index += 1
        routes[net] = lengths
    return routes


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="bus timing report of checks/bus_timing.tcl")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that the report timed")
    parser.add_argument("--out", help="the bus plan to write")
    args = parser.parse_args()

    try:
        header, legs = read_report(args.report)
        if os.path.realpath(header["def"]) != os.path.realpath(args.def_file):
            raise Failure(f"the report timed {header['def']}, not {args.def_file}")
        print(f"bus: {args.report}, {header['stage']} layout {header['def']}, {len(legs)} legs")

        figures = {}
        for kind, (_, parts) in BUSES.items():
            for lane in range(LANES):
                for bus, leg, _ in parts:
                    key = (bus, lane, leg)
                    if key not in legs:
                        raise Failure(f"bus {kind} of lane {lane} has no {bus} {leg} leg in the report")
                    figures[key] = leg_figures(" ".join(map(str, key)), legs[key])

        # Sort each leg's repeaters by kind and by the stage that added them
        names = {name for leg in figures.values() for name, _ in leg["repeaters"]}
        stages = cell_stages(args.def_file, names)
        owners = defaultdict(set)
        for (bus, lane, leg), values in figures.items():
            for name, _ in values["repeaters"]:
                owners[name].add(lane)
        for values in figures.values():
            kinds = defaultdict(lambda: defaultdict(int))
            for name, master in values["repeaters"]:
                kinds[repeater_kind(name, master)][stages.get(name, "")] += 1
            values["kinds"] = kinds
            values["shared"] = sum(1 for name, _ in values["repeaters"] if len(owners[name]) > 1)

        # Find the layer that carries most of each leg's wire
        if header["stage"] == "routed":
            wanted = {net for leg in figures.values() for net in leg["nets"]}
            routes = read_routes(args.def_file, wanted)
            for key, leg in figures.items():
                total = defaultdict(float)
                for net in leg["nets"]:
                    for layer, length in routes.get(net, {}).items():
                        total[layer] += length
                if not total:
                    raise Failure(f"leg {' '.join(map(str, key))}: its nets have no wires in {args.def_file}")
                layer = max(total, key=total.get)
                leg["layer"] = f"{layer} ({100 * total[layer] / sum(total.values()):.0f}%)"
        elif header["stage"] == "placed":
            for leg in figures.values():
                leg["layer"] = "not routed"
        else:
            raise Failure(f"unknown stage {header['stage']}")
    except Failure as failure:
        print(f"bus: FAIL {failure}")
        sys.exit(1)

    for (bus, lane, leg), values in sorted(figures.items(), key=lambda item: (item[0][1], item[0][0])):
        kinds = " ".join(f"{kind} {sum(values['kinds'][kind].values())}" for kind, _, _ in KINDS
                         if values["kinds"].get(kind))
        print(f"  lane {lane} {bus:8s} {leg:6s} {values['length']:7.1f} um  slack {values['worst_slack']:6.3f} ns  "
              f"{int(values['buffers'][0]):3d} buffers ({kinds or 'none'})  {values['layer']}")
    print(f"bus: PASS every bus leg of the {LANES} lanes is timed and measured")
    if args.out:
        write_plan(args.out, header, figures)
        print(f"bus: wrote {args.out}")


def write_plan(path, header, figures):
    parasitics = ("estimated from placement" if header["stage"] == "placed" else
                  "that the router extracted, with every capacitance scaled by 1.12 as sign-off scales it at that corner")
    lines = [
        ".. Generated by checks/bus_plan.py from the layout and its bus timing report; "
        "edit the generator, not this file.",
        "",
        "Bus plan",
        "========",
        "",
        "Each lane has a dispatch bus from the dispatcher and a stream read bus to and",
        "from the interleaver. Every leg of these buses starts or ends at a station of",
        "the lane, a register stage that placement moves halfway along its route. This",
        "plan gives each bus with its stations, and for each leg its length, repeaters",
        "by origin, routing layer and worst setup slack.",
        "",
        f"The figures come from the {header['stage']} layout ``{header['def']}`` at the",
        f"slow corner ({header['corner']}), with parasitics {parasitics}.",
        "The length of a leg is the largest Manhattan distance from a driver pin to a",
        "load pin. Repeaters are the buffers on the worst path to every endpoint of",
        "the leg, given as their total and as the most on one path. Clock tree cells",
        "never lie on these paths. The layer is the one that carries most of the wire",
        "of the leg's nets, with its share of their length. A bus counts as long when",
        f"one of its legs exceeds {LONG / 1000:g} mm.",
        "",
        "The repeaters of each leg are also sorted by the repair that added them,",
        "which the names of its cells tell, with the first stage whose layout holds",
        "them. Timing repair at ``6_place`` is the repair within timing-driven",
        "placement.",
        "",
    ]
    rows = [[title, ", ".join(f"``{prefix}*``" for prefix in prefixes) + (", delay cells" if kind == "hold" else "")
             if prefixes else "any other name"] for kind, title, prefixes in KINDS]
    lines += table(["kind", "cells"], rows)
    lines += [
        "",
        "The request address of the interleaver feeds the request stations of all",
        "three lanes, and the returns of the three lanes are merged before the",
        "interleaver's receive registers. A repeater on the legs of several lanes is",
        "counted in each of them and listed as shared.",
        "",
    ]
    summary = []
    for kind, (title, parts) in BUSES.items():
        for lane in range(LANES):
            legs = [figures[(bus, lane, leg)] for bus, leg, _ in parts]
            longest = max(leg["length"] for leg in legs)
            summary.append([f"{title.lower()}, lane {lane}", f"{longest:,.0f}",
                            "yes" if longest > LONG else "no",
                            f"{min(leg['worst_slack'] for leg in legs):.3f}"])
    lines += table(["bus", "longest leg (um)", "long", "worst slack (ns)"], summary)

    for kind, (title, parts) in BUSES.items():
        for lane in range(LANES):
            lines += ["", f"{title} of lane {lane}", "-" * len(f"{title} of lane {lane}"), ""]
            stations = []
            for bus, leg, _ in parts:
                values = figures[(bus, lane, leg)]
                entry = (values["station"], *values["station_at"])
                if entry not in stations:
                    stations.append(entry)
            for name, x, y in stations:
                lines.append(f"Station ``{name}`` stands at ({x:,.1f}, {y:,.1f}) um.")
            lines.append("")
            rows = []
            for bus, leg, description in parts:
                values = figures[(bus, lane, leg)]
                total, most = (int(value) for value in values["buffers"])
                rows.append([description, f"``{values['station'].rsplit('.', 1)[-1]}``",
                             f"{values['length']:,.1f}", f"{total} ({most})", values["layer"],
                             f"{values['worst_slack']:.3f}"])
            lines += table(["leg", "station", "length (um)", "repeaters", "layer", "worst slack (ns)"], rows)
            lines += ["", f"Repeaters of the {title.lower()} of lane {lane} by origin:", ""]
            rows = []
            for bus, leg, description in parts:
                values = figures[(bus, lane, leg)]
                row = [description]
                for kind, _, _ in KINDS:
                    by_stage = values["kinds"].get(kind, {})
                    total = sum(by_stage.values())
                    known = ", ".join(f"{stage} {count}" for stage, count in sorted(
                        by_stage.items(), key=lambda item: STAGES.index(item[0]) if item[0] in STAGES else 99)
                        if stage)
                    row.append(f"{total} ({known})" if total and known else str(total))
                row.append(str(values["shared"]))
                rows.append(row)
            lines += table(["leg", "hold repair", "design repair", "timing repair", "synthesis", "shared"], rows)
    lines.append("")
    Path(path).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
