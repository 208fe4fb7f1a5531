#!/usr/bin/env python3
"""SPEF for a netlist without physical-only cells"""

import argparse
import re
import sys

INDEX = re.compile(r"^(\*?[^:\s]+):([0-9]+)$")


def fail(message):
    print(f"spef: FAIL: {message}")
    sys.exit(1)


def first_pass(path, masters):
    """Map each pin of a dropped cell to a new internal node of its net."""
    renames = {}
    dropped_ids = set()
    net = None
    pins = []
    kept_pins = 0
    top = 0
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*D_NET":
                net, pins, kept_pins, top, section = fields[1], [], 0, 0, "conn"
            elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = key
            elif key == "*END" and net is not None:
                if pins and kept_pins == 0:
                    fail(f"net {net} connects only cells that the netlist leaves out")
                for pin in pins:
                    top += 1
                    renames[pin] = f"{net}:{top}"
                net = None
            elif net is not None and key == "*P":
                kept_pins += 1
            elif net is not None and key == "*I":
                if "*D" in fields and fields[fields.index("*D") + 1] in masters:
                    pins.append(fields[1])
                    dropped_ids.add(fields[1].split(":")[0])
                else:
                    kept_pins += 1
            elif net is not None and section in ("*CAP", "*RES"):
                for token in fields[1:-1]:
                    match = INDEX.match(token)
                    if match and match.group(1) == net:
                        top = max(top, int(match.group(2)))
    return renames, dropped_ids


def second_pass(source, target, renames, dropped_ids):
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            fields = line.split()
            if fields and fields[0] == "*NAME_MAP":
                in_map = True
            elif fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                in_map = False
            if in_map and len(fields) == 2 and fields[0] in dropped_ids:
                continue
            if fields and fields[0] == "*I" and fields[1] in renames:
                continue
            if ":" in line and any(token in renames for token in fields):
                line = " ".join(renames.get(token, token) for token in fields) + "\n"
            out.write(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="extracted SPEF")
    parser.add_argument("--masters", required=True, help="file of the masters left out, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.masters) as listing:
        masters = {line.strip() for line in listing if line.strip()}
    if not masters:
        fail(f"{args.masters} names no masters")

    renames, dropped_ids = first_pass(args.spef, masters)
    second_pass(args.spef, args.out, renames, dropped_ids)
    nets = {node.split(":")[0] for node in renames.values()}
    print(f"spef: {len(renames)} pins of {len(dropped_ids)} left-out cells made internal nodes of {len(nets)} nets")


if __name__ == "__main__":
    main()
