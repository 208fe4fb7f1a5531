#!/usr/bin/env python3
"""Scan chain trace and bad netlists"""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_COUNT = 4
SCAN_IN_PAD = "g_scan_in[{}].u_pad"
SCAN_OUT_PAD = "g_scan_out[{}].u_pad"
OUT_PADS = {SCAN_OUT_PAD.format(chain): chain for chain in range(CHAIN_COUNT)}
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")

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
            chains.append({"length": None, "inverted": False, "flops": []})
            continue
        net = pad.pins["p2c"]
        flops = []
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
            net = instance.pins.get("Q", "")
        chains.append({"length": length, "inverted": inverted, "flops": flops})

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
    bad_parser.add_argument("kind", choices=["broken", "shortened"])
    bad_parser.add_argument("netlist")
    bad_parser.add_argument("output")
    bad_parser.add_argument("--chain", type=int, default=1)

    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    return command_bad(arguments)


if __name__ == "__main__":
    sys.exit(main())
