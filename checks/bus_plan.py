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
    return figures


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
        print(f"  lane {lane} {bus:8s} {leg:6s} {values['length']:7.1f} um  slack {values['worst_slack']:6.3f} ns  "
              f"{int(values['buffers'][0]):3d} buffers  {values['layer']}")
    print(f"bus: PASS every bus leg of the {LANES} lanes is timed and measured")
    if args.out:
        write_plan(args.out, header, figures)
        print(f"bus: wrote {args.out}")


def write_plan(path, header, figures):
    parasitics = "estimated from placement" if header["stage"] == "placed" else "extracted from the routing"
    lines = [
        ".. Generated by checks/bus_plan.py from the layout and its bus timing report; "
        "edit the generator, not this file.",
        "",
        "Bus plan",
        "========",
        "",
        "Each lane has a dispatch bus from the dispatcher and a stream read bus to and",
        "from the interleaver. Every leg of these buses starts or ends at a station of",
        "the lane, a register stage whose place the placer chooses. This plan gives",
        "each bus with its stations, and for each leg its length, repeaters, routing",
        "layer and worst setup slack.",
        "",
        f"The figures come from the {header['stage']} layout ``{header['def']}`` at the",
        f"slow corner ({header['corner']}), with parasitics {parasitics}.",
        "The length of a leg is the largest Manhattan distance from a driver pin to a",
        "load pin. Repeaters are the buffers on the worst path to every endpoint of",
        "the leg, given as their total and as the most on one path. The layer is the",
        "one that carries most of the wire of the leg's nets, with its share of their",
        f"length. A bus counts as long when one of its legs exceeds {LONG / 1000:g} mm.",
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
    lines.append("")
    Path(path).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
