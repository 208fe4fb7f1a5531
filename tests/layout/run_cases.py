#!/usr/bin/env python3
"""Bad inputs for the finishing scripts and the layout checks"""

import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "checks"))
sys.path.insert(0, str(ROOT / "flow"))
from check_floorplan import read_settings, settings_files, tcl_words  # noqa: E402
from tm2_spacing import drawing_layer  # noqa: E402


def setting(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"cases: FAIL {name} is not set; run make check-layout-bad")
    return value


WORK = Path(setting("CASES_DIR"))
PAD_DEF = Path(setting("PAD_DEF"))
PLATFORM = Path(setting("PLATFORM"))
KIT = Path(setting("KIT"))
PYTHON = setting("KLAYOUT_PYTHON")
SEAL_RING = setting("SEAL_RING")
BUS_TIMING = setting("BUS_TIMING")
SPARE_DEF = Path(setting("SPARE_DEF"))
SPARE_SETTINGS = shlex.split(setting("SPARE_SETTINGS"))
TOP = setting("FINISH_TOP")
LAYER_MAP = KIT / "libs.tech/klayout/tech/sg13g2.map"
PAD_LEFS = ["--lef", str(PLATFORM / "lef/sg13g2_io.lef"), "--lef", str(PLATFORM / "lef/bondpad_70x70.lef")]
PAD_PLAN = [word for path in setting("PAD_PLAN").split() for word in ("--plan", path)]


def run(command, env=None):
    shell = isinstance(command, str)
    result = subprocess.run(command, cwd=ROOT, shell=shell, capture_output=True, text=True,
                            env={**os.environ, **(env or {})}, timeout=900)
    return result.returncode, result.stdout + result.stderr


# TopMetal2 test layouts

def tm2_gds(path, pairs, layer):
    """Pairs of parallel lines: width of each, gap between them, common run (um)."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    index = layout.layer(*layer)
    y = 0.0
    for width, gap, run_length in pairs:
        top.shapes(index).insert(db.DBox(0, y, 200, y + width))
        top.shapes(index).insert(db.DBox(0, y + width + gap, run_length, y + 2 * width + gap))
        y += 2 * width + gap + 40
    layout.write(str(path))
    return path


def tm2_cases():
    top_metal2 = drawing_layer(str(LAYER_MAP), "TopMetal2")
    metal1 = drawing_layer(str(LAYER_MAP), "Metal1")
    check = [PYTHON, "checks/tm2_spacing.py", "--map", str(LAYER_MAP)]
    close = tm2_gds(WORK / "tm2_close.gds", [(10.0, 3.0, 100.0)], top_metal2)
    clean = tm2_gds(WORK / "tm2_clean.gds", [(10.0, 5.0, 100.0), (10.0, 3.0, 40.0), (5.0, 3.0, 200.0)],
                    top_metal2)
    no_layer = tm2_gds(WORK / "tm2_no_layer.gds", [(10.0, 3.0, 100.0)], metal1)
    garbage = WORK / "tm2_garbage.gds"
    garbage.write_text("not a stream file\n")
    return [
        ("two 10 um TopMetal2 lines 3 um apart over 100 um", check + [str(close)], True, "TM2.bR"),
        ("TopMetal2 lines at 5 um, over 40 um, or 5 um wide", check + [str(clean)], False, "PASS"),
        ("a layout without TopMetal2", check + [str(no_layer)], True, "no TopMetal2"),
        ("a file that is no GDS", check + [str(garbage)], True, "cannot read"),
    ]


# Pad list cases: edits of the placed DEF

def edit_components(text, edit):
    """Apply edit(name, line) to each COMPONENTS line; it returns the new line or None."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    lines, kept = text[start:end].split("\n"), []
    for line in lines:
        match = re.match(r"\s+- (\S+) ", line)
        new = edit(match.group(1).replace("\\", ""), line) if match else line
        if new is not None:
            kept.append(new)
    return text[:start] + "\n".join(kept) + text[end:]


def pad_cases():
    text = PAD_DEF.read_text()
    check = [PYTHON, "checks/pad_list.py", *PAD_LEFS, *PAD_PLAN, "--def"]

    removed = WORK / "pads_bond_pad_removed.def"
    removed.write_text(edit_components(text, lambda name, line: None if name == "IO_BOND_u_pad_clk" else line))

    missing = WORK / "pads_port_without_pad.def"
    missing.write_text(edit_components(
        text, lambda name, line: None if name in ("u_pad_rst_n", "IO_BOND_u_pad_rst_n") else line))

    # Swap the y positions of two west pads and of their bond pads
    pattern = r"(\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \))"
    partner = {}
    for first, second in (("g_in_data[0].u_pad", "g_in_data[1].u_pad"),
                          ("IO_BOND_g_in_data[0].u_pad", "IO_BOND_g_in_data[1].u_pad")):
        partner[first], partner[second] = second, first
    places = {}
    edit_components(text, lambda name, line: places.update(
        {name: re.search(pattern, line).group(2)}) if name in partner else None)

    def swap(name, line):
        if name not in partner:
            return line
        return re.sub(pattern, lambda m: m.group(1) + places[partner[name]] + m.group(3), line)
    swapped = WORK / "pads_order_swapped.def"
    swapped.write_text(edit_components(text, swap))

    return [
        ("the placed DEF as it is", check + [str(PAD_DEF)], False, "PASS edge order"),
        ("the bond pad of clk removed", check + [str(removed)], True, "has no bond pad"),
        ("the rst_n pad and its bond pad removed", check + [str(missing)], True, "port rst_n has 0 pads"),
        ("in_data[0] and in_data[1] swapped", check + [str(swapped)], True, "FAIL edge order"),
    ]


# Bus plan cases: edits of a timing report of the placed DEF

def bus_cases():
    report = WORK / "bus_timing.rpt"
    report.unlink(missing_ok=True)
    env = {"BUS_DEF": str(PAD_DEF), "BUS_STAGE": "placed", "BUS_REPORT": str(report),
           "SDC": "constraints/func.sdc", "EXTRA_SDC": " ".join(str(p) for p in PAD_DEF.parent.glob("scan.sdc"))}
    code, output = run(BUS_TIMING, env)
    if code != 0 or not report.exists():
        print(output[-2000:])
        sys.exit("cases: FAIL the bus timing report of the placed DEF could not be made")
    text = report.read_text()
    check = [PYTHON, "checks/bus_plan.py", "--def", str(PAD_DEF), "--report"]

    no_leg = WORK / "bus_missing_leg.rpt"
    no_leg.write_text(re.sub(r"^leg request 2 load\n.*?^end\n", "", text, flags=re.S | re.M))
    no_figure = WORK / "bus_missing_figure.rpt"
    no_figure.write_text(re.sub(r"^  worst_slack \S+$", "  worst_slack", text, count=1, flags=re.M))
    no_repeaters = WORK / "bus_missing_repeaters.rpt"
    no_repeaters.write_text(re.sub(r"^(leg return 1 load\n.*?)^  repeaters [^\n]*\n", r"\1", text,
                                   count=1, flags=re.S | re.M))
    no_wires = WORK / "bus_routed_without_wires.rpt"
    no_wires.write_text(text.replace("\nstage placed\n", "\nstage routed\n"))

    # A copy of the DEF with a Metal3 wire on every net of the report, to
    # read the routing as on a routed layout
    nets = set()
    for line in text.splitlines():
        if line.startswith("  nets "):
            nets.update(braced or bare for braced, bare in re.findall(r"\{([^{}]*)\}|(\S+)", line[7:]))
    layout = PAD_DEF.read_text()
    start = layout.index("\nNETS ")

    def add_wire(match):
        name = match.group(1).replace("\\", "")
        wire = "\n      + ROUTED Metal3 ( 0 0 ) ( 1000 * ) NEW Metal2 ( 0 0 ) ( 0 300 )" if name in nets else ""
        return match.group(0)[:-2] + wire + " ;\n"
    routed_def = WORK / "bus_routed.def"
    routed_def.write_text(layout[:start] + re.sub(r"^    - (\S+)[^;]*;\n", add_wire, layout[start:], flags=re.M | re.S))
    routed = WORK / "bus_routed.rpt"
    routed.write_text(text.replace(f"bus timing of {PAD_DEF}", f"bus timing of {routed_def}")
                      .replace("\nstage placed\n", "\nstage routed\n"))
    routed_check = [PYTHON, "checks/bus_plan.py", "--def", str(routed_def), "--report", str(routed)]

    routed_env = {**env, "BUS_STAGE": "routed", "BUS_REPORT": str(WORK / "bus_timing_unrouted.rpt")}

    # Parasitics of one port's net alone, so that every leg's net is bare
    bare_spef = WORK / "bus_bare.spef"
    bare_spef.write_text("\n".join([
        '*SPEF "IEEE 1481-1998"', f'*DESIGN "{TOP}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""',
        '*VERSION ""', '*DESIGN_FLOW ""', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
        "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
        "*D_NET in_valid 0.001", "*CONN", "*P in_valid I", "*END", ""]))
    bare_env = {**routed_env, "BUS_SPEF": str(bare_spef), "BUS_REPORT": str(WORK / "bus_timing_bare.rpt")}
    return [
        ("the timing of an unrouted DEF as routed", BUS_TIMING, True, "needs its extracted parasitics",
         routed_env),
        ("routed timing with parasitics for no net", BUS_TIMING, True, "has no parasitics", bare_env),
        ("the timing report as it is", check + [str(report)], False, "PASS"),
        ("a report without the request leg of lane 2", check + [str(no_leg)], True, "no request load leg"),
        ("a report with a slack missing", check + [str(no_figure)], True, "no figure for worst_slack"),
        ("a report without the repeater list of a leg", check + [str(no_repeaters)], True,
         "repeater list does not match"),
        ("a routed report of an unrouted DEF", check + [str(no_wires)], True, "have no wires"),
        ("a routed report with its wires", routed_check, False, "Metal3 (77%)"),
    ]


# Finishing cases on a small layout

TINY_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 300000 ) ;
COMPONENTS 2 ;
    - u_inv sg13g2_inv_1 + PLACED ( 100320 102060 ) N ;
    - u_bond bondpad_70x70 + FIXED ( 200000 100000 ) N ;
END COMPONENTS
PINS 1 ;
    - pad + NET pad + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 235000 135000 ) N ;
END PINS
END DESIGN
"""


def finish_cases():
    tiny = WORK / "tiny.def"
    tiny.write_text(TINY_DEF)
    stdcells = str(KIT / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    bond_pad = str(PLATFORM / "gds/bondpad_70x70.gds")
    merge = [PYTHON, "flow/finish/merge_gds.py", "--def", str(tiny), "--map", str(PLATFORM / "sg13g2.map"),
             "--top", "tiny", "--lef", str(PLATFORM / "lef/sg13g2_tech.lef"),
             "--lef", str(PLATFORM / "lef/sg13g2_stdcell.lef"), "--lef", str(PLATFORM / "lef/bondpad_70x70.lef")]
    merged = WORK / "tiny_merged.gds"
    code, output = run(merge + ["--gds", stdcells, "--gds", bond_pad, "--out", str(merged)])
    if code != 0:
        print(output)
        sys.exit("cases: FAIL the small layout could not be merged")

    # Seal rings with the kit's arguments right and swapped
    right, swapped = WORK / "tiny_sealed.gds", WORK / "tiny_sealed_swapped.gds"
    for path, width, height in ((right, 300, 400), (swapped, 400, 300)):
        path.unlink(missing_ok=True)
        code, output = run(f"{SEAL_RING} -rd width={width} -rd height={height} "
                           f"-rd input={merged.resolve()} -rd output={path.resolve()}")
        if code != 0 or not path.exists():
            print(output)
            sys.exit("cases: FAIL the kit's seal ring script did not run")
    fill = [PYTHON, "flow/finish/fill.py", "--top", "tiny", "--threads", "2", "--gds"]

    # A run-time copy of the layer map that puts the TopMetal2 pin on its
    # pin purpose only, to see the merge copy it to the drawn metal
    pin_only_map = WORK / "pins_on_pin_purpose.map"
    pin_only_map.write_text(re.sub(r"^(TopMetal2\s+NET,SPNET,)PIN,", r"\1",
                                   (PLATFORM / "sg13g2.map").read_text(), flags=re.M))
    pin_merge = [arg if arg != str(PLATFORM / "sg13g2.map") else str(pin_only_map) for arg in merge]

    return [
        ("a small layout with every cell's GDS", merge + ["--gds", stdcells, "--gds", bond_pad,
                                                          "--out", str(WORK / "tiny_control.gds")],
         False, "2 cell abstracts replaced"),
        ("a layer map without drawn pins", pin_merge + ["--gds", stdcells, "--gds", bond_pad, "--out",
                                                        str(WORK / "tiny_pins.gds")],
         False, "1 pin shapes copied"),
        ("a small layout without the bond pad's GDS", merge + ["--gds", stdcells, "--out",
                                                               str(WORK / "tiny_no_bond_pad.gds")],
         True, "cells have no GDS: bondpad_70x70"),
        ("fill inside a seal ring that fits the die", fill + [str(right), "--out", str(WORK / "tiny_final.gds")],
         False, "wrote"),
        ("fill inside a seal ring built with width and height swapped",
         fill + [str(swapped), "--out", str(WORK / "tiny_swapped_final.gds")], True, "differs from the die"),
    ]


# Spare cells: a cluster deleted, one spare input left floating, and a
# spare flop clocked from a tie cell instead of its cluster's clock gate

def spare_counts():
    """Planned clusters of each group, from the settings that the check reads"""
    options = dict(zip(SPARE_SETTINGS[0::2], SPARE_SETTINGS[1::2]))
    settings = read_settings(settings_files(options["--settings"], options.get("--die-settings"),
                                            options.get("--override")))
    words = tcl_words(settings["spare_groups"])
    return {words[index]: int(words[index + 2]) for index in range(0, len(words), 3)}


def spare_cases():
    text = SPARE_DEF.read_text()
    check = ["python3", "checks/spare_cells.py", *SPARE_SETTINGS, "--plan", setting("SPARE_PLAN")]
    if os.environ.get("SPARE_TAKEN"):
        check += ["--taken", os.environ["SPARE_TAKEN"]]
    check.append("--def")

    deleted = WORK / "spares_cluster_deleted.def"
    deleted.write_text(edit_components(
        text, lambda name, line: None if name.startswith("spare_lane1_2_") else line))

    # take input A of one NAND2 off its tie net, in a cluster that no ECO
    # has used
    floating = WORK / "spares_input_floating.def"
    pin = "( spare_back_0_nand2_0 A )"
    if pin not in text:
        sys.exit(f"cases: FAIL {pin} not found in {SPARE_DEF}")
    floating.write_text(text.replace(" " + pin, "", 1))

    # move the clock pin of one flop from the gated clock to the tie net
    # of its cluster, as the spare flops were wired before the gates
    ungated = WORK / "spares_flop_off_its_gate.def"
    clock = " ( spare_front_1_dfrbpq_0 CLK )"
    tie_net = "\n    - spare_front_1_low_0 "
    if clock not in text or tie_net not in text:
        sys.exit(f"cases: FAIL the clock or tie net of spare_front_1_dfrbpq_0 not found in {SPARE_DEF}")
    ungated.write_text(text.replace(clock, "", 1).replace(tie_net, tie_net + clock[1:] + " ", 1))

    return [
        ("the final DEF as it is", check + [str(SPARE_DEF)], False, "PASS reach"),
        ("cluster 2 of lane 1 deleted", check + [str(deleted)], True, f"planned {spare_counts()['lane1']}"),
        ("input A of a spare NAND2 floating", check + [str(floating)], True,
         "spare_back_0_nand2_0 has 1 tied inputs"),
        ("a spare flop clocked from a tie cell, off its gate", check + [str(ungated)], True,
         "spare_front_1_dfrbpq_0/CLK is on spare_front_1_low_0, driven by spare_front_1_tie_0/L_LO, "
         "not behind spare_front_1_slgcp_0/GCLK"),
    ]


# Mask comparison: small layouts with one change each

def mask_gds(path, extra=None, cell_x=0, top_name=TOP):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    cell = layout.create_cell("sg13g2_inv_1")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 2000))
    via = layout.create_cell("VIA_Via1_XY")
    via.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 190, 190))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(cell_x, 0)))
    top.insert(db.CellInstArray(via.cell_index(), db.Trans(500, 500)))
    top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 5000, 200))
    top.shapes(layout.layer(67, 0)).insert(db.Box(0, 1000, 5000, 1200))
    if extra:
        layer, box = extra
        top.shapes(layout.layer(*layer)).insert(box)
    layout.write(str(path))
    return str(path)


def mask_cases():
    check = [PYTHON, "checks/mask_diff.py"]
    held = ["--unchanged", "Activ", "Via4", "Metal5", "TopMetal2"]
    base = mask_gds(WORK / "masks_base.gds")
    same = mask_gds(WORK / "masks_same.gds")
    metal2 = mask_gds(WORK / "masks_metal2.gds", ((10, 0), db.Box(0, 3000, 5000, 3200)))
    metal5 = mask_gds(WORK / "masks_metal5.gds", ((67, 0), db.Box(0, 3000, 5000, 3200)))
    moved = mask_gds(WORK / "masks_moved.gds", cell_x=480)
    other = mask_gds(WORK / "masks_other_die.gds", top_name=f"{TOP}_other")
    return [
        ("the same layout twice", check + [base, same] + held, False, "PASS 4 layers held"),
        ("the same layout twice, its top named", check + [base, same, "--top", TOP] + held, False,
         "PASS 4 layers held"),
        ("a GDS of another chip", check + [base, other, "--top", TOP] + held, True, f"not {TOP}"),
        ("a new Metal2 wire", check + [base, metal2] + held, False, "layers changed: Metal2"),
        ("a new Metal5 wire where Metal5 must stay", check + [base, metal5] + held, True,
         "must stay as they are changed: Metal5"),
        ("a cell moved by 0.48 um", check + [base, moved] + held, True, "the cells or their places differ"),
    ]


def main():
    if WORK.exists():
        shutil.rmtree(WORK)
    WORK.mkdir(parents=True)
    groups = [("tm2_spacing", tm2_cases), ("pad_list", pad_cases), ("bus_plan", bus_cases),
              ("finishing", finish_cases), ("spare_cells", spare_cases),
              ("mask_diff", mask_cases)]
    wrong = 0
    total = 0
    for group, make_cases in groups:
        print(f"cases: {group}")
        for name, command, must_fail, expect, *env in make_cases():
            total += 1
            code, output = run(command, *env)
            failed = code != 0
            if failed == must_fail and expect in output:
                verdict = "failed as it must" if must_fail else "passed as it must"
                print(f"  ok    {name}: {verdict} (exit {code})")
                continue
            wrong += 1
            print(f"  WRONG {name}: exit {code}, expected {'a failure' if must_fail else 'a pass'} "
                  f"with '{expect}'")
            print("\n".join("        " + line for line in output.strip().splitlines()[-12:]))
    if wrong:
        print(f"cases: FAIL {wrong} of {total} cases did not end as expected")
        sys.exit(1)
    print(f"cases: PASS {total} cases, every bad input failed and every control passed")


if __name__ == "__main__":
    main()
