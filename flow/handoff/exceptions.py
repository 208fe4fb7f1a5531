#!/usr/bin/env python3
"""Timing exceptions of each mode with the reasons that the SDC gives"""

import argparse
import os
import re
import sys
import textwrap

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_clock_groups", "set_case_analysis", "set_disable_timing", "set_clock_sense")


def fail(message):
    print(f"exceptions: FAIL: {message}")
    sys.exit(1)


def read_exceptions(path):
    """Each exception with the comment block of its paragraph"""
    found = []
    comment = []
    command = ""
    first = 0
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            text = line.strip()
            if command:
                command += " " + text.rstrip("\\").strip()
            elif not text:
                comment = []
                continue
            elif text.startswith("#"):
                comment.append(text.lstrip("#").strip())
                continue
            else:
                command = text.rstrip("\\").strip()
                first = number
            if text.endswith("\\"):
                continue
            if command.split()[0] in EXCEPTIONS:
                found.append((first, command, " ".join(comment)))
            command = ""
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["timing exceptions by mode, each with the comment above it in the SDC", ""]
    total = 0
    for entry in args.sdc:
        mode, _, path = entry.partition("=")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        found = read_exceptions(path)
        if not found:
            fail(f"no exception found in {path}")
        lines.append(f"== mode {mode}, {os.path.basename(path)}: {len(found)} exceptions")
        reason = None
        for number, command, comment in found:
            if comment != reason:
                lines += ["", textwrap.fill(comment or "none given in the SDC", width=96,
                                            initial_indent="reason: ", subsequent_indent="        ")]
                reason = comment
            lines.append(f"  line {number:3d}: {re.sub(r'[ ]+', ' ', command)}")
        lines.append("")
        total += len(found)
        print(f"exceptions: {mode}: {len(found)} in {path}")
    lines.append("end of report")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"exceptions: {total} listed in {os.path.basename(args.out)}")


if __name__ == "__main__":
    main()
