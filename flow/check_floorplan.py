#!/usr/bin/env python3
"""Floorplan and scan checks on the saved DEFs of the layout flow."""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

ORIENT_DEF = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}


# Settings, plain `set name value` lines of the flow's Tcl files

def tcl_words(text):
    """Split a Tcl list into its words, keeping braced words whole."""
    words, index = [], 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth, start = 1, index + 1
            index += 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
            words.append(text[start:index - 1])
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def substitute(value, variables):
    value = re.sub(r"\$::env\((\w+)\)", lambda m: os.environ.get(m.group(1), ""), value)
    return re.sub(r"\$(\w+)", lambda m: variables.get(m.group(1), m.group(0)), value)


def read_settings(paths):
    variables = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"\\\n\s*", " ", text)
        statements, buffer, depth = [], "", 0
        for line in text.splitlines():
            if not buffer and line.lstrip().startswith("#"):
                continue
            buffer += line + "\n"
            depth += line.count("{") - line.count("}")
            if depth <= 0:
                statements.append(buffer.strip())
                buffer, depth = "", 0
        for statement in statements:
            match = re.match(r"(set|lappend)\s+(\w+)\s+(.*)$", statement, re.S)
            if not match:
                continue
            command, name, value = match.groups()
            value = value.strip()
            if command == "lappend":
                words = [substitute(word, variables) for word in tcl_words(value)]
                words = [f"{{{word}}}" if re.search(r"\s", word) else word for word in words]
                variables[name] = " ".join([variables.get(name, ""), *words]).strip()
                continue
            if value.startswith("[list") and value.endswith("]"):
                value = " ".join(tcl_words(value[5:-1]))
            elif value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            variables[name] = substitute(value, variables)
    return variables


def settings_files(folder, die_folder=None, override=None):
    """The settings files in the order that the flow sources them: every
    file of the folder, then the die's files of the same names, then the
    override."""
    files = sorted(Path(folder).glob("*.tcl"))
    if die_folder:
        files += [Path(die_folder) / path.name for path in list(files)
                  if (Path(die_folder) / path.name).is_file()]
    if override:
        files.append(Path(override))
    return files


def number(settings, name):
    return float(settings[name])


# Size and class of every LEF master

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": None, "size": (0.0, 0.0)}
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = words[1].rstrip(";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# Die, rows, components, pins and net connections of a DEF

def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                           text, re.M):
        x, y, count, _, step = (int(value) for value in row.groups()[1:6])
        design["rows"].append((x / units, y / units, (x + count * step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        component = {"master": master, "status": None}
        if placed:
            component.update(status=placed.group(1), x=int(placed.group(2)) / units,
                             y=int(placed.group(3)) / units, orient=placed.group(4))
        design["components"][unescape(name)] = component
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)\s+\+ NET (\S+)", entry)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
            if match and placed:
                design["pins"][unescape(match.group(1))] = {
                    "net": unescape(match.group(2)),
                    "x": int(placed.group(1)) / units, "y": int(placed.group(2)) / units}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            terminals = [(unescape(inst), pin) for inst, pin
                         in re.findall(r"\(\s+(\S+)\s+(\S+)\s+\)", entry)]
            design["nets"][unescape(match.group(1))] = terminals
    return design


def box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def core_box(design, row_height):
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + row_height)


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, faults, detail=""):
        if faults:
            self.failed += 1
            print(f"FAIL {name}: {len(faults)} fault(s)")
            for fault in faults[:10]:
                print(f"     {fault}")
        else:
            self.passed += 1
            print(f"PASS {name}{': ' + detail if detail else ''}")


def check_outline(check, settings, design):
    frozen_die = [float(value) for value in tcl_words(settings["die_box"])]
    frozen_core = [float(value) for value in tcl_words(settings["core_box"])]
    die = list(design["die"])
    core = list(core_box(design, number(settings, "row_height")))
    faults = []
    for name, found, frozen in (("die", die, frozen_die), ("core", core, frozen_core)):
        if any(abs(a - b) > 1e-3 for a, b in zip(found, frozen)):
            faults.append(f"{name} ({', '.join(f'{v:g}' for v in found)}), "
                          f"frozen ({', '.join(f'{v:g}' for v in frozen)})")
    check.report("frozen outline", faults,
                 f"die {die[2] - die[0]:g} x {die[3] - die[1]:g} um, "
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")


def check_utilization(check, settings, design, masters):
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "CORE":
            cells += area
        elif master["class"] == "BLOCK":
            macros += area
    x0, y0, x1, y1 = core_box(design, number(settings, "row_height"))
    utilization = (cells + macros) / ((x1 - x0) * (y1 - y0))
    target = number(settings, "core_utilization")
    tolerance = number(settings, "utilization_tolerance")
    faults = []
    if abs(utilization - target) > tolerance:
        faults.append(f"utilization {utilization:.3f}, target {target:.3f} +- {tolerance:.3f}")
    check.report("utilization at the floorplan", faults,
                 f"{100 * utilization:.1f}% of {(x1 - x0) * (y1 - y0) / 1e6:.3f} mm2 "
                 f"({cells / 1e6:.3f} mm2 of cells, {macros / 1e6:.3f} mm2 of SRAMs)")


def lane_roles(settings):
    """The SRAM roles that each lane holds. A die whose settings name a bank
    pattern holds its coefficient memory as banks instead of one macro."""
    if "macro_pattern_bank" in settings:
        return ("bank", "list", "stream")
    return ("coef", "list", "stream")


def macro_roles(settings, design, masters):
    """Role of every SRAM with its place in the plan: (lane,) for a lane's
    memory, (lane, bank) for a coefficient bank, () for the table."""
    roles = {}
    for name, component in design["components"].items():
        if masters.get(component["master"], {}).get("class") != "BLOCK":
            continue
        for role in (*lane_roles(settings), "table"):
            match = re.search(settings[f"macro_pattern_{role}"], name)
            if match:
                roles[name] = (role, tuple(int(group) for group in match.groups()))
    return roles


def expected_orient(settings, role, key):
    """Orientation that the plan gives a macro, None for a bank it lacks"""
    if role == "bank":
        orients = tcl_words(settings["orient_bank"])
        return orients[key[1]] if key[1] < len(orients) else None
    return settings[f"orient_{role}"]


def check_macros(check, settings, design, masters, halo):
    roles = macro_roles(settings, design, masters)
    core = core_box(design, number(settings, "row_height"))
    blocks = {name: box(component, masters) for name, component in design["components"].items()
              if masters.get(component["master"], {}).get("class") == "BLOCK"}

    faults = [f"{name} has no role in the floorplan" for name in blocks if name not in roles]
    for name, (role, key) in roles.items():
        orient = expected_orient(settings, role, key)
        if orient is None:
            continue
        expected = ORIENT_DEF[orient]
        actual = design["components"][name]["orient"]
        if actual != expected:
            faults.append(f"{name} is {actual}, expected {expected} ({orient})")
    lanes = int(number(settings, "lane_count"))
    banks = len(tcl_words(settings.get("orient_bank", "")))
    counts = {role: lanes for role in lane_roles(settings)}
    counts["table"] = 1
    if "bank" in counts:
        counts["bank"] = lanes * banks
    for role, count in counts.items():
        found = sum(1 for value, _ in roles.values() if value == role)
        if found != count:
            faults.append(f"{found} {role} macros, expected {count}")

    # each lane's banks once each
    if "bank" in counts:
        places = [key for role, key in roles.values() if role == "bank"]
        for lane in range(lanes):
            for bank in range(banks):
                if places.count((lane, bank)) != 1:
                    faults.append(f"lane {lane} has {places.count((lane, bank))} macros of bank {bank}")
        faults += [f"bank {bank} of lane {lane} is outside the plan" for lane, bank in places
                   if lane >= lanes or bank >= banks]
    detail = f"{len(roles)} macros"
    if "bank" in counts:
        detail += f", {counts['bank']} coefficient banks"
    check.report("macro orientations", faults, detail)

    faults = []
    for name, rect in blocks.items():
        keepout = grow(rect, halo)
        if keepout[0] < core[0] - 1e-6 or keepout[1] < core[1] - 1e-6 \
                or keepout[2] > core[2] + 1e-6 or keepout[3] > core[3] + 1e-6:
            faults.append(f"{name}: halo leaves the core")
        for other, other_rect in blocks.items():
            if other != name and overlaps(keepout, other_rect):
                faults.append(f"{other} lies in the halo of {name}")
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"] != "CORE" or component["status"] is None:
            continue
        cell = box(component, masters)
        for block, rect in blocks.items():
            if overlaps(cell, grow(rect, halo)):
                faults.append(f"cell {name} lies in the halo of {block}")
    check.report("macro halos", faults, f"{halo:g} um kept clear around {len(blocks)} macros")


def check_pins(check, settings, design, masters):
    core = core_box(design, number(settings, "row_height"))
    die = design["die"]

    def side_of(x, y):
        if x < core[0]:
            return "west"
        if x > core[2]:
            return "east"
        if y > core[3]:
            return "north"
        if y < core[1]:
            return "south"
        return "core"

    faults = []
    pad_side = {}
    for side in ("west", "east", "north", "south"):
        names = tcl_words(settings[f"pads_{side}"])
        along = []
        for name in names:
            component = design["components"].get(name)
            if component is None or component["status"] is None:
                faults.append(f"pad {name} is missing or unplaced")
                continue
            x0, y0, x1, y1 = box(component, masters)
            actual = side_of((x0 + x1) / 2, (y0 + y1) / 2)
            pad_side[name] = actual
            if actual != side:
                faults.append(f"pad {name} is on the {actual} edge, expected {side}")
            along.append((y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2)
        if along != sorted(along):
            faults.append(f"pads of the {side} edge are out of order")

    for port, pin in design["pins"].items():
        pads = [inst for inst, name in design["nets"].get(pin["net"], ()) if name == "pad"]
        if not pads:
            continue
        side = side_of(pin["x"], pin["y"])
        if pads[0] in pad_side and side != pad_side[pads[0]]:
            faults.append(f"port {port} is on the {side} edge, its pad {pads[0]} on the {pad_side[pads[0]]}")
        if not (0 <= pin["x"] <= die[2] and 0 <= pin["y"] <= die[3]):
            faults.append(f"port {port} lies outside the die")
    check.report("pin sides", faults, f"{len(pad_side)} pads, {len(design['pins'])} ports")


def check_scan(check, settings, design):
    words = tcl_words(settings["scan_twins"])
    scan_masters = set(words[1::2])
    data_pin = settings["scan_data_pin"]
    first_stage = re.compile(settings["sync_first_stage_pattern"])
    loads = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            loads.setdefault((inst, pin), net)
    components = design["components"]

    def next_nets(net, seen):
        """The nets that a chain hop reaches through the buffers and
        inverter pairs that repair put in, with the inversions to each."""
        stack, result = [(net, 0)], []
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            result.append((current, inversions))
            for inst, pin in design["nets"].get(current, ()):
                master = components.get(inst, {}).get("master", "")
                if pin != "A":
                    continue
                if re.match(r"sg13g2_(buf|dlygate)", master) and loads.get((inst, "X")):
                    stack.append((loads[(inst, "X")], inversions))
                elif re.match(r"sg13g2_inv_", master) and loads.get((inst, "Y")):
                    stack.append((loads[(inst, "Y")], inversions + 1))
        return result

    chains = int(number(settings, "scan_chain_count"))
    scan_in = tcl_words(settings["scan_in_pads"])
    scan_out = tcl_words(settings["scan_out_pads"])
    out_gates = tcl_words(settings["scan_out_gates"])
    out_gate_pin = settings["scan_out_gate_pin"]
    faults, lengths, stitched, inverting = [], [], set(), 0
    for chain in range(chains):
        net = loads.get((scan_in[chain], "p2c"))
        length, last, seen = 0, None, set()
        while net is not None:
            nets = next_nets(net, seen)
            heads = [(inst, parity) for current, parity in nets
                     for inst, pin in design["nets"].get(current, ())
                     if pin == data_pin and components.get(inst, {}).get("master") in scan_masters]
            ends = [(inst, parity) for current, parity in nets
                    for inst, pin in design["nets"].get(current, ())
                    if (pin == "c2p" and inst in scan_out) or (pin == out_gate_pin and inst in out_gates)]
            if len(heads) + len(ends) != 1:
                faults.append(f"chain {chain}: after {length} flops the chain has "
                              f"{len(heads)} next flops and {len(ends)} scan outputs")
                break
            if ends:
                # The chain must end on its scan-out gate, which drives its
                # pad, straight or through buffers that repair put in
                pad_parities = [parity for current, parity in
                                next_nets(loads.get((out_gates[chain], "X")), set())
                                for inst, pin in design["nets"].get(current, ())
                                if (inst, pin) == (scan_out[chain], "c2p")]
                if ends[0][0] != out_gates[chain]:
                    faults.append(f"chain {chain} ends at {ends[0][0]}, not {out_gates[chain]}")
                elif pad_parities != [0]:
                    faults.append(f"chain {chain}: {out_gates[chain]} does not drive {scan_out[chain]}")
                inverting += ends[0][1] % 2
                break
            last, parity = heads[0]
            inverting += parity % 2
            if last in stitched:
                faults.append(f"chain {chain} loops at {last}")
                break
            stitched.add(last)
            length += 1
            net = loads.get((last, "Q"))
        else:
            faults.append(f"chain {chain} stops after {length} flops")
        if last and first_stage.search(last):
            faults.append(f"chain {chain} ends on synchronizer first stage {last}")
        lengths.append(length)
    flops = [name for name, component in components.items() if component["master"] in scan_masters]
    missing = [name for name in flops if name not in stitched]
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    if lengths and max(lengths) - min(lengths) > 1:
        faults.append(f"chain lengths {lengths} differ by more than one flop")
    check.report("scan chains", faults, "/".join(str(length) for length in lengths)
                 + f" flops, {inverting} inverting hops")


def check_layers(check, settings, limits):
    faults = []
    low, high = settings["signal_layer_min"], settings["signal_layer_max"]
    if low != "Metal1":
        faults.append(f"lowest signal layer {low}, expected Metal1")
    top = limits.get("routing", {}).get("top_layer")
    if high != top:
        faults.append(f"highest signal layer {high}, the limits allow {top}")
    supply_top = limits.get("routing", {}).get("top_supply_layer")
    if settings["supply_layers"].split()[-1] != supply_top:
        faults.append(f"supply layers {settings['supply_layers']} do not end at {supply_top}")
    check.report("routing layers", faults, f"signals {low} to {high}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF saved after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF saved after placement")
    parser.add_argument("--settings", required=True, help="folder of the flow's settings")
    parser.add_argument("--die-settings", help="folder of the die's settings, read after the others")
    parser.add_argument("--override", help="Tcl file of settings read last")
    parser.add_argument("--plan", help="figures the floorplan stage recorded")
    parser.add_argument("--limits", required=True, help="the block's limits file")
    arguments = parser.parse_args()

    settings = read_settings(settings_files(arguments.settings, arguments.die_settings, arguments.override))
    plan = read_settings([arguments.plan]) if arguments.plan else {}
    lefs = tcl_words(settings["cell_lefs"])
    masters = read_lef_masters(lefs)
    limits = tomllib.loads(Path(arguments.limits).read_text())
    halo = float(plan.get("plan_halo_used", settings["macro_halo_min"]))

    check = Checker()
    print(f"check_floorplan: reading {arguments.floorplan}")
    floorplan = read_def(arguments.floorplan)
    check_outline(check, settings, floorplan)
    check_utilization(check, settings, floorplan, masters)
    print(f"check_floorplan: reading {arguments.placed}")
    placed = read_def(arguments.placed)
    check_macros(check, settings, placed, masters, halo)
    check_pins(check, settings, placed, masters)
    check_scan(check, settings, placed)
    check_layers(check, settings, limits)
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
