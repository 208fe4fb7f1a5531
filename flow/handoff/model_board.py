#!/usr/bin/env python3
"""Board netlist and constraints for timing the chip's model"""

import argparse
import os
import re
import sys


def fail(message):
    print(f"model: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the hand-off netlist")
    parser.add_argument("--sdc", nargs="+", required=True, metavar="SDC=OUT",
                        help="functional constraints of each grade and the board constraints to write")
    parser.add_argument("--top", required=True)
    parser.add_argument("--board-top", required=True)
    parser.add_argument("--out-netlist", required=True)
    args = parser.parse_args()

    # Take the port list and declarations of the top module
    with open(args.netlist) as netlist:
        text = netlist.read(1 << 20)
    header = re.search(rf"module\s+{re.escape(args.top)}\s*\(([^;]*)\);(.*?)\n\s*\n", text, re.S)
    if not header:
        fail(f"no module {args.top} with a port list in {args.netlist}")
    ports = [name.strip() for name in header.group(1).split(",")]
    declarations = [line.strip() for line in header.group(2).splitlines()
                    if re.match(r"\s*(input|output|inout)\b", line)]
    if not ports or len(declarations) != len(ports):
        fail(f"{len(ports)} ports and {len(declarations)} declarations in {args.top}")

    connections = ",\n    ".join(f".{name}({name})" for name in ports)
    with open(args.out_netlist, "w") as out:
        out.write(f"module {args.board_top} ({', '.join(ports)});\n")
        for line in declarations:
            out.write(f"  {line}\n")
        out.write(f"  {args.top} chip (\n    {connections});\n")
        out.write("endmodule\n")

    print(f"model: board {args.board_top} with {len(ports)} ports")

    # Keep the constraints on clocks and ports. Exceptions between the
    # chip's own cells or pins name objects that the model does not have.
    for entry in args.sdc:
        path, _, out_path = entry.partition("=")
        if not out_path:
            fail(f"no output named for {path}")
        kept = []
        dropped = 0
        command = ""
        with open(path) as sdc:
            for line in sdc:
                command += line
                if line.rstrip().endswith("\\"):
                    continue
                if re.search(r"\[get_(cells|pins|nets)\b", command):
                    dropped += 1
                else:
                    kept.append(command)
                command = ""
        with open(out_path, "w") as out:
            out.write(f"# {path} on the model, without the exceptions on inner cells\n")
            out.writelines(kept)
        print(f"model: {os.path.basename(out_path)} from {path}, {dropped} constraints on inner cells left out")


if __name__ == "__main__":
    main()
