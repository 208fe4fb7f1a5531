#!/usr/bin/env python3
"""Sources of the lockstep comparison."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

DESIGN_PATTERN = re.compile(r"^\s*(?:module|package|interface|program)\s+(?:automatic\s+|static\s+)?(\w+)", re.M)
PORT_PATTERN = re.compile(
    r"^(input|output|inout)?\s*(wire|logic|reg|tri)?\s*(?:(signed|unsigned)\s*)?(\[[^\]]+\])?\s*(\w+)$")

# Enable of one gate taken a cycle late. The instance compares its own path
# with the plusarg at time 0, so one file serves every gate.
LATE_ENABLE = """
  logic  gate_enable;
  logic  enable_late = 1'b0;
  bit    late_here = 1'b0;
  string late_path;

  // match the plusarg against the end of this instance's path
  function automatic bit is_late_gate(string path, string wanted);
    int start;
    start = path.len() - wanted.len();
    if (wanted == "" || start < 0) return 1'b0;
    if (start == 0) return path == wanted;
    return path.substr(start - 1, path.len() - 1) == {".", wanted};
  endfunction

  initial begin
    if (!$value$plusargs("late_gate=%s", late_path)) late_path = "";
    late_here = is_late_gate($sformatf("%m"), late_path);
    if (late_here) $display("compare: gate %m takes its enable one cycle late");
  end

  always @(posedge clk) enable_late <= enable;

  assign gate_enable = late_here ? enable_late : enable;
"""


class PrepareError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def release_reader(root, commit):
    def read(path):
        result = subprocess.run(["git", "-C", str(root), "show", f"{commit}:{path}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise PrepareError(f"{path} is not in commit {commit}: {result.stderr.strip()}")
        return result.stdout

    return read


def tree_reader(root):
    def read(path):
        file = root / path
        if not file.is_file():
            raise PrepareError(f"missing source {file}")
        return file.read_text()

    return read


def rename(text, names, prefix):
    if not names:
        return text
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: prefix + match.group(1), text)


def copy_design(read, design_file, prefix, out_dir, bad_gate):
    """Copy one design's files under out_dir with every module renamed."""
    design = json.loads(read(design_file))
    top = design["top"]

    # Both copies would share one include search path, so an include file
    # could not be told apart by design.
    if design.get("inc"):
        raise PrepareError("the design lists include folders, which the comparison does not support")
    sources = {path: read(path) for path in design["files"]}

    # find the project's own modules and packages
    names = set()
    for text in sources.values():
        names.update(DESIGN_PATTERN.findall(strip_comments(text)))
    if top not in names:
        raise PrepareError(f"top {top} is defined in none of the listed files")
    if bad_gate and bad_gate not in names:
        raise PrepareError(f"no module {bad_gate} in the current design")

    # write the renamed copies, in the order of the list
    listed = []
    for path, text in sources.items():
        text = rename(text, names, prefix)
        if bad_gate and re.search(rf"\bmodule\s+{prefix}{bad_gate}\b", text):
            text = late_enable(text, prefix + bad_gate)
        target = out_dir / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        listed.append(target)
    return top, listed, top_ports(sources, top)


def late_enable(text, module):
    """Feed the gate's cell from a late copy of enable where the plusarg asks."""
    match = re.search(rf"\bmodule\s+{module}\b.*?\);", text, flags=re.S)
    header = match.group(0)
    if not re.search(r"\benable\b", header) or not re.search(r"\bclk\b", header):
        raise PrepareError(f"{module} has no ports named clk and enable")
    end = text.index("endmodule", match.end())
    body = re.sub(r"\benable\b", "gate_enable", text[match.end():end])
    return text[:match.end()] + "\n" + LATE_ENABLE + body + text[end:]


def top_ports(sources, top):
    """Ports of the top in order, as (direction, range, name)."""
    for text in sources.values():
        clean = strip_comments(text)
        match = re.search(rf"\bmodule\s+{top}\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", clean, flags=re.S)
        if not match:
            continue
        if match.group(1):
            raise PrepareError(f"top {top} has parameters, which the wrapper does not pass")
        ports = []
        direction, width = None, ""
        for entry in match.group(2).split(","):
            entry = " ".join(entry.split())
            if not entry:
                continue
            parsed = PORT_PATTERN.match(entry)
            if not parsed:
                raise PrepareError(f"cannot read the port declaration '{entry}' of {top}")
            if parsed.group(1):
                direction, width = parsed.group(1), parsed.group(4) or ""
                if parsed.group(3) == "signed":
                    width = f"signed {width}".strip()
            if direction is None:
                raise PrepareError(f"port {parsed.group(5)} of {top} has no direction")
            ports.append((direction, width, parsed.group(5)))
        return ports
    raise PrepareError(f"no ANSI port list found for {top}")


def wrapper(top, ports, current_top, release_top):
    outputs = [port for port in ports if port[0] == "output"]
    if any(port[0] == "inout" for port in ports):
        raise PrepareError("the top has inout ports, which the wrapper does not compare")
    bits = sum(width_of(port[1]) for port in outputs)
    lines = ["// Lockstep comparison of a reference release and the current RTL", "`timescale 1ns/1ps", "",
             f"module {top} ("]
    for index, (direction, width, name) in enumerate(ports):
        end = "," if index < len(ports) - 1 else ""
        lines.append(f"  {direction:<6} wire {width:<7} {name}{end}")
    lines += [");", ""]

    lines.append("  // outputs of the reference release")
    for _, width, name in outputs:
        lines.append(f"  wire {width:<7} release_{name};")
    lines.append("")

    lines += instance(current_top, "u_current", ports, "")
    lines.append("")
    lines += instance(release_top, "u_release", ports, "release_")
    lines.append("")

    lines += [
        "  localparam int MAX_REPORTS = 10;",
        f"  localparam int OUTPUTS = {len(outputs)};",
        f"  localparam int OUTPUT_BITS = {bits};",
        "",
        "  longint clk_cycles = 0;",
        "  longint comparisons = 0;",
        "  longint mismatches = 0;",
        "  realtime pending_at = -1.0;",
        "  realtime compared_at = -1.0;",
        "",
        "  task automatic report(string port, string current_value, string release_value, string trigger);",
        "    mismatches++;",
        "    if (mismatches <= MAX_REPORTS)",
        "      $display(\"COMPARE MISMATCH at %0.3f ns after %s: %s is %s in the current design, %s in the reference release\",",
        "               $realtime, trigger, port, current_value, release_value);",
        "    if (mismatches == MAX_REPORTS) begin",
        "      summary();",
        "      $fatal(1, \"COMPARE FAIL after %0d mismatches\", mismatches);",
        "    end",
        "  endtask",
        "",
        "  function automatic void summary();",
        "    $display(\"compare: %0d clk cycles, %0d comparisons of %0d outputs (%0d bits), %0d mismatches\",",
        "             clk_cycles, comparisons, OUTPUTS, OUTPUT_BITS, mismatches);",
        "  endfunction",
        "",
        "  // one comparison a time step, whichever event comes first",
        "  task automatic compare_outputs(string trigger);",
        "    if (compared_at == $realtime) return;",
        "    compared_at = $realtime;",
        "    comparisons++;",
    ]
    for _, width, name in outputs:
        form = "%b" if width_of(width) == 1 else "%h"
        lines += [
            f"    if ({name} !== release_{name})",
            f"      report(\"{name}\", $sformatf(\"{form}\", {name}), $sformatf(\"{form}\", release_{name}), trigger);",
        ]
    lines += ["  endtask", ""]

    # Outputs of the two designs settle in different delta cycles of a time
    # step, so each comparison waits 1 ps after its event.
    change = " or ".join(f"{name} or release_{name}" for _, _, name in outputs)
    lines += [
        "  // compare 1 ps after each event, once both designs have settled",
        "  always @(posedge clk) begin",
        "    #0.001;",
        "    clk_cycles++;",
        "    compare_outputs(\"a clk rise\");",
        "  end",
        "",
        "  always @(negedge clk) begin",
        "    #0.001;",
        "    compare_outputs(\"a clk fall\");",
        "  end",
    ]
    if any(name == "out_clk" for _, _, name in outputs):
        lines += [
            "",
            "  always @(out_clk or release_out_clk) begin",
            "    #0.001;",
            "    compare_outputs(\"an out_clk edge\");",
            "  end",
        ]
    lines += [
        "",
        "  // at most one comparison for the changes of one time step",
        f"  always @({change}) begin",
        "    if (pending_at != $realtime) begin",
        "      pending_at = $realtime;",
        "      fork",
        "        begin",
        "          #0.001;",
        "          compare_outputs(\"an output change\");",
        "        end",
        "      join_none",
        "    end",
        "  end",
        "",
        "  final summary();",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def instance(module, name, ports, output_prefix):
    lines = [f"  {module} {name} ("]
    for index, (direction, _, port) in enumerate(ports):
        end = "," if index < len(ports) - 1 else ""
        signal = output_prefix + port if direction == "output" else port
        lines.append(f"    .{port:<13} ({signal}){end}")
    lines.append("  );")
    return lines


def width_of(width):
    if width in ("", "signed"):
        return 1
    match = re.fullmatch(r"(?:signed\s*)?\[\s*(\d+)\s*:\s*(\d+)\s*\]", width)
    if not match:
        raise PrepareError(f"cannot size the range {width}")
    return abs(int(match.group(1)) - int(match.group(2))) + 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, type=Path)
    parser.add_argument("--design", default="design.json", help="design file of the current RTL")
    parser.add_argument("--release", required=True, help="commit of the reference release")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--late-gate-module", default="", help="module whose enable may be taken late")
    args = parser.parse_args()

    try:
        # copy both designs, each with its own prefix
        release = copy_design(release_reader(args.root, args.release), "design.json", "ref_", args.out / "release",
                              "")
        current = copy_design(tree_reader(args.root), args.design, "cur_", args.out / "current",
                              args.late_gate_module)
        release_top, release_files, release_ports = release
        current_top, current_files, current_ports = current

        # The wrapper takes the current top's name, which the bench
        # instantiates, so the reference's top may have another name. The
        # ports must be the same, or the designs cannot run side by side.
        if current_ports != release_ports:
            added = ", ".join(" ".join(filter(None, port)) for port in current_ports
                              if port not in release_ports) or "none"
            dropped = ", ".join(" ".join(filter(None, port)) for port in release_ports
                                if port not in current_ports) or "none"
            raise PrepareError(f"the top's ports differ from the reference release's, new or changed: {added}, "
                               f"gone or changed: {dropped}")

        # write the wrapper and the file list
        wrapper_file = args.out / "wrapper.sv"
        wrapper_file.write_text(wrapper(current_top, current_ports, "cur_" + current_top, "ref_" + release_top))
        with open(args.out / "design.f", "w") as listing:
            for file in release_files + current_files + [wrapper_file]:
                listing.write(f"{file}\n")
    except PrepareError as error:
        print(f"compare: {error}")
        return 1

    outputs = [port[2] for port in current_ports if port[0] == "output"]
    print(f"compare: {len(release_files)} files of the reference release (top {release_top}) and "
          f"{len(current_files)} current files (top {current_top}), outputs compared: {' '.join(outputs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
