#!/usr/bin/env python3
"""SPEF with every capacitance scaled for one corner"""

import argparse
import sys


def fail(message):
    print(f"spef: FAIL: {message}")
    sys.exit(1)


def scaled(token, factor):
    # Values may be given as min:typ:max triplets
    return ":".join(f"{float(value) * factor:.6g}" for value in token.split(":"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="nominal SPEF")
    parser.add_argument("--scale", required=True, type=float, help="factor on every capacitance")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.scale <= 0:
        fail(f"capacitance scale {args.scale} is not positive")

    nets = 0
    capacitors = 0
    before = 0.0
    after = 0.0
    unit = None
    section = None
    with open(args.spef) as spef, open(args.out, "w") as out:
        for line in spef:
            fields = line.split()
            if not fields:
                out.write(line)
                continue
            key = fields[0]
            if key == "*C_UNIT":
                unit = " ".join(fields[1:])
            elif key == "*D_NET":
                if len(fields) != 3:
                    fail(f"unparsed line: {line.strip()}")
                nets += 1
                before += float(fields[2].split(":")[0])
                fields[2] = scaled(fields[2], args.scale)
                after += float(fields[2].split(":")[0])
                line = " ".join(fields) + "\n"
                section = None
            elif key.startswith("*") and not key[1:].isdigit():
                section = key
            elif section == "*CAP":
                # Ground capacitors have one node, coupling capacitors two
                if len(fields) not in (3, 4):
                    fail(f"unparsed capacitor: {line.strip()}")
                fields[-1] = scaled(fields[-1], args.scale)
                line = " ".join(fields) + "\n"
                capacitors += 1
            out.write(line)

    if unit != "1 PF":
        fail(f"{args.spef} gives *C_UNIT {unit}, not 1 PF")
    if nets == 0 or capacitors == 0:
        fail(f"{args.spef} holds {nets} nets and {capacitors} capacitors")
    print(f"spef: {nets} nets, {capacitors} capacitors scaled by {args.scale:g},"
          f" {before:.2f} pF to {after:.2f} pF in all")


if __name__ == "__main__":
    main()
