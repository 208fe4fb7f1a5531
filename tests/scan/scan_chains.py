#!/usr/bin/env python3
"""Scan chain trace, capture map and bad netlists"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from collections import defaultdict

CHAIN_COUNT = 4
SCAN_IN_PAD = "g_scan_in[{}].u_pad"
SCAN_OUT_PAD = "g_scan_out[{}].u_pad"
OUT_PADS = {SCAN_OUT_PAD.format(chain): chain for chain in range(CHAIN_COUNT)}

# Each chain reaches its pad through a gate that test_mode opens; the chain
# enters on the gate's data pin
SCAN_OUT_GATE = "u_core.g_scan_out[{}].u_scan_out.u_cell"
OUT_GATES = {SCAN_OUT_GATE.format(chain): chain for chain in range(CHAIN_COUNT)}
OUT_GATE_PINS = ("A", "X")
SCAN_FLOP = re.compile(r"^sg13g2_sdfrbpq?_\d+$")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_\d+$")

# A spare clock gate of the layout, whose enable and test enable stay on
# tie-low cells until an ECO takes it
SPARE_GATE = re.compile(r"^spare_[a-z0-9]+_\d+_slgcp_\d+$")
TIE_LOW = "sg13g2_tielo"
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

# Kit views for the capture analysis, at the typical corner
KIT_LIBRARIES = "ihp-sg13g2/libs.ref"
KIT_LIBERTY = [
    "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
]
SRAM_CELL = re.compile(r"^RM_IHPSG13_\w+$")
SRAM_LIBERTY = "sg13g2_sram/lib/{}_typ_1p20V_25C.lib"
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:]|\\|[^\s{}();:"\\]+', re.S)
FUNCTION_TOKEN = re.compile(r"[A-Za-z_]\w*|[01]|\S")

# Inputs as scan_tb.sv holds them while scan_en is low in capture. The
# clock and the scan inputs are left unknown. A change in the testbench
# that is not made here shows as a wrong enable or D input in capture.
HELD_INPUTS = {"in_data": 0, "in_valid": 0, "out_ready": 0, "rst_n": 1, "in_clk": 0,
               "test_mode": 1, "scan_en": 0}

# Random search for the capture patterns, and the largest cone that is
# tried exhaustively where it fails
SEARCH_LANES = 256
SEARCH_ROUNDS = 32
SETTLE_ROUNDS = 2
EXHAUSTIVE_FLOPS = 16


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
    starts = set()
    for match in re.finditer(r"^ (\S+) (\\\S+ |\S+) \((.*?)\);$", text, re.M | re.S):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        starts.add(match.start())
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(((?:\\\S+ |[^()])*)\)", body, re.S):
            pins[pin] = " ".join(TOKEN.findall(net))
        instances[plain(name)] = Instance(cell, plain(name), pins, match.start(), match.end())
    if not instances:
        raise SystemExit(f"scan: no instances found in {path}")

    # Every statement must be a declaration or an instance read above
    for match in re.finditer(r"^ \S.*$", text, re.M):
        if match.start() not in starts and not re.match(r" (input|output|inout|wire)\b", match.group(0)):
            line = text.count("\n", 0, match.start()) + 1
            raise SystemExit(f"scan: line {line} of {path} is no instance or declaration: "
                             f"{match.group(0).strip()[:80]}")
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
            elif instance.name in OUT_GATES and pin == OUT_GATE_PINS[0]:
                pending.append((instance.pins.get(OUT_GATE_PINS[1], ""), inverted))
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


def clock_tree(net, loads):
    """Scan flops clocked from a net through buffers alone, and the other
    input pins that the buffered net reaches."""
    flops = []
    others = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or not net:
            continue
        seen.add(net)
        for instance, pin in loads[net]:
            if pin in OUTPUT_PINS or PHYSICAL_CELLS.match(instance.cell):
                continue
            if SCAN_FLOP.match(instance.cell) and pin == "CLK":
                flops.append(instance)
                continue
            passing = pass_cell(instance.cell)
            if passing and not passing[2] and pin == passing[0] and passing[1] in instance.pins:
                pending.append(instance.pins[passing[1]])
            else:
                others.append((instance, pin))
    return flops, others


class CaptureError(Exception):
    pass


class LibertyCell:
    """A cell's input pins and, for each output pin, its compiled function
    and the pins it reads, or None where the output holds state."""

    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}


def liberty_groups(path):
    """Parse a Liberty file into nested groups (kind, name, attributes,
    groups). Complex attributes such as tables are skipped. A simple
    attribute takes one value token, because the SRAM files leave out
    some semicolons."""
    with open(path) as handle:
        tokens = [token for token in LIBERTY_TOKEN.findall(handle.read())
                  if not token.startswith("/*") and token != "\\"]
    root = ("file", path, {}, [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "}" and len(stack) > 1:
            stack.pop()
            position += 1
        elif token == ";":
            position += 1
        elif following == ":" and position + 2 < len(tokens):
            stack[-1][2][token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(" and ")" in tokens[position + 2:]:
            end = tokens.index(")", position + 2)
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = (token, "".join(tokens[position + 2:end]).strip('"'), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                position = end + 2
            else:
                position = end + 1
        else:
            raise CaptureError(f"{path}: cannot parse the Liberty text at '{token} {following}'")
    return root


def parse_function(text):
    """Parse a Liberty function into a tree of ("pin", name), ("const",
    bit), ("not", a) and ("and" | "or" | "xor", a, b)."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CaptureError(f"the function '{text}' ends early")
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    # A space between two operands is an AND
    def parse_and():
        node = parse_xor()
        while peek() in ("*", "&") or re.match(r"[A-Za-z_01(!]", peek()):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_unary()
        while peek() == "^":
            take()
            node = ("xor", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise CaptureError(f"unbalanced parentheses in the function '{text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if re.match(r"[A-Za-z_]", token):
            return ("pin", token)
        raise CaptureError(f"cannot parse the function '{text}' at '{token}'")

    tree = parse_or()
    if position != len(tokens):
        raise CaptureError(f"cannot parse the function '{text}' at '{tokens[position]}'")
    return tree


def compile_function(tree):
    """Compile a function tree into Python on pairs of lane masks. A value
    is (zero, one): the lanes where it can be 0 and those where it can be
    1, so an unknown value has both bits set."""
    pins = []
    lines = []

    def emit(node):
        kind = node[0]
        if kind == "pin":
            if node[1] not in pins:
                pins.append(node[1])
            index = pins.index(node[1])
            return f"z{index}", f"o{index}"
        if kind == "const":
            return ("0", "full") if node[1] else ("full", "0")
        if kind == "not":
            zero, one = emit(node[1])
            return one, zero
        (zero_a, one_a), (zero_b, one_b) = emit(node[1]), emit(node[2])
        name = f"t{len(lines)}"
        if kind == "and":
            lines.append(f"    {name}z = {zero_a} | {zero_b}\n    {name}o = {one_a} & {one_b}")
        elif kind == "or":
            lines.append(f"    {name}z = {zero_a} & {zero_b}\n    {name}o = {one_a} | {one_b}")
        else:
            lines.append(f"    {name}z = ({zero_a} & {zero_b}) | ({one_a} & {one_b})\n"
                         f"    {name}o = ({zero_a} & {one_b}) | ({one_a} & {zero_b})")
        return f"{name}z", f"{name}o"

    zero, one = emit(tree)
    arguments = "".join(f"z{index}, o{index}, " for index in range(len(pins)))
    text = f"def function({arguments}full):\n" + "".join(line + "\n" for line in lines) \
        + f"    return {zero}, {one}\n"
    namespace = {}
    exec(text, namespace)
    namespace["function"].tree = tree
    return namespace["function"], pins


def read_liberty(path, cells):
    """Add the cells of a Liberty file. An output counts as combinational
    when its function reads input pins alone and it has no three-state
    condition; flop, latch and memory outputs hold state."""
    if not os.path.isfile(path):
        raise CaptureError(f"Liberty file {path} not found")
    for library in liberty_groups(path)[3]:
        for kind, name, _, groups in library[3]:
            if kind != "cell":
                continue
            cell = LibertyCell(name)
            functions = {}
            for pin_kind, pin_name, attributes, members in groups:
                if pin_kind not in ("pin", "bus"):
                    continue
                direction = attributes.get("direction")
                if direction is None and members:
                    direction = members[0][2].get("direction")
                base = pin_name.split("[")[0]
                if direction in ("input", "inout"):
                    cell.inputs.add(base)
                if direction in ("output", "inout"):
                    three_state = "three_state" in attributes
                    functions[base] = None if three_state else attributes.get("function")
            for pin, function in functions.items():
                cell.outputs[pin] = None
                if function:
                    code, reads = compile_function(parse_function(function))
                    if set(reads) <= cell.inputs:
                        cell.outputs[pin] = code, reads
            cells[name] = cell


def read_kit_liberty(instances):
    """Cells of the standard-cell, pad and SRAM libraries that the netlist
    uses, from the typical corner."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CaptureError("PDK_ROOT is not set")
    cells = {}
    for path in KIT_LIBERTY:
        read_liberty(os.path.join(root, KIT_LIBRARIES, path), cells)
    for cell in sorted({instance.cell for instance in instances.values()}):
        if SRAM_CELL.match(cell):
            read_liberty(os.path.join(root, KIT_LIBRARIES, SRAM_LIBERTY.format(cell)), cells)
    return cells


def bus_bits(net):
    if net.startswith("{") and net.endswith("}"):
        return [bit.strip() for bit in net[1:-1].split(",")]
    return [net]


def read_input_ports(text):
    return set(re.findall(r"^ input (?:\[\d+:\d+\] )?(\w+);$", text, re.M))


def constant(bit, full):
    return (0, full) if bit else (full, 0)


def definite(value, bit):
    """Lanes where a value is surely the bit."""
    zero, one = value
    return one & ~zero if bit else zero & ~one


class Logic:
    """Three-valued view of the netlist's combinational logic in capture.
    Sources are chained scan flops, which scan sets, ties and held inputs,
    which are constant, and unknown sources: other state outputs, such as
    SRAM read data, and inputs that the testbench leaves free."""

    def __init__(self, text, instances, cells, flops):
        self.cells = cells
        self.flops = flops
        self.ports = read_input_ports(text)
        self.drivers = {}
        self.strangers = defaultdict(list)
        self.nodes = {}
        for instance in instances.values():
            cell = cells.get(instance.cell)
            for pin, net in instance.pins.items():
                for bit in bus_bits(net):
                    if cell is None:
                        if not PHYSICAL_CELLS.match(instance.cell):
                            self.strangers[bit].append(instance)
                    elif pin in cell.outputs:
                        self.drivers[bit] = (instance, pin)

    def node(self, net):
        if net not in self.nodes:
            self.nodes[net] = self.resolve(net)
        return self.nodes[net]

    def resolve(self, net):
        if re.fullmatch(r"1'b[01]", net):
            return ("const", int(net[-1]))
        if net in self.drivers:
            instance, pin = self.drivers[net]
            function = self.cells[instance.cell].outputs[pin]
            if function is not None:
                code, reads = function
                missing = [name for name in reads if name not in instance.pins]
                if missing:
                    raise CaptureError(f"pin {missing[0]} of {instance.name} is not connected")
                return ("step", code, [instance.pins[name] for name in reads], reads)
            if pin == "Q" and instance.name in self.flops:
                return ("flop", instance.name)
            return ("unknown", f"{instance.name} pin {pin}", instance.cell)
        port = net.split(" ")[0]
        if port in self.ports:
            if port in HELD_INPUTS:
                return ("const", HELD_INPUTS[port])
            return ("unknown", f"input {net.replace(' ', '')}", "input")
        if net in self.strangers:
            instance = self.strangers[net][0]
            raise CaptureError(f"net {net} reaches {instance.name}, a {instance.cell}, "
                               f"which no Liberty file describes")
        raise CaptureError(f"net {net} has no driver")

    def cone(self, nets):
        """The steps that compute the nets, in order, and the sources they
        start from, by net."""
        steps = []
        sources = {}
        state = {}
        for top in nets:
            pending = [(top, False)]
            while pending:
                net, expanded = pending.pop()
                if expanded:
                    node = self.nodes[net]
                    steps.append((net, node[1], node[2]))
                    state[net] = 2
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise CaptureError(f"combinational loop through net {net}")
                node = self.node(net)
                if node[0] != "step":
                    sources[net] = node
                    state[net] = 2
                    continue
                state[net] = 1
                pending.append((net, True))
                pending.extend((name, False) for name in node[2] if state.get(name) != 2)
        return steps, sources

    def evaluate(self, cone, assigned, full):
        """Evaluate a cone with flop values given as lane-mask pairs by
        flop name. Flops not given are unknown."""
        steps, sources = cone
        unknown = (full, full)
        values = {}
        for net, node in sources.items():
            if node[0] == "flop":
                values[net] = assigned.get(node[1], unknown)
            elif node[0] == "const":
                values[net] = constant(node[1], full)
            else:
                values[net] = unknown
        for net, code, inputs in steps:
            flat = []
            for name in inputs:
                flat.extend(values[name])
            values[net] = code(*flat, full)
        return values


def cone_flops(cone):
    return sorted({node[1] for node in cone[1].values() if node[0] == "flop"})


def unknown_sources(cone):
    return sorted({(node[1], node[2]) for node in cone[1].values() if node[0] == "unknown"})


def search(logic, cone, predicate, base, rng, rounds=SEARCH_ROUNDS):
    """Draw random values for the cone's flops that the base leaves free
    until the predicate holds in a lane whatever the other flops hold.
    Return the drawn values that it needs, or None."""
    free = [flop for flop in cone_flops(cone) if flop not in base]
    full = (1 << SEARCH_LANES) - 1
    fixed = {flop: constant(bit, full) for flop, bit in base.items()}
    for _ in range(rounds):
        draws = {flop: rng.getrandbits(SEARCH_LANES) for flop in free}
        assigned = dict(fixed)
        assigned.update((flop, (~bits & full, bits)) for flop, bits in draws.items())
        mask = predicate(logic.evaluate(cone, assigned, full)) & full
        if mask:
            lane = (mask & -mask).bit_length() - 1
            return reduce_values(logic, cone, predicate, base,
                                 {flop: (bits >> lane) & 1 for flop, bits in draws.items()})
    return None


def reduce_values(logic, cone, predicate, base, found):
    """Keep the found values that the predicate needs. Lane j leaves the
    first j remaining values unknown; three-valued logic is monotone, so
    the lanes where the predicate holds form a prefix, and the first lane
    where it fails names a value to keep."""
    kept = {}
    remaining = list(found)
    while remaining:
        full = (2 << len(remaining)) - 1
        assigned = {flop: constant(bit, full) for flop, bit in {**base, **kept}.items()}
        for index, flop in enumerate(remaining):
            dropped = full & ~((2 << index) - 1)
            assigned[flop] = (dropped, full) if found[flop] else (full, dropped)
        mask = predicate(logic.evaluate(cone, assigned, full)) & full
        if mask == full:
            break
        failing = ~mask & full
        lane = (failing & -failing).bit_length() - 1
        if lane == 0:
            raise CaptureError("the found values lost the predicate while they were reduced")
        kept[remaining[lane - 1]] = found[remaining[lane - 1]]
        remaining = remaining[lane:]
    check = {flop: constant(bit, 1) for flop, bit in {**base, **kept}.items()}
    if not predicate(logic.evaluate(cone, check, 1)) & 1:
        raise CaptureError("the reduced values do not meet the predicate")
    return kept


class Gate:
    """A clock gate, the scan flops clocked from it, and per enable value
    the flop values that set it, or a note on why scan cannot."""

    def __init__(self, instance, registers, others, logic):
        self.instance = instance
        self.name = instance.name
        self.enable = instance.pins["GATE"]
        self.registers = registers
        self.others = others
        self.enable_cone = logic.cone([self.enable])
        self.cone = logic.cone([self.enable] + [flop.pins["D"] for flop in registers]
                               + [flop.pins["Q"] for flop in registers])
        self.targets = {}
        self.observed = {}
        self.notes = {}


def enable_predicate(gate, bit):
    def predicate(values):
        return definite(values[gate.enable], bit)
    return predicate


def load_predicate(gate, bit):
    """The enable is the bit, and some register's D input differs from the
    value it holds."""
    pairs = [(flop.pins["D"], flop.pins["Q"]) for flop in gate.registers]

    def predicate(values):
        differ = 0
        for data, state in pairs:
            differ |= definite(values[data], 1) & definite(values[state], 0)
            differ |= definite(values[data], 0) & definite(values[state], 1)
        return definite(values[gate.enable], bit) & differ
    return predicate


def enumerate_lanes(flops):
    """Lane-mask pairs that give each combination of the flops in a lane
    of its own."""
    lanes = 1 << len(flops)
    full = (1 << lanes) - 1
    assigned = {}
    for index, flop in enumerate(flops):
        block = (1 << (1 << index)) - 1
        one = 0
        for start in range(1 << index, lanes, 2 << index):
            one |= block << start
        assigned[flop] = (~one & full, one)
    return assigned, full


def exhaustive(logic, cone, predicate):
    """Try every value of the cone's flops at once. Return the values of a
    lane where the predicate holds, or None; None is a proof because the
    unknown sources stay unknown in every lane."""
    flops = cone_flops(cone)
    assigned, full = enumerate_lanes(flops)
    mask = predicate(logic.evaluate(cone, assigned, full)) & full
    if not mask:
        return None
    lane = (mask & -mask).bit_length() - 1
    return {flop: (lane >> index) & 1 for index, flop in enumerate(flops)}


def prove_hold(logic, gate, bit):
    """Check each register behind the gate in every setting of the
    enable's flops that may give the bit, with its own output at 0 and at
    1 and the other flops unknown. Return ("found", values) where a D
    input then differs from the output, ("held", None) where each D input
    equals it, ("unobservable", reason) where a D input depends on sources
    that scan cannot set, or ("undecided", reason). An enable cone of more
    than EXHAUSTIVE_FLOPS flops goes to the SMT solver instead."""
    flops = cone_flops(gate.enable_cone)
    if len(flops) > EXHAUSTIVE_FLOPS:
        return prove_hold_smt(logic, gate, bit)
    lanes, full = enumerate_lanes(flops)
    for register in gate.registers:
        cone = logic.cone([gate.enable, register.pins["D"], register.pins["Q"]])
        for state_bit in (0, 1):
            assigned = dict(lanes)
            assigned.setdefault(register.name, constant(state_bit, full))
            values = logic.evaluate(cone, assigned, full)
            data = values[register.pins["D"]]
            state = values[register.pins["Q"]]
            differ = definite(values[gate.enable], bit) & (
                definite(data, 1) & definite(state, 0) | definite(data, 0) & definite(state, 1))
            if differ:
                lane = (differ & -differ).bit_length() - 1
                found = {flop: (lane >> index) & 1 for index, flop in enumerate(flops)}
                found.setdefault(register.name, state_bit)
                return "found", found
            same = definite(data, 1) & definite(state, 1) | definite(data, 0) & definite(state, 0)
            possible = values[gate.enable][bit]
            if possible & ~same & full:
                return "unobservable", f"the D input of {register.name} depends on sources that scan cannot set"
    return "held", None


def smt_term(tree, operands):
    """An SMT-LIB term of a Liberty function tree over named operands."""
    kind = tree[0]
    if kind == "pin":
        return operands[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_term(tree[1], operands)})"
    # and, or and xor keep their names in SMT-LIB
    return f"({kind} {smt_term(tree[1], operands)} {smt_term(tree[2], operands)})"


def prove_hold_smt(logic, gate, bit):
    """Ask an SMT solver whether any value of the scan flops and of the
    sources that scan cannot set gives the enable the bit while some
    register's D input differs from its output. Return "held" when none
    can, "found" with flop values that show a load for certain,
    "unobservable" when a differing D input needs sources that scan cannot
    set, or "undecided" with the reason."""
    solver = shutil.which("z3")
    if solver is None:
        raise CaptureError("the SMT solver z3 is not on PATH, so no gate with a large enable cone can be proved")
    nets = [gate.enable] + [flop.pins[pin] for flop in gate.registers for pin in ("D", "Q")]
    steps, sources = logic.cone(nets)
    names = {}
    lines = ["(set-logic QF_UF)"]
    for net, node in sources.items():
        names[net] = f"n{len(names)}"
        if node[0] == "const":
            lines.append(f"(define-fun {names[net]} () Bool {'true' if node[1] else 'false'})")
        else:
            lines.append(f"(declare-const {names[net]} Bool)")
    for net, code, inputs in steps:
        names[net] = f"n{len(names)}"
        node = logic.nodes[net]
        operands = dict(zip(node[3], (names[name] for name in inputs)))
        lines.append(f"(define-fun {names[net]} () Bool {smt_term(code.tree, operands)})")
    enable = names[gate.enable] if bit else f"(not {names[gate.enable]})"
    differ = " ".join(f"(not (= {names[flop.pins['D']]} {names[flop.pins['Q']]}))" for flop in gate.registers)
    lines.append(f"(assert (and {enable} (or false {differ})))")
    lines.append("(check-sat)")
    lines.append("(get-model)")
    try:
        result = subprocess.run([solver, "-in", "-T:60"], input="\n".join(lines), capture_output=True,
                                text=True, timeout=120)
    except subprocess.TimeoutExpired:
        return "undecided", "the SMT solver ran out of time"
    answer = result.stdout.split("\n", 1)[0].strip()
    if answer == "unsat":
        return "held", None
    if answer != "sat":
        return "undecided", f"the SMT solver answered '{answer or result.stderr.strip()}'"

    # Try the model's flop values with the other sources unknown
    model = dict(re.findall(r"\(define-fun (n\d+) \(\) Bool\s+(true|false)\)", result.stdout))
    found = {}
    for net, node in sources.items():
        if node[0] == "flop" and names[net] in model:
            found[node[1]] = 1 if model[names[net]] == "true" else 0
    check = {flop: constant(value, 1) for flop, value in found.items()}
    if load_predicate(gate, bit)(logic.evaluate(logic.cone(nets), check, 1)) & 1:
        return "found", found
    return "unobservable", "a load that differs needs sources that scan cannot set"


def describe_sources(cone, limit=3):
    flops = cone_flops(cone)
    unknown = unknown_sources(cone)
    constants = sum(1 for node in cone[1].values() if node[0] == "const")
    more = f" and {len(flops) - limit} more" if len(flops) > limit else ""
    parts = [f"{len(flops)} scan flops" + (f" ({', '.join(flops[:limit])}{more})" if flops else "")]
    if constants:
        parts.append(f"{constants} constant nets")
    if unknown:
        names = ", ".join(name for name, _ in unknown[:limit])
        more = f" and {len(unknown) - limit} more" if len(unknown) > limit else ""
        parts.append(f"{len(unknown)} sources that scan cannot set ({names}{more})")
    return ", ".join(parts)


def find_target(logic, gate, bit):
    """Find flop values for one enable value of a gate that also make a
    register's D input differ from its load. Where no load can do that,
    fall back to the enable alone and note why. Raise where neither the
    search nor a proof decides."""
    rng = random.Random(f"{gate.name} {bit}")
    unobservable = None
    if gate.registers:
        found = search(logic, gate.cone, load_predicate(gate, bit), {}, rng)
        if found is None:
            outcome, detail = prove_hold(logic, gate, bit)
            if outcome == "found":
                found = reduce_values(logic, gate.cone, load_predicate(gate, bit), {}, detail)
            elif outcome == "undecided":
                raise CaptureError(f"gate {gate.name}: no load was found that sets the enable to {bit} "
                                   f"and makes a register's D input differ, and none can be ruled out "
                                   f"because {detail}")
            elif outcome == "unobservable":
                unobservable = detail
        if found is not None:
            gate.targets[bit] = found
            gate.observed[bit] = True
            return

    # The enable alone
    found = search(logic, gate.enable_cone, enable_predicate(gate, bit), {}, rng)
    flop_count = len(cone_flops(gate.enable_cone))
    if found is None and flop_count <= EXHAUSTIVE_FLOPS:
        found = exhaustive(logic, gate.enable_cone, enable_predicate(gate, bit))
        if found is None:
            unknown = unknown_sources(gate.enable_cone)
            why = (f"its cone reaches {', '.join(name for name, _ in unknown[:3])}, which scan cannot set"
                   if unknown else "the held inputs and ties fix it")
            gate.notes[bit] = f"no scan load sets the enable to {bit}, because {why}"
            return
    if found is None:
        raise CaptureError(f"gate {gate.name}: no scan load was found that sets the enable to {bit}, "
                           f"and {flop_count} flops are too many to try them all")
    gate.targets[bit] = found
    gate.observed[bit] = False
    if gate.registers and unobservable:
        gate.notes[bit] = f"with the enable at {bit} no scan load shows a load for certain, because {unobservable}"
    elif gate.registers:
        gate.notes[bit] = (f"with the enable at {bit} each of its {len(gate.registers)} registers has a D input "
                           f"equal to its own output whatever scan loads, so none can show a load")
    else:
        others = ", ".join(f"{instance.name} pin {pin}" for instance, pin in gate.others[:3]) or "nothing"
        gate.notes[bit] = f"no scan flop is clocked from it, its clock reaches {others}"


def plan_patterns(logic, gates):
    """Fit each gate's two targets into the first pattern that a search on
    top of its values can extend, the targets with most values first, and
    open a new pattern where none can."""
    targets = sorted(((gate, bit) for gate in gates for bit in gate.targets),
                     key=lambda target: (-len(target[0].targets[target[1]]), target[0].name, target[1]))
    patterns = []
    for gate, bit in targets:
        predicate = load_predicate(gate, bit) if gate.observed[bit] else enable_predicate(gate, bit)
        cone = gate.cone if gate.observed[bit] else gate.enable_cone
        rng = random.Random(f"{gate.name} {bit} merge")
        for pattern in patterns:
            found = search(logic, cone, predicate, pattern, rng)
            if found is not None:
                pattern.update(found)
                break
        else:
            patterns.append(dict(gate.targets[bit]))
    return patterns


def register_predicate(flop):
    data, state = flop.pins["D"], flop.pins["Q"]

    def predicate(values):
        return (definite(values[data], 1) & definite(values[state], 0)
                | definite(values[data], 0) & definite(values[state], 1))
    return predicate


def settle(logic, cone, gates, values, rng):
    """Load the registers behind every gate that a pattern sets with the
    complement of their D input, so a load shows. Where a D input is
    still unknown, a short search first sets flops of its cone. The logic
    is monotone, so the values set before keep their effect."""
    searched = set()
    while True:
        result = logic.evaluate(cone, {flop: constant(bit, 1) for flop, bit in values.items()}, 1)
        added = 0
        for gate in gates:
            if known(result[gate.enable]) is None:
                continue
            for flop in gate.registers:
                if flop.name in values:
                    continue
                data = known(result[flop.pins["D"]])
                if data is not None:
                    values[flop.name] = 1 - data
                    added += 1
                elif flop.name not in searched:
                    searched.add(flop.name)
                    found = search(logic, logic.cone([flop.pins["D"], flop.pins["Q"]]),
                                   register_predicate(flop), values, rng, SETTLE_ROUNDS)
                    if found:
                        values.update(found)
                        added += 1
        if not added:
            return result


def known(value):
    if definite(value, 0):
        return 0
    if definite(value, 1):
        return 1
    return None


def plan_capture(text, instances, chains):
    """Find the gates and registers, the targets and the patterns. Return
    the gates and per pattern its flop values, each gate's predicted
    enable and each register's predicted D input."""
    placed = {flop.name for entry in chains for flop in entry["flops"]}
    logic = Logic(text, instances, read_kit_liberty(instances), placed)
    loads = build_loads(instances)
    drivers = build_drivers(instances)
    gates = []
    spare_gates = []
    for instance in sorted(instances.values(), key=lambda instance: instance.name):
        if not CLOCK_GATE.match(instance.cell):
            continue

        # Leave out a spare gate whose enables are both tied low: it can
        # never open, so no pattern can show it open. A spare gate that an
        # ECO has wired up is checked as any other.
        if SPARE_GATE.match(instance.name):
            sources = [source(instance.pins.get(pin, ""), drivers) for pin in ("GATE", "SCE")]
            if all(found is not None and found[0].cell == TIE_LOW and not found[2] for found in sources):
                spare_gates.append(instance.name)
                continue
        missing = [pin for pin in ("GATE", "GCLK") if pin not in instance.pins]
        if missing:
            raise CaptureError(f"clock gate {instance.name} has no {missing[0]} pin")
        registers, others = clock_tree(instance.pins["GCLK"], loads)
        for flop in registers:
            if flop.name not in placed or "D" not in flop.pins or "Q" not in flop.pins:
                raise CaptureError(f"register {flop.name} behind {instance.name} is on no chain "
                                   f"or lacks a D or Q pin")
        registers.sort(key=lambda flop: flop.name)
        gates.append(Gate(instance, registers, others, logic))
    if not gates:
        raise CaptureError("the netlist has no clock gate")
    if spare_gates:
        print(f"scan: capture leaves out {len(spare_gates)} spare clock gates, whose enable and test enable "
              f"are tied low so that they never open (first {spare_gates[0]})")

    for gate in gates:
        for bit in (0, 1):
            find_target(logic, gate, bit)
    patterns = plan_patterns(logic, gates)

    nets = []
    for gate in gates:
        nets.append(gate.enable)
        for flop in gate.registers:
            nets += [flop.pins["D"], flop.pins["Q"]]
    cone = logic.cone(nets)
    plans = []
    for plan, values in enumerate(patterns):
        result = settle(logic, cone, gates, values, random.Random(f"settle {plan}"))
        states = [known(result[gate.enable]) for gate in gates]
        data = {flop.name: known(result[flop.pins["D"]]) for gate in gates for flop in gate.registers}
        plans.append((values, states, data))

    # Every target must hold in some pattern
    for index, gate in enumerate(gates):
        for bit in gate.targets:
            if not any(states[index] == bit for _, states, _ in plans):
                raise CaptureError(f"gate {gate.name}: no pattern sets the enable to {bit}")
    return gates, plans


def sv_list(values, per_line=16):
    lines = []
    for start in range(0, len(values), per_line):
        lines.append("    " + ", ".join(values[start:start + per_line]))
    return "'{\n" + ",\n".join(lines) + "\n  }"


def sv_table(rows, per_line=16):
    return "'{\n  " + ",\n  ".join(sv_list(row, per_line) for row in rows) + "\n  }"


def sv_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_capture(gates, plans, chains, path):
    """Write the package of the capture cycles and the probe of every
    gate's enable and gated clock and every register's D input."""
    where = {}
    for chain, entry in enumerate(chains):
        for position, (flop, parity) in enumerate(zip(entry["flops"], entry["parities"])):
            where[flop.name] = (chain, position, parity, parity ^ entry["inverted"])
    registers = [flop.name for gate in gates for flop in gate.registers]
    flops = list(registers)
    listed = set(flops)
    for values, _, _ in plans:
        for name in sorted(values):
            if name not in listed:
                flops.append(name)
                listed.add(name)
    index = {name: position for position, name in enumerate(flops)}
    code = {None: "ANY", 0: "0", 1: "1"}
    first = []
    count = 0
    for gate in gates:
        first.append(str(count))
        count += len(gate.registers)

    lengths = [str(entry["length"]) for entry in chains]
    text = [
        "// Capture map",
        "package scan_capture;",
        "  localparam int ANY = -1;",
        f"  localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = '{{{', '.join(lengths)}}};",
        f"  localparam int PATTERNS = {len(plans)};",
        f"  localparam int GATES = {len(gates)};",
        "  localparam string GATE_NAME [GATES] = " + sv_list([sv_string(gate.name) for gate in gates], 1) + ";",
        "  localparam bit GATE_EXPECT [GATES][2] = "
        + sv_table([[str(int(gate.observed.get(bit) is True)) for bit in (0, 1)] for gate in gates]) + ";",
        "  localparam string GATE_NOTE [GATES][2] = "
        + sv_table([[sv_string(gate.notes.get(bit, "")) for bit in (0, 1)] for gate in gates], 1) + ";",
        "  localparam int GATE_FIRST [GATES] = " + sv_list(first) + ";",
        "  localparam int GATE_REGISTERS [GATES] = " + sv_list([str(len(gate.registers)) for gate in gates]) + ";",
        "  localparam int GATE_STATE [PATTERNS][GATES] = "
        + sv_table([[code[state] for state in states] for _, states, _ in plans], 24) + ";",
        f"  localparam int FLOPS = {len(flops)};",
        "  localparam string FLOP_NAME [FLOPS] = " + sv_list([sv_string(name) for name in flops], 2) + ";",
        "  localparam int FLOP_CHAIN [FLOPS] = " + sv_list([str(where[name][0]) for name in flops]) + ";",
        "  localparam int FLOP_POSITION [FLOPS] = " + sv_list([str(where[name][1]) for name in flops]) + ";",
        "  localparam bit FLOP_IN_INVERTED [FLOPS] = " + sv_list([str(int(where[name][2])) for name in flops]) + ";",
        "  localparam bit FLOP_OUT_INVERTED [FLOPS] = " + sv_list([str(int(where[name][3])) for name in flops]) + ";",
        "  localparam int FLOP_LOAD [PATTERNS][FLOPS] = "
        + sv_table([[code[values.get(name)] for name in flops] for values, _, _ in plans]) + ";",
        f"  localparam int REGISTERS = {len(registers)};",
        "  localparam int REGISTER_FLOP [REGISTERS] = " + sv_list([str(index[name]) for name in registers]) + ";",
        "  localparam int REGISTER_DATA [PATTERNS][REGISTERS] = "
        + sv_table([[code[data[name]] for name in registers] for _, _, data in plans]) + ";",
        "endpackage",
        "",
        "// Probe of every gate and register",
        "module scan_capture_probe (",
        f"  output logic [{len(gates) - 1}:0] enable,",
        f"  output logic [{len(gates) - 1}:0] gated_clock,",
        f"  output logic [{len(registers) - 1}:0] data",
        ");",
    ]
    for position, gate in enumerate(gates):
        text.append(f"  assign enable[{position}] = scan_tb.dut.\\{gate.name} .GATE;")
        text.append(f"  assign gated_clock[{position}] = scan_tb.dut.\\{gate.name} .GCLK;")
    for position, name in enumerate(registers):
        text.append(f"  assign data[{position}] = scan_tb.dut.\\{name} .D;")
    text += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def command_capture(arguments):
    text, instances = read_netlist(arguments.netlist)
    chains, _, faults = trace(instances)
    for fault in faults:
        print(f"scan: capture ERROR the trace has a fault: {fault}")
    if faults:
        return 1
    try:
        gates, plans = plan_capture(text, instances, chains)
    except CaptureError as error:
        print(f"scan: capture ERROR {error}")
        return 1
    write_capture(gates, plans, chains, arguments.output)

    # Report the cones, the targets and the patterns
    for index, gate in enumerate(gates):
        print(f"scan: capture gate {gate.name}: enable cone of {len(gate.enable_cone[0])} cells "
              f"from {describe_sources(gate.enable_cone)}, {len(gate.registers)} registers behind it")
        for bit in (0, 1):
            setting = [str(plan) for plan, (_, states, _) in enumerate(plans) if states[index] == bit]
            shown = f"pattern {', '.join(setting)}" if setting else "no pattern"
            print(f"scan: capture gate {gate.name}: enable {bit} set in {shown}")
        for bit, note in sorted(gate.notes.items()):
            print(f"scan: capture gate {gate.name} cannot be exercised {('closed', 'open')[bit]}: {note}")
    for plan, (values, states, data) in enumerate(plans):
        opened = sum(1 for state in states if state == 1)
        closed = sum(1 for state in states if state == 0)
        differ = sum(1 for gate in gates for flop in gate.registers
                     if data[flop.name] is not None and flop.name in values
                     and data[flop.name] != values[flop.name])
        print(f"scan: capture pattern {plan}: {len(values)} flops set, {opened} gates open, "
              f"{closed} closed, {len(gates) - opened - closed} free, "
              f"{differ} registers loaded apart from their D input")
    testable = [gate for gate in gates if not gate.notes]
    print(f"scan: capture {len(plans)} patterns for {len(gates)} gates, "
          f"{len(testable)} of them can be exercised both ways")
    if testable:
        print(f"scan: capture bad inputs act on gate {testable[0].name}")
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


def named_gate(instances, name):
    if not name:
        raise SystemExit("scan: this bad input needs --gate")
    gate = instances.get(name)
    if gate is None or not CLOCK_GATE.match(gate.cell):
        raise SystemExit(f"scan: {name} is no clock gate of the netlist")
    return gate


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

    # Tie the gate's test enable to test_mode, the older connection, so
    # the gate stays open in capture
    elif arguments.kind == "test_mode_gate":
        gate = named_gate(instances, arguments.gate)
        pad = instances.get(TEST_MODE_PAD)
        if pad is None or "p2c" not in pad.pins:
            raise SystemExit("scan: no test_mode pad")
        current = source(gate.pins.get("SCE", ""), build_drivers(instances))
        if current is not None and current[0] is pad:
            raise SystemExit(f"scan: SCE of {gate.name} is on the test_mode net already, nothing to tie")
        text = reconnect(text, [(gate, "SCE", pad.pins["p2c"])])
        print(f"scan: SCE of {gate.name} tied to {pad.name}")

    # Tie the gate's GATE pin low, so the gate stays closed in capture
    elif arguments.kind == "closed_gate":
        gate = named_gate(instances, arguments.gate)
        text = reconnect(text, [(gate, "GATE", low)])
        print(f"scan: GATE of {gate.name} tied to {ties[0].name}")

    # Tie the gate's GATE pin high, so the gate stays open in capture
    elif arguments.kind == "open_gate":
        gate = named_gate(instances, arguments.gate)
        highs = [instance for instance in instances.values() if instance.cell == "sg13g2_tiehi"]
        if not highs:
            raise SystemExit("scan: no tie-high cell to take a net from")
        text = reconnect(text, [(gate, "GATE", highs[0].pins["L_HI"])])
        print(f"scan: GATE of {gate.name} tied to {highs[0].name}")

    # Tie the scan-out gate's test_mode input high, so the chain drives
    # its pad in functional mode
    elif arguments.kind == "open_scan_out":
        gate = instances.get(SCAN_OUT_GATE.format(arguments.chain))
        highs = [instance for instance in instances.values() if instance.cell == "sg13g2_tiehi"]
        if gate is None or "B" not in gate.pins:
            raise SystemExit(f"scan: no scan-out gate on chain {arguments.chain}")
        if not highs:
            raise SystemExit("scan: no tie-high cell to take a net from")
        text = reconnect(text, [(gate, "B", highs[0].pins["L_HI"])])
        print(f"scan: B of {gate.name} tied to {highs[0].name}")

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
    bad_parser.add_argument("kind", choices=["broken", "shortened", "test_mode_gate", "closed_gate", "open_gate",
                                                    "open_scan_out"])
    bad_parser.add_argument("netlist")
    bad_parser.add_argument("output")
    bad_parser.add_argument("--chain", type=int, default=1)
    bad_parser.add_argument("--gate", help="clock gate that the gate edits act on")

    capture_parser = commands.add_parser("capture")
    capture_parser.add_argument("netlist")
    capture_parser.add_argument("--output", required=True,
                                help="package and probe of the capture patterns for the testbench")

    arguments = parser.parse_args()
    if arguments.command == "trace":
        return command_trace(arguments)
    if arguments.command == "capture":
        return command_capture(arguments)
    return command_bad(arguments)


if __name__ == "__main__":
    sys.exit(main())
