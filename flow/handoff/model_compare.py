#!/usr/bin/env python3
"""Port slack of one grade's timing models against its sign-off run's flat timing"""

import argparse
import csv
import glob
import hashlib
import json
import os
import sys

CHECKS = {("max", "setup"): "setup", ("max", "output setup"): "setup",
          ("min", "hold"): "hold", ("min", "output hold"): "hold"}


def fail(message):
    print(f"model: FAIL: {message}")
    sys.exit(1)


def signoff_slacks(path, ports):
    """Worst slack of each port and check in a sign-off timing table"""
    worst = {}
    rows = 0
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7:
                fail(f"unparsed slack line in {path}: {line.strip()}")
            check = CHECKS.get((fields[1], fields[2]))
            if check is None:
                continue
            rows += 1
            endpoint, startpoint = fields[5], fields[6]
            for port in (endpoint, startpoint):
                if port in ports:
                    key = (port, check)
                    worst[key] = min(worst.get(key, float("inf")), float(fields[4]))
    if rows == 0:
        fail(f"{path} holds no setup or hold slack")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, help="the grade's functional mode in the hand-off")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--mode", default="func", help="the functional mode in the sign-off run")
    parser.add_argument("--model", nargs="+", required=True, metavar="CORNER=CSV",
                        help="port slacks of each corner's model")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The run must have timed this grade with these very constraints
    report = os.path.join(args.signoff_run, "report.json")
    if not os.path.isfile(report) or os.path.getsize(report) == 0:
        fail(f"{report} is missing or empty")
    with open(report) as channel:
        inputs = json.load(channel).get("inputs", {})
    with open(args.sdc, "rb") as channel:
        sdc_digest = hashlib.sha256(channel.read()).hexdigest()
    if args.sdc not in inputs:
        fail(f"the sign-off run {args.signoff_run} did not read {args.sdc}, so it is no run of grade {args.grade}")
    if inputs[args.sdc] != sdc_digest:
        fail(f"the sign-off run {args.signoff_run} read another version of {args.sdc}")

    lines = []
    largest = (0.0, "")
    for entry in args.model:
        corner, _, path = entry.partition("=")
        with open(path) as table:
            model = {(row["port"], row["check"]): float(row["slack_ns"]) for row in csv.DictReader(table)}
        if not model:
            fail(f"{path} holds no port slack")
        folders = glob.glob(os.path.join(args.signoff_run, "timing", args.mode, f"{corner}_*"))
        if len(folders) != 1:
            fail(f"{len(folders)} sign-off timing folders for {args.mode} at {corner} in {args.signoff_run}")
        table = os.path.join(folders[0], "sta.tsv")
        if not os.path.isfile(table) or os.path.getsize(table) == 0:
            fail(f"{table} is missing or empty")
        flat = signoff_slacks(table, {port for port, _ in model})

        lines.append(f"== corner {corner}, model against {os.path.relpath(table, args.signoff_run)}\n")
        lines.append(f"{'port':16} {'check':6} {'model ns':>10} {'flat ns':>10} {'diff ns':>9}")
        corner_worst = (0.0, "")
        for (port, check), slack in sorted(model.items()):
            if (port, check) not in flat:
                fail(f"the sign-off run has no {check} slack for {port} at {corner}")
            difference = slack - flat[(port, check)]
            lines.append(f"{port:16} {check:6} {slack:10.3f} {flat[(port, check)]:10.3f} {difference:9.3f}")
            if abs(difference) > abs(corner_worst[0]):
                corner_worst = (difference, f"{port} {check}")
        lines.append(f"\nlargest difference at {corner}: {corner_worst[0]:.3f} ns ({corner_worst[1]})\n")
        print(f"model: {corner}: {len(model)} port checks, largest difference"
              f" {corner_worst[0]:+.3f} ns at {corner_worst[1]}")
        if abs(corner_worst[0]) > abs(largest[0]):
            largest = (corner_worst[0], f"{corner_worst[1]} at {corner}")

    lines.append(f"largest difference over all corners: {largest[0]:.3f} ns ({largest[1]})")
    with open(args.out, "w") as out:
        out.write(f"port slack of the {args.grade} timing models against flat timing of the sign-off run\n")
        out.write(f"sign-off run {args.signoff_run}, constraints {args.sdc}\n")
        out.write("a positive difference means that the model is optimistic\n\n")
        out.write("\n".join(lines) + "\n")
    print(f"model: {args.grade}: largest difference {largest[0]:+.3f} ns ({largest[1]})")


if __name__ == "__main__":
    main()
