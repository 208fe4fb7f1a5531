#!/usr/bin/env python3
"""Run the bad-input cases of cases.toml and expect each to fail."""

import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
PNR_DIR = Path(os.environ.get("PNR_DIR", "build/pnr"))
WORK = PNR_DIR / "cases"
PYTHON = os.environ.get("PYTHON", sys.executable)
DIE = os.environ.get("DIE", "ammanford_bpc")
DIE_SETTINGS = os.environ.get("DIE_SETTINGS", "")


def component_lines(text, pattern):
    """Index and fields of every COMPONENTS line whose name matches."""
    found = []
    lines = text.split("\n")
    start = lines.index(next(line for line in lines if line.startswith("COMPONENTS")))
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("END COMPONENTS"):
            break
        match = re.match(r"(\s+- )(\S+)( \S+ .*\( )(-?\d+)( )(-?\d+)( \) )(\S+)( ;)$", lines[index])
        if match and re.search(pattern, match.group(2).replace("\\", "")):
            found.append((index, list(match.groups())))
    if not found:
        raise SystemExit(f"no component matches {pattern}")
    return lines, found


def edit_def(text, case):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    if "orient" in case:
        lines, found = component_lines(text, case["orient"]["component"])
        index, fields = found[0]
        fields[7] = case["orient"]["to"]
        lines[index] = "".join(fields)
        return "\n".join(lines)
    if "move" in case:
        lines, found = component_lines(text, case["move"]["component"])
        index, fields = found[0]
        fields[3] = str(int(fields[3]) + round(case["move"]["dx"] * units))
        fields[5] = str(int(fields[5]) + round(case["move"]["dy"] * units))
        lines[index] = "".join(fields)
        return "\n".join(lines)
    if "place_at" in case:
        spec = case["place_at"]
        lines, anchors = component_lines(text, spec["anchor"])
        _, anchor = anchors[0]
        lines, found = component_lines(text, spec["component"])
        index, fields = found[0]
        fields[3] = str(int(anchor[3]) + round(spec["dx"] * units))
        fields[5] = str(int(anchor[5]) + round(spec["dy"] * units))
        lines[index] = "".join(fields)
        return "\n".join(lines)
    if "widen_die" in case:
        grow = round(case["widen_die"] * units)
        return re.sub(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                      lambda m: f"DIEAREA ( {m.group(1)} {m.group(2)} ) ( {int(m.group(3)) + grow} {m.group(4)} )",
                      text, count=1, flags=re.M)
    if "cut_terminal" in case:
        spec = case["cut_terminal"]
        nets = text.index("\nNETS ")
        hits = [hit for hit in re.finditer(r" \( (\S+) (\S+) \)", text[nets:])
                if re.search(spec["component"], hit.group(1).replace("\\", "")) and hit.group(2) == spec["pin"]]
        if len(hits) != 1:
            raise SystemExit(f"cases: {len(hits)} terminals match {spec}, expected one")
        hit = hits[0]
        return text[:nets + hit.start()] + text[nets + hit.end():]
    if "cut_pin" in case:
        spec = case["cut_pin"]
        nets = text.index("\nNETS ")
        hits = list(re.finditer(r" \( \S+ " + spec["pin"] + r" \)", text[nets:]))
        hit = hits[spec["skip"]]
        return text[:nets + hit.start()] + text[nets + hit.end():]
    return text


def run(command, env=None):
    result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def checker_command(floorplan, placed, override=None):
    command = [PYTHON, "flow/check_floorplan.py", "--floorplan", str(floorplan),
               "--placed", str(placed), "--plan", str(PNR_DIR / "reports/floorplan_plan.tcl"),
               "--settings", "flow/settings", "--limits", f"signoff/{DIE}.limits.toml"]
    if DIE_SETTINGS:
        command += ["--die-settings", DIE_SETTINGS]
    if override:
        command += ["--override", str(override)]
    return command


def checker_case(case, folder):
    floorplan = PNR_DIR / "1_floorplan.def"
    placed = PNR_DIR / "6_place.def"
    target = case.get("def")
    if target:
        source = floorplan if target == "floorplan" else placed
        edited = folder / source.name
        edited.write_text(edit_def(source.read_text(), case))
        if target == "floorplan":
            floorplan = edited
        else:
            placed = edited
    override = None
    if "settings" in case:
        override = folder / "override.tcl"
        override.write_text(case["settings"] + "\n")
    elif "settings_file" in case:
        override = HERE / case["settings_file"]
    return run(checker_command(floorplan, placed, override))


def flow_case(case, folder):
    env = dict(os.environ)
    env["PNR_DIR"] = str(folder)
    env.pop("MAKEFLAGS", None)
    env.pop("MAKELEVEL", None)
    if "sdc" in case:
        env["SDC"] = str(HERE / case["sdc"])
    if "extra_sdc" in case:
        env["EXTRA_SDC"] = " ".join(filter(None, [env.get("EXTRA_SDC", ""),
                                                  str(HERE / case["extra_sdc"])]))
    if "override" in case:
        env["FLOW_OVERRIDE"] = str(HERE / case["override"])
    status, output = run(["make", "--no-print-directory", case["stage"]], env)
    logs = folder / "logs"
    if logs.is_dir():
        output += "".join(log.read_text() for log in sorted(logs.glob("*.log")))
    return status, output


def main():
    cases = tomllib.loads((HERE / "cases.toml").read_text())
    if WORK.exists():
        shutil.rmtree(WORK)
    WORK.mkdir(parents=True)
    passed = failed = 0

    print(f"cases: die {DIE}, layout in {PNR_DIR}")
    print("cases: the good layout first, which must pass")
    status, output = run(checker_command(PNR_DIR / "1_floorplan.def", PNR_DIR / "6_place.def"))
    if status == 0:
        passed += 1
        print("ok    good layout passes the checker")
    else:
        failed += 1
        print("FAIL  good layout fails the checker")
        print("\n".join("      " + line for line in output.splitlines()))

    for kind, runner in (("checker", checker_case), ("flow", flow_case)):
        for number, case in enumerate(cases.get(kind, [])):
            if DIE not in case.get("dies", [DIE]):
                continue
            folder = WORK / f"{kind}_{number}"
            folder.mkdir()
            print(f"cases: {kind} {number}: {case['name']} ...", flush=True)
            status, output = runner(case, folder)
            if status != 0 and case["expect"] in output:
                passed += 1
                print(f"ok    failed as expected ({case['expect']})")
            else:
                failed += 1
                print(f"FAIL  exit {status}, expected a failure with '{case['expect']}'")
                print("\n".join("      " + line for line in output.splitlines()[-15:]))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
