#!/usr/bin/env python3
"""Timing summary over the modes and corners of the hand-off"""

import argparse
import os
import re
import sys

SECTIONS = ("== summary", "end of summary", "== worst paths", "== ports", "== limits", "== clocks",
            "== faults:", "end of report")
SUMMARY_ROW = re.compile(r"^(\S+)\s+(setup|hold)\s+(-|-?[0-9.]+)\s+(-?[0-9.]+)\s+([0-9]+)\s+([0-9]+)$")
CLOCK_ROW = re.compile(r"^(\S+)\s+([0-9]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")
SRAM_ROW = re.compile(r"^(\S+/[AB]_CLK)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")


def fail(message):
    print(f"timing: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """Summary rows, clock rows, SRAM clock advances and the fault count of one report"""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path) as report:
        lines = [line.rstrip("\n") for line in report]
    position = 0
    for section in SECTIONS:
        found = next((index for index in range(position, len(lines)) if lines[index].startswith(section)), None)
        if found is None:
            fail(f"{path} lacks the section '{section}'")
        position = found
    first, last = lines.index("== summary"), lines.index("end of summary")
    rows = []
    for line in lines[first + 1:last]:
        if not line.strip() or line.startswith("group "):
            continue
        match = SUMMARY_ROW.match(line)
        if not match:
            fail(f"unparsed summary line in {path}: {line}")
        rows.append(match.groups())
    if not rows:
        fail(f"the summary of {path} has no rows")

    clocks = []
    advances = []
    start = lines.index("== clocks")
    for line in lines[start:]:
        if (match := CLOCK_ROW.match(line)):
            clocks.append(match.groups())
        elif (match := SRAM_ROW.match(line)):
            advances.append(float(match.group(4)))
    if not clocks:
        fail(f"the clock section of {path} lists no clock")
    faults = int(next(line for line in lines if line.startswith("== faults:")).split(":")[1])
    return rows, clocks, advances, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs="+", required=True, metavar="MODE:CORNER=FILE")
    parser.add_argument("--out", help="summary to write; without it the reports are only checked")
    args = parser.parse_args()

    timing = ["setup and hold by path group",
              "", f"{'mode':8} {'corner':6} {'group':14} {'check':5} {'WNS ns':>9} {'TNS ns':>9} {'failing':>8} {'endpoints':>10}"]
    clock_lines = ["", "clocks at the registers", "",
                   f"{'mode':8} {'corner':6} {'clock':8} {'sinks':>6} {'min ns':>8} {'max ns':>8} {'skew ns':>8}"
                   f" {'SRAM ahead ns':>14} {'faults':>7}"]
    failing = 0
    for entry in args.report:
        key, _, path = entry.partition("=")
        mode, _, corner = key.partition(":")
        rows, clocks, advances, faults = read_report(path)
        for group, check, worst, total, count, endpoints in rows:
            timing.append(f"{mode:8} {corner:6} {group:14} {check:5} {worst:>9} {float(total):9.3f}"
                          f" {int(count):8d} {int(endpoints):10d}")
            failing += int(count)
        ahead = f"{min(advances):.3f}..{max(advances):.3f}" if advances else "-"
        for clock, sinks, low, mean, high, skew in clocks:
            clock_lines.append(f"{mode:8} {corner:6} {clock:8} {int(sinks):6d} {float(low):8.3f} {float(high):8.3f}"
                               f" {float(skew):8.3f} {ahead:>14} {faults:7d}")
        worst_setup = min((float(row[2]) for row in rows if row[1] == "setup" and row[2] != "-"), default=None)
        worst_hold = min((float(row[2]) for row in rows if row[1] == "hold" and row[2] != "-"), default=None)
        print(f"timing: {mode} {corner}: setup WNS {worst_setup} ns, hold WNS {worst_hold} ns,"
              f" {sum(int(row[4]) for row in rows)} failing endpoints, {faults} clock faults")

    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(timing + clock_lines) + f"\n\n{failing} failing endpoints in all\n")
        print(f"timing: wrote {os.path.basename(args.out)}, {failing} failing endpoints in all")


if __name__ == "__main__":
    main()
