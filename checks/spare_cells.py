#!/usr/bin/env python3
"""Spare cells of a layout against the plan in the flow's settings."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from check_floorplan import Checker, box, read_lef_masters, read_settings, settings_files, tcl_words  # noqa: E402

REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
PHYSICAL = re.compile(r"^(sg13g2_(fill_\d+|decap_\d+|Filler\d+|Corner|IOPad\w+)|bondpad_\w+)$")
SPARE = re.compile(r"^spare_([a-z0-9]+)_(\d+)_(\w+)_(\d+)$")
TIE = re.compile(r"^spare_([a-z0-9]+)_(\d+)_tie_(\d+)$")
OUTPUT_PINS = {"Y", "X", "Q", "GCLK", "L_LO", "L_HI", "p2c"}

# Cells that a clock passes through on its way from the pad: input and
# output pin
CLOCK_PASS = [(re.compile(r"^sg13g2_buf_\d+$"), "A", "X")]
GATE_OUTPUT = "GCLK"


def unescape(name):
    return name.replace("\\", "")


def read_layout(path):
    """Components with their places, each net's pins, and the units, from a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not placed:
            raise ValueError(f"{path}: component {name} is not placed")
        components[unescape(name)] = {"master": master, "x": int(placed.group(2)) / units,
                                      "y": int(placed.group(3)) / units, "orient": placed.group(4)}
    pins = {}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    for entry in section.group(1).split(";\n"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        net = unescape(match.group(1))
        head = re.split(r"\s\+\s", match.group(2), maxsplit=1)[0]
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[net] = terminals
        for terminal in terminals:
            pins[terminal] = net
    return components, nets, pins, units


def centre(component, masters):
    width, height = masters[component["master"]]["size"]
    return component["x"] + width / 2, component["y"] + height / 2


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class RouteGrid:
    """Square cells over the core, blocked where a cell's centre lies on a
    macro or its halo, as flow/spares.tcl lays them out. Routes step
    between free neighbours."""

    def __init__(self, core, pitch, keepouts, units):
        self.units = units
        self.pitch = round(pitch * units)
        self.x0, self.y0 = round(core[0] * units), round(core[1] * units)
        width, height = round(core[2] * units) - self.x0, round(core[3] * units) - self.y0
        self.columns = -(-width // self.pitch)
        self.rows = -(-height // self.pitch)
        self.blocked = bytearray(self.columns * self.rows)
        for keepout in keepouts:
            x0, y0, x1, y1 = (round(value * units) for value in keepout)
            for column in range(max(0, (x0 - self.x0) // self.pitch),
                                min(self.columns, (x1 - self.x0) // self.pitch + 1)):
                x = self.x0 + (column * 2 + 1) * self.pitch // 2
                if not x0 < x < x1:
                    continue
                for row in range(max(0, (y0 - self.y0) // self.pitch),
                                 min(self.rows, (y1 - self.y0) // self.pitch + 1)):
                    y = self.y0 + (row * 2 + 1) * self.pitch // 2
                    if y0 < y < y1:
                        self.blocked[row * self.columns + column] = 1

    def cell(self, point):
        """The cell of a point, or the nearest free one where that is blocked."""
        x, y = (round(value * self.units) for value in point)
        column = min(self.columns - 1, max(0, (x - self.x0) // self.pitch))
        row = min(self.rows - 1, max(0, (y - self.y0) // self.pitch))
        for reach in range(self.columns + self.rows + 1):
            for dx in range(-reach, reach + 1):
                dy = reach - abs(dx)
                for step in sorted({dy, -dy}):
                    c, r = column + dx, row + step
                    if 0 <= c < self.columns and 0 <= r < self.rows and not self.blocked[r * self.columns + c]:
                        return r * self.columns + c
        raise ValueError(f"no free route cell near ({point[0]:.1f}, {point[1]:.1f})")

    def steps(self, sources):
        """Steps from the nearest source cell to every cell, -1 where no route reaches."""
        steps = [-1] * len(self.blocked)
        queue = deque()
        for cell in sources:
            steps[cell] = 0
            queue.append(cell)
        columns, total, blocked = self.columns, len(self.blocked), self.blocked
        while queue:
            cell = queue.popleft()
            following = steps[cell] + 1
            column = cell % columns
            for neighbour in (cell - columns, cell + columns,
                              cell - 1 if column > 0 else -1, cell + 1 if column < columns - 1 else -1):
                if 0 <= neighbour < total and steps[neighbour] < 0 and not blocked[neighbour]:
                    steps[neighbour] = following
                    queue.append(neighbour)
        return steps


def clock_source(net, nets, pins, components):
    """Follow a net back through clock buffers to the pin that drives it."""
    seen = set()
    while net in nets and net not in seen:
        seen.add(net)
        drivers = [(inst, pin) for inst, pin in nets[net] if pin in OUTPUT_PINS]
        if len(drivers) != 1:
            return None
        inst, pin = drivers[0]
        master = components.get(inst, {}).get("master", "")
        passing = [entry for entry in CLOCK_PASS if entry[0].match(master) and entry[2] == pin]
        if not passing:
            return inst, pin
        net = pins.get((inst, passing[0][1]))
    return None


def clock_loads(net, nets, pins, components):
    """Pins that a net reaches through clock buffers."""
    found = []
    pending = [net] if net else []
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in nets:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if pin in OUTPUT_PINS:
                continue
            master = components.get(inst, {}).get("master", "")
            passing = [entry for entry in CLOCK_PASS if entry[0].match(master) and entry[1] == pin]
            if passing:
                pending.append(pins.get((inst, passing[0][2])))
            else:
                found.append((inst, pin))
    return found


def in_unit(name, unit):
    """Whether a register belongs to a unit below u_core, or matches a pattern with *."""
    if "*" in unit:
        return fnmatch.fnmatchcase(name, f"u_core.{unit}")
    return name.startswith(f"u_core.{unit}.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True, help="folder of the flow's settings")
    parser.add_argument("--die-settings", help="folder of the die's settings, read after the others")
    parser.add_argument("--override", help="Tcl file of settings read last")
    parser.add_argument("--taken", help="spare cells that an ECO took, one name a line")
    parser.add_argument("--liberty", help="Liberty file for the spares' leakage")
    parser.add_argument("--plan", help="figures the floorplan stage recorded, for the halo it used")
    arguments = parser.parse_args()

    settings = read_settings(settings_files(arguments.settings, arguments.die_settings, arguments.override))
    masters = read_lef_masters(tcl_words(settings["cell_lefs"]))
    mix = dict(zip(tcl_words(settings["spare_cluster_cells"])[0::2],
                   (int(count) for count in tcl_words(settings["spare_cluster_cells"])[1::2])))
    kinds = {re.sub(r"^sg13g2_(.*)_\d+$", r"\1", master): master for master in mix}
    words = tcl_words(settings["spare_groups"])
    groups = {words[index]: (tcl_words(words[index + 1]), int(words[index + 2]))
              for index in range(0, len(words), 3)}
    reach = float(settings["spare_reach_um"])
    radius = float(settings["spare_cluster_radius_um"])
    share_min = float(settings["spare_share_min_pct"])
    tie_cell = settings["spare_tie_cell"]
    tie_fanout = int(settings["spare_tie_fanout"])
    clock_pin = settings["spare_clock_pin"]
    clock_pad = settings["clock_pad"]
    gate_kinds = {kind for kind, master in kinds.items() if master in tcl_words(settings["clock_gate_masters"])}
    flop_kinds = {kind for kind, master in kinds.items() if REGISTER.match(master)}
    if len(gate_kinds) != 1 or not flop_kinds:
        raise ValueError(f"the cluster mix needs one clock gate and its flops, has gates {sorted(gate_kinds)} "
                         f"and flops {sorted(flop_kinds)}")
    gate_kind = gate_kinds.pop()
    halo = float(settings["macro_halo"])
    if arguments.plan:
        halo = float(read_settings([arguments.plan])["plan_halo_used"])
    grid_pitch = float(settings["spare_reach_grid_um"])
    core = [float(value) for value in tcl_words(settings["core_box"])]
    taken = set()
    if arguments.taken:
        taken = {line.split()[0] for line in Path(arguments.taken).read_text().splitlines()
                 if line.strip() and not line.startswith("#")}

    print(f"spares: reading {arguments.layout}")
    components, nets, pins, def_units = read_layout(arguments.layout)
    check = Checker()

    # clusters by name
    clusters = defaultdict(list)
    ties = defaultdict(list)
    faults = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        spare = SPARE.match(name)
        tie = TIE.match(name)
        if tie:
            ties[(tie.group(1), int(tie.group(2)))].append(name)
            if component["master"] != tie_cell:
                faults.append(f"{name} is {component['master']}, not {tie_cell}")
        elif spare and spare.group(3) in kinds:
            if kinds[spare.group(3)] != component["master"]:
                faults.append(f"{name} is {component['master']}, not {kinds[spare.group(3)]}")
            clusters[(spare.group(1), int(spare.group(2)))].append(name)
        else:
            faults.append(f"{name} follows no spare naming")
    for name in taken:
        if name not in components:
            faults.append(f"taken spare {name} is not in the layout")
    check.report("spare names", faults, f"{sum(len(cells) for cells in clusters.values())} spares, "
                 f"{sum(len(cells) for cells in ties.values())} tie cells")

    # counts and mix of each cluster, and its cells close together
    faults = []
    complete = {}
    for group, (units, count) in groups.items():
        found = sorted(index for key_group, index in clusters if key_group == group)
        if found != list(range(count)):
            faults.append(f"{group}: clusters {found}, planned {count}")
        for index in found:
            cells = clusters[(group, index)]
            held = defaultdict(int)
            for name in cells:
                held[components[name]["master"]] += 1
            short = {master: need - held[master] for master, need in mix.items() if held[master] < need}
            if short:
                faults.append(f"{group} {index}: short of {short}")
            points = [centre(components[name], masters) for name in cells]
            middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            spread = max(manhattan(point, middle) for point in points)
            if spread > radius:
                faults.append(f"{group} {index}: a cell lies {spread:.0f} um from the cluster's centre, "
                              f"over {radius:.0f} um")
            if not short:
                complete[(group, index)] = middle
    for group in {key[0] for key in clusters} - set(groups):
        faults.append(f"clusters of group {group}, which the plan lacks")
    check.report("cluster count and mix", faults,
                 ", ".join(f"{group} {groups[group][1]}" for group in groups) + f" ({len(complete)} clusters)")

    # each cluster among the registers of its own units
    registers = {name: centre(component, masters) for name, component in components.items()
                 if REGISTER.match(component["master"]) and not name.startswith("spare_")}
    group_registers = {group: [point for name, point in registers.items()
                               if any(in_unit(name, unit) for unit in units)]
                       for group, (units, _) in groups.items()}
    faults = []
    for (group, index), middle in sorted(complete.items()):
        units = groups[group][0]
        own = group_registers[group]
        if not own:
            faults.append(f"{group}: no registers of {units}")
            continue
        xs = [x for x, _ in own]
        ys = [y for _, y in own]
        if not (min(xs) - radius <= middle[0] <= max(xs) + radius
                and min(ys) - radius <= middle[1] <= max(ys) + radius):
            faults.append(f"{group} {index} at ({middle[0]:.0f}, {middle[1]:.0f}) lies outside its registers' "
                          f"box ({min(xs):.0f}, {min(ys):.0f}) to ({max(xs):.0f}, {max(ys):.0f}), "
                          f"widened by {radius:.0f} um")
    check.report("clusters by unit", faults)

    # reach by route below Metal5, around the macros and their halos, from
    # every register of the core to the nearest cell of a complete cluster
    keepouts = [tuple(value + shift for value, shift in zip(box(component, masters), (-halo, -halo, halo, halo)))
                for component in components.values()
                if masters.get(component["master"], {}).get("class") == "BLOCK"]
    grid = RouteGrid(core, grid_pitch, keepouts, def_units)
    print(f"spares: route grid of {grid.columns} x {grid.rows} cells of {grid_pitch:g} um, "
          f"{len(keepouts)} macros with halos of {halo:g} um")
    faults = []
    worst = 0.0
    worst_name = ""
    route = {}
    if not complete:
        faults.append("no complete cluster")
    else:
        steps = grid.steps({grid.cell(centre(components[name], masters))
                            for key in complete for name in clusters[key]})
        for name, point in registers.items():
            count = steps[grid.cell(point)]
            route[name] = count * grid_pitch if count >= 0 else float("inf")
            if route[name] > worst:
                worst, worst_name = route[name], name
            if route[name] > reach:
                faults.append(f"{name} at ({point[0]:.0f}, {point[1]:.0f}) is {route[name]:.0f} um by route "
                              f"from the nearest complete cluster")
    where = f" at ({registers[worst_name][0]:.0f}, {registers[worst_name][1]:.0f})" if worst_name else ""
    check.report("reach", faults, f"{len(registers)} registers, worst {worst:.0f} um by route ({worst_name}{where}), "
                 f"limit {reach:.0f} um")
    if complete:
        print(f"     {'group':10s} {'clusters':>8s} {'registers':>9s} {'worst um':>8s}")
        for group, (units_of_group, count) in groups.items():
            own = [name for name in registers
                   if any(name.startswith(f"u_core.{unit}.") for unit in units_of_group)]
            worst_own = max((route[name] for name in own), default=0.0)
            print(f"     {group:10s} {count:8d} {len(own):9d} {worst_own:8.0f}")

    # inputs on tie cells, outputs open, tie fanout
    faults = []
    spare_cells = [name for cells in clusters.values() for name in cells]
    spare_set = set(spare_cells)
    cell_pins = defaultdict(dict)
    for (inst, pin), net in pins.items():
        if inst in spare_set:
            cell_pins[inst][pin] = net
    expected_inputs = {"inv": 1, "nand2": 2, "nor2": 2, "and2": 2, "or2": 2, "a21oi": 3, "o21ai": 3,
                       "xor2": 2, "xnor2": 2, "mux2": 3, "buf": 1, "dfrbpq": 2, "slgcp": 2}
    tie_loads = defaultdict(int)
    for name in spare_cells:
        if name in taken:
            continue
        kind = SPARE.match(name).group(3)
        clocked = kind == gate_kind or kind in flop_kinds
        inputs = 0
        for pin, net in sorted(cell_pins[name].items()):
            if clocked and pin in (clock_pin, GATE_OUTPUT):
                continue
            if pin in OUTPUT_PINS:
                others = [terminal for terminal in nets[net] if terminal != (name, pin)]
                if others:
                    faults.append(f"{name}/{pin} drives {others[0][0]}/{others[0][1]}")
                continue
            inputs += 1
            drivers = [terminal for terminal in nets[net]
                       if terminal[0] in components and components[terminal[0]]["master"] == tie_cell]
            loads = [terminal for terminal in nets[net] if terminal[0] not in spare_set and terminal not in drivers]
            if not drivers or not TIE.match(drivers[0][0]):
                faults.append(f"{name}/{pin} is on {net}, not on a spare tie cell")
            elif loads:
                faults.append(f"{name}/{pin} shares {net} with {loads[0][0]}/{loads[0][1]}")
            else:
                tie_loads[drivers[0][0]] += 1
        if inputs != expected_inputs.get(kind, -1):
            faults.append(f"{name} has {inputs} tied inputs, {expected_inputs.get(kind, '?')} expected")
    for tie, loads in tie_loads.items():
        if loads > tie_fanout:
            faults.append(f"{tie} drives {loads} inputs, over {tie_fanout}")
    check.report("tie-offs", faults, f"{sum(tie_loads.values())} inputs on {len(tie_loads)} tie cells, "
                 f"{len(taken)} spares taken")

    # each cluster's gate on the core clock, and its flops alone behind it
    faults = []
    gated = 0
    for (group, index), cells in sorted(clusters.items()):
        gate = f"spare_{group}_{index}_{gate_kind}_0"
        if gate not in spare_set:
            continue
        if gate not in taken:
            net = cell_pins[gate].get(clock_pin)
            source = clock_source(net, nets, pins, components) if net else None
            if source != (clock_pad, "p2c"):
                faults.append(f"{gate}/{clock_pin} is on {net or 'no net'}, which the core clock from "
                              f"{clock_pad} does not reach")
        flops = [name for name in cells if SPARE.match(name).group(3) in flop_kinds]
        for name in flops:
            if name in taken:
                continue
            net = cell_pins[name].get(clock_pin)
            source = clock_source(net, nets, pins, components) if net else None
            if source != (gate, GATE_OUTPUT):
                driver = f", driven by {source[0]}/{source[1]}" if source else ""
                faults.append(f"{name}/{clock_pin} is on {net or 'no net'}{driver}, not behind {gate}/{GATE_OUTPUT}")
            else:
                gated += 1
        for inst, pin in clock_loads(cell_pins[gate].get(GATE_OUTPUT), nets, pins, components):
            if inst not in flops or pin != clock_pin:
                faults.append(f"{gate}/{GATE_OUTPUT} clocks {inst}/{pin}, which is no spare flop of its cluster")
    check.report("spare clocks", faults, f"{gated} spare flops behind the clock gates of their clusters")

    # share of the placed cells, area and leakage
    placed = [component for component in components.values()
              if not PHYSICAL.match(component["master"]) and component["master"] in masters
              and masters[component["master"]]["class"] == "CORE"]
    share = 100.0 * len(spare_cells) / len(placed) if placed else 0.0
    faults = [] if share >= share_min else [f"{share:.2f}% of {len(placed)} placed cells, under {share_min}%"]
    area = sum(masters[components[name]["master"]]["size"][0] * masters[components[name]["master"]]["size"][1]
               for name in spare_cells)
    tie_area = sum(masters[tie_cell]["size"][0] * masters[tie_cell]["size"][1] for cells in ties.values()
                   for _ in cells)
    detail = f"{len(spare_cells)} of {len(placed)} placed cells ({share:.2f}%), {area:.0f} um2 and ties {tie_area:.0f} um2"
    if arguments.liberty:
        leakage = read_leakage(arguments.liberty)
        total = sum(leakage[components[name]["master"]] for name in spare_cells)
        total += sum(leakage[tie_cell] for cells in ties.values() for _ in cells)
        detail += f", leakage {total / 1000:.2f} nW ({Path(arguments.liberty).name})"
    check.report("share", faults, detail)

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


def read_leakage(path):
    """cell_leakage_power of each cell, in the library's unit (pW here)."""
    leakage = {}
    text = Path(path).read_text()
    unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?', text)
    if not unit or unit.group(1) != "1pW":
        raise ValueError(f"{path}: leakage unit {unit.group(1) if unit else 'missing'}, 1pW expected")
    parts = re.split(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text)
    for name, body in zip(parts[1::2], parts[2::2]):
        value = re.search(r'cell_leakage_power\s*:\s*([\d.eE+-]+)', body)
        if value:
            leakage[name] = float(value.group(1))
    return leakage


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"spares: FAIL {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
