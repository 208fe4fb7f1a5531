#!/usr/bin/env python3
"""Bad unit variants for the four-state reset check."""

import argparse
import re
import sys

# file and edits of each variant, applied in order; each must match once
VARIANTS = {
    "in_pointer": (
        "bpc_in_if.sv",
        [(r"\n[ \t]*write_pointer <= '0;[ \t]*(?=\n)", "")],
    ),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("variant", choices=sorted(VARIANTS))
    parser.add_argument("rtl_dir")
    parser.add_argument("target_dir")
    args = parser.parse_args()

    name, edits = VARIANTS[args.variant]
    source = f"{args.rtl_dir}/{name}"
    with open(source) as handle:
        text = handle.read()

    # apply each edit, and stop if its anchor is gone or ambiguous
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            print(f"make_bad: {args.variant}: pattern {pattern!r} matched {count} times in {source}")
            sys.exit(1)

    target = f"{args.target_dir}/{name}"
    with open(target, "w") as handle:
        handle.write(text)
    print(f"make_bad: wrote {args.variant} {name} to {target}")


if __name__ == "__main__":
    main()
