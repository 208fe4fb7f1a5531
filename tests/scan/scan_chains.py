#!/usr/bin/env python3
"""Scan chain trace, capture map and bad netlists"""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 4
SCAN_IN_PAD = "g_scan_in[{}].u_pad"
SCAN_OUT_PAD = "g_scan_out[{}].u_pad"
OUT_PADS = {SCAN_OUT_PAD.format(chain): chain for chain in range(CHAIN_COUNT)}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")
TEST_MODE_PAD = "u_pad_test_mode"
OUTPUT_PINS = {"Q", "X", "Y", "GCLK", "p2c", "L_LO", "L_HI"}

# Cells that a scan hop may pass through after routing (hold and repair
# buffers), with their input pin, output pin and whether they invert
PASS_CELLS = [
    (re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$"), "A", "X", False),
    (re.compile(r"^sg13g2_inv_\d+$"), "A", "Y", True),
]

# Physical-only cells, which the simulation leaves out
PHYSICAL_CELLS = re.compile(
    r"^(sg13g2_(fill_\d+|decap_\d+|antennanp|Filler\d+|Corner|IOPad(Vdd|Vss|IOVdd|IOVss))|bondpad_\w+)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, cell, name, pins, start, end):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return the netlist text and its instances by plain name."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", text, re.M | re.S):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)", body, re.S):
            pins[pin] = " ".join(TOKEN.findall(net))
        instances[plain(name)] = Instance(cell, plain(name), pins, match.start(), match.end())
    if not instances:
        raise SystemExit(f"scan: no instances found in {path}")
    return text, instances


def pass_cell(cell):
    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
        if pattern.match(cell):
            return input_pin, output_pin, inverts
    return None


def build_loads(instances):
    loads = defaultdict(list)
    for instance in instances.values():
        for pin, net in instance.pins.items():
            loads[net].append((instance, pin))
    return loads


def scan_loads(net, loads):
    """Follow a net through buffers and inverters to the scan data pins
    and scan output pads it reaches, with the inversion on the way."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen or not net:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            if SCAN_FLOP.match(instance.cell) and pin == "SCD":
                found.append((instance, inverted))
            elif instance.name in OUT_PADS and pin == "c2p":
                found.append((instance, inverted))
            else:
                passing = pass_cell(instance.cell)
                if passing and pin == passing[0] and passing[1] in instance.pins:
                    pending.append((instance.pins[passing[1]], inverted ^ passing[2]))
    return found


def trace(instances):
    """Walk every chain from its scan_in pad. Return the chains and a list
    of faults; a chain that does not reach its own scan_out pad has no
    length."""
    loads = build_loads(instances)
    faults = []
    chains = []
    on_chain = {}
    for chain in range(CHAIN_COUNT):
        pad = instances.get(SCAN_IN_PAD.format(chain))
        if pad is None or "p2c" not in pad.pins:
            faults.append(f"chain {chain}: no scan_in pad")
            chains.append({"length": None, "inverted": False, "flops": [], "parities": []})
            continue
        net = pad.pins["p2c"]
        flops = []
        parities = []
        inverted = False
        length = None
        while True:
            found = scan_loads(net, loads)
            if len(found) != 1:
                where = flops[-1].name if flops else pad.name
                faults.append(f"chain {chain}: {where} feeds {len(found)} scan inputs")
                break
            instance, hop_inverted = found[0]
            inverted ^= hop_inverted
            if instance.name in OUT_PADS:
                if OUT_PADS[instance.name] != chain:
                    faults.append(f"chain {chain}: ends at {instance.name}")
                else:
                    length = len(flops)
                break
            if instance.name in on_chain:
                faults.append(f"chain {chain}: {instance.name} is on chain {on_chain[instance.name]} already")
                break
            on_chain[instance.name] = chain
            flops.append(instance)
            parities.append(inverted)
            net = instance.pins.get("Q", "")
        chains.append({"length": length, "inverted": inverted, "flops": flops, "parities": parities})

    scan_flops = [name for name, instance in instances.items() if SCAN_FLOP.match(instance.cell)]
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    lengths = [entry["length"] for entry in chains if entry["length"] is not None]
    if len(lengths) == CHAIN_COUNT and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {'/'.join(map(str, lengths))} differ by more than one")
    return chains, len(scan_flops), faults


def write_simulation_netlist(text, instances, path):
    """Copy the netlist without its physical-only cells."""
    spans = sorted((instance.start, instance.end) for instance in instances.values()
                   if PHYSICAL_CELLS.match(instance.cell))
    pieces = []
    position = 0
    for start, end in spans:
        pieces.append(text[position:start])
        position = end
    pieces.append(text[position:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    return len(spans)


def command_trace(arguments):
    text, instances = read_netlist(arguments.netlist)
    chains, flop_count, faults = trace(instances)

    print(f"scan: {flop_count} scan flops in {arguments.netlist}")
    with open(arguments.lengths, "w") as handle:
        for chain, entry in enumerate(chains):
            length = entry["length"]
            shown = "broken" if length is None else f"{length} flops"
            inverted = ", inverted" if entry["inverted"] else ""
            print(f"scan: trace chain {chain}: {shown}{inverted}")
            handle.write(f"+length{chain}={-1 if length is None else length}"
                         f" +inverted{chain}={int(entry['inverted'])}\n")
    for fault in faults:
        print(f"scan: trace ERROR {fault}")

    if arguments.simulation_netlist:
        dropped = write_simulation_netlist(text, instances, arguments.simulation_netlist)
        print(f"scan: {dropped} physical-only cells left out of {arguments.simulation_netlist}")
    return 1 if faults else 0


def build_drivers(instances):
    drivers = {}
    for instance in instances.values():
        for pin, net in instance.pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
    return drivers


def source(net, drivers):
    """Follow a net back through buffers and inverters to the cell that
    drives it. Return that cell, its pin and the inversion, or None."""
    inverted = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        instance, pin = drivers[net]
        passing = pass_cell(instance.cell)
        if not passing or pin != passing[1]:
            return instance, pin, inverted
        inverted ^= passing[2]
        net = instance.pins.get(passing[0], "")
    return None


def clocked_flops(net, loads):
    """Scan flops clocked from a net through buffers alone."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or not net:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            if SCAN_FLOP.match(instance.cell) and pin == "CLK":
                found.append(instance)
            else:
                passing = pass_cell(instance.cell)
                if passing and not passing[2] and pin == passing[0] and passing[1] in instance.pins:
                    pending.append(instance.pins[passing[1]])
    return found


class Capture:
    """A clock gate whose enable is a scan flop's output, the flops
    behind it, and those of them whose D input is another scan flop's
    output, each as (register, source flop, inversion)."""

    def __init__(self, gate, enable, enable_inverted, behind, observed):
        self.gate = gate
        self.enable = enable
        self.enable_inverted = enable_inverted
        self.behind = behind
        self.observed = observed


def pick_capture(instances, chains):
    """Take the gate with the most observable registers, the first by
    name among equals."""
    drivers = build_drivers(instances)
    loads = build_loads(instances)
    placed = {flop.name for entry in chains if entry["length"] is not None for flop in entry["flops"]}
    best = None
    for gate in sorted(instances.values(), key=lambda instance: instance.name):
        if not CLOCK_GATE.match(gate.cell):
            continue
        enable = source(gate.pins.get("GATE", ""), drivers)
        if enable is None or enable[1] != "Q" or enable[0].name not in placed:
            continue
        behind = sorted((flop for flop in clocked_flops(gate.pins.get("GCLK", ""), loads)
                         if flop.name in placed), key=lambda flop: flop.name)
        behind_names = {flop.name for flop in behind}
        if enable[0].name in behind_names:
            continue
        observed = []
        for flop in behind:
            data = source(flop.pins.get("D", ""), drivers)
            if data is None or data[1] != "Q" or data[0].name not in placed:
                continue
            if data[0].name in behind_names or data[0] is enable[0]:
                continue
            observed.append((flop, data[0], data[2]))
        if observed and (best is None or len(observed) > len(best.observed)):
            best = Capture(gate, enable[0], enable[2], behind, observed)
    return best


def capture_rows(capture, chains):
    """Each flop the capture cycles load or check, with its chain, its
    position from scan_in, the inversion from scan_in to it and from it
    to scan_out, and per pattern its load and expected value (None for
    any). The gate is closed in pattern 0 and open in pattern 1."""
    where = {}
    for chain, entry in enumerate(chains):
        for position, (flop, parity) in enumerate(zip(entry["flops"], entry["parities"])):
            where[flop.name] = (chain, position, parity, parity ^ entry["inverted"])
    rows = {}

    def add(flop, role, load, expect):
        rows[flop.name] = (flop.name, role) + where[flop.name] + (load, expect)

    # Set the enable flop so the gate's enable is 0, then 1
    closed = int(capture.enable_inverted)
    add(capture.enable, "enable", (closed, 1 - closed), (None, None))

    # Alternate the source flops, and load each register with the
    # complement of its D input so a load shows
    sources = {}
    for flop, data, inverted in capture.observed:
        if data.name not in sources:
            value = len(sources) % 2
            sources[data.name] = (value, 1 - value)
            add(data, "source", sources[data.name], (None, None))
        data_values = [bit ^ inverted for bit in sources[data.name]]
        add(flop, "register", (1 - data_values[0], 1 - data_values[1]), ("keep", data_values[1]))

    # Registers with any other D input keep their random load while
    # the gate is closed
    for flop in capture.behind:
        if flop.name not in rows:
            add(flop, "held", (None, None), ("keep", None))
    return list(rows.values())


def sv_list(values, per_line=16):
    lines = []
    for start in range(0, len(values), per_line):
        lines.append("    " + ", ".join(values[start:start + per_line]))
    return "'{\n" + ",\n".join(lines) + "\n  }"


def write_capture(capture, chains, path):
    rows = capture_rows(capture, chains)
    code = {None: "ANY", "keep": "KEEP", 0: "0", 1: "1"}
    lengths = [str(entry["length"]) for entry in chains]
    text = [
        "// Capture map",
        "package scan_capture;",
        "  localparam int ANY = -1;",
        "  localparam int KEEP = 2;",
        f'  localparam string GATE = "{capture.gate.name}";',
        f"  localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = '{{{', '.join(lengths)}}};",
        f"  localparam int FLOPS = {len(rows)};",
        "  localparam string FLOP_NAME [FLOPS] = " + sv_list([f'"{row[0]}"' for row in rows], 2) + ";",
        "  localparam string FLOP_ROLE [FLOPS] = " + sv_list([f'"{row[1]}"' for row in rows], 8) + ";",
        "  localparam int FLOP_CHAIN [FLOPS] = " + sv_list([str(row[2]) for row in rows]) + ";",
        "  localparam int FLOP_POSITION [FLOPS] = " + sv_list([str(row[3]) for row in rows]) + ";",
        "  localparam bit FLOP_IN_INVERTED [FLOPS] = " + sv_list([str(int(row[4])) for row in rows]) + ";",
        "  localparam bit FLOP_OUT_INVERTED [FLOPS] = " + sv_list([str(int(row[5])) for row in rows]) + ";",
    ]
    for pattern in range(2):
        text.append(f"  localparam int FLOP_LOAD_{pattern} [FLOPS] = "
                    + sv_list([code[row[6][pattern]] for row in rows]) + ";")
        text.append(f"  localparam int FLOP_EXPECT_{pattern} [FLOPS] = "
                    + sv_list([code[row[7][pattern]] for row in rows]) + ";")
    text += [
        "endpackage",
        "",
        "// Probe of the picked gate",
        "module scan_capture_probe (",
        "  output logic enable,",
        "  output logic gated_clock",
        ");",
        f"  assign enable = scan_tb.dut.\\{capture.gate.name} .GATE;",
        f"  assign gated_clock = scan_tb.dut.\\{capture.gate.name} .GCLK;",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return rows


def command_capture(arguments):
    _, instances = read_netlist(arguments.netlist)
    chains, _, faults = trace(instances)
    for fault in faults:
        print(f"scan: capture ERROR the trace has a fault: {fault}")
    if faults:
        return 1
    capture = pick_capture(instances, chains)
    if capture is None:
        print("scan: capture ERROR no clock gate has a scan flop's output as its enable "
              "and a register whose D input is another scan flop's output")
        return 1
    rows = write_capture(capture, chains, arguments.output)

    def place(name):
        row = next(row for row in rows if row[0] == name)
        return f"chain {row[2]} flop {row[3]}"

    print(f"scan: capture gate {capture.gate.name}")
    print(f"scan: capture enable from {capture.enable.name} ({place(capture.enable.name)})"
          f"{', inverted' if capture.enable_inverted else ''}")
    print(f"scan: capture {len(capture.behind)} registers behind the gate, "
          f"{len(capture.observed)} with D from another scan flop")
    for flop, data, inverted in capture.observed[:4]:
        print(f"scan: capture register {flop.name} ({place(flop.name)}), "
              f"D from {data.name} ({place(data.name)}){', inverted' if inverted else ''}")
    if len(capture.observed) > 4:
        print(f"scan: capture {len(capture.observed) - 4} more registers in {arguments.output}")
    return 0


def reconnect(text, edits):
    """Reconnect pins in the netlist text, given as (instance, pin, net).
    Edit from the end of the text back, so the other spans stay valid."""
    for instance, pin, net in sorted(edits, key=lambda edit: edit[0].start, reverse=True):
        body = text[instance.start:instance.end]
        old = instance.pins[pin] + (" " if instance.pins[pin].startswith("\\") else "")
        new = net + (" " if net.startswith("\\") else "")
        pattern = re.compile(r"\." + pin + r"\(" + re.escape(old) + r"\)")
        if not pattern.search(body):
            raise SystemExit(f"scan: .{pin}({old}) not found in {instance.name}")
        body = pattern.sub(lambda _: f".{pin}({new})", body, count=1)
        text = text[:instance.start] + body + text[instance.end:]
    return text


def capture_gate(instances, chains):
    capture = pick_capture(instances, chains)
    if capture is None:
        raise SystemExit("scan: no clock gate to pick for the capture cycles")
    return capture.gate


def command_bad(arguments):
    text, instances = read_netlist(arguments.netlist)
    chains, _, faults = trace(instances)
    if faults:
        raise SystemExit(f"scan: the netlist to edit has faults already: {faults[0]}")
    flops = chains[arguments.chain]["flops"]
    middle = len(flops) // 2
    victim = flops[middle]
    ties = [instance for instance in instances.values() if instance.cell == "sg13g2_tielo"]
    if not ties:
        raise SystemExit("scan: no tie-low cell to take a net from")
    low = ties[0].pins["L_LO"]

    # Tie the scan input of the middle flop low
    if arguments.kind == "broken":
        text = reconnect(text, [(victim, "SCD", low)])
        print(f"scan: chain {arguments.chain}: SCD of {victim.name} tied to {ties[0].name}")

    # Take two flops in the middle out of the chain, so it is two shorter
    # and differs from the others by more than one whatever their lengths
    elif arguments.kind == "shortened":
        successor = flops[middle + 2]
        text = reconnect(text, [(successor, "SCD", victim.pins["SCD"]), (victim, "SCD", low)])
        print(f"scan: chain {arguments.chain}: {victim.name} and {flops[middle + 1].name} "
              f"taken out, {successor.name} takes their scan data")

    # Tie the capture gate's test enable to test_mode, the older
    # connection, so the gate stays open in capture
    elif arguments.kind == "test_mode_gate":
        gate = capture_gate(instances, chains)
        pad = instances.get(TEST_MODE_PAD)
        if pad is None or "p2c" not in pad.pins:
            raise SystemExit("scan: no test_mode pad")
        current = source(gate.pins.get("SCE", ""), build_drivers(instances))
        if current is not None and current[0] is pad:
            raise SystemExit(f"scan: SCE of {gate.name} is on the test_mode net already, nothing to tie")
        text = reconnect(text, [(gate, "SCE", pad.pins["p2c"])])
        print(f"scan: SCE of {gate.name} tied to {pad.name}")

    # Tie the capture gate's GATE pin low, so the gate stays closed in
    # capture
    elif arguments.kind == "closed_gate":
        gate = capture_gate(instances, chains)
        text = reconnect(text, [(gate, "GATE", low)])
        print(f"scan: GATE of {gate.name} tied to {ties[0].name}")

    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist.")
    commands = parser.add_subparsers(dest="command", required=True)

    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("netlist")
    trace_parser.add_argument("--lengths", required=True,
                              help="plusargs file with each chain's length and inversion")
    trace_parser.add_argument("--simulation-netlist",
                              help="copy of the netlist without physical-only cells")

    bad_parser = commands.add_parser("bad")
    bad_parser.add_argument("kind", choices=["broken", "shortened", "test_mode_gate", "closed_gate"])
    bad_parser.add_argument("netlist")
    bad_parser.add_argument("output")
    bad_parser.add_argument("--chain", type=int, default=1)

    capture_parser = commands.add_parser("capture")
    capture_parser.add_argument("netlist")
    capture_parser.add_argument("--output", required=True,
                                help="package and probe of the capture cycles for the testbench")

    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    if arguments.command == "capture":
        return command_capture(arguments)
    return command_bad(arguments)


if __name__ == "__main__":
    sys.exit(main())
