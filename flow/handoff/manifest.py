#!/usr/bin/env python3
"""Manifest of the hand-off folder"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib


def fail(message):
    print(f"manifest: FAIL: {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def config_name(path):
    """Name that the sign-off command gives a run of this configuration"""
    try:
        with open(path, "rb") as channel:
            config = tomllib.load(channel)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the sign-off configuration {path}: {error}")
    stem = os.path.splitext(os.path.basename(path))[0]
    return config.get("name", "main" if stem == "signoff" else stem)


def netlist_masters(path, prefix):
    """Masters of the netlist's instances whose names start with prefix"""
    with open(path) as channel:
        return set(re.findall(rf"^\s*({re.escape(prefix)}\w*)\s+\S+\s*\(", channel.read(), re.M))


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--views", nargs="+", required=True)
    parser.add_argument("--sources", required=True, help="digests of the layout files, as sha256sum writes them")
    parser.add_argument("--layout", required=True, help="the layout database")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF saved with the database")
    parser.add_argument("--signoff-run", nargs="+", required=True, metavar="GRADE=DIR",
                        help="sign-off run of each grade")
    parser.add_argument("--signoff-config", nargs="+", default=[], metavar="GRADE=FILE",
                        help="sign-off configuration that each grade's run must have used")
    parser.add_argument("--top", help="the chip's top, which every sign-off run must have judged")
    parser.add_argument("--netlist", help="the hand-off netlist, whose SRAMs are checked against --srams")
    parser.add_argument("--srams", nargs="*", default=None, help="the die's SRAM masters")
    parser.add_argument("--sram-prefix", default="RM_IHPSG13_", help="how the kit's SRAM masters are named")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every view present and not empty, and nothing else in the folder
    missing = [view for view in args.views
               if not os.path.isfile(os.path.join(args.dir, view)) or os.path.getsize(os.path.join(args.dir, view)) == 0]
    if missing:
        fail(f"missing or empty in {args.dir}: {' '.join(missing)}")
    stray = sorted(name for name in os.listdir(args.dir)
                   if os.path.isfile(os.path.join(args.dir, name))
                   and name not in args.views and name != os.path.basename(args.out))
    if stray:
        fail(f"files in {args.dir} that are no view: {' '.join(stray)}")

    # Layout sources, as the copies were made
    sources = {}
    with open(args.sources) as listing:
        for line in listing:
            value, path = line.split(maxsplit=1)
            sources[path.strip()] = value
    for path in (args.layout, args.def_file):
        if path not in sources:
            fail(f"{args.sources} lists no digest of {path}")

    # The netlist holds exactly the die's SRAMs, whose views the sources list
    if args.srams is not None:
        found = netlist_masters(args.netlist, args.sram_prefix) if args.netlist else set()
        if found != set(args.srams):
            fail(f"{args.netlist} instantiates the SRAMs {' '.join(sorted(found)) or 'none'}, "
                 f"the die has {' '.join(sorted(args.srams)) or 'none'}")

    # Each grade's sign-off run must have judged this very layout, as this
    # die, with the grade's own configuration
    configs = dict(entry.partition("=")[::2] for entry in args.signoff_config)
    runs = []
    for entry in args.signoff_run:
        grade, _, folder = entry.partition("=")
        if not folder:
            fail(f"no sign-off run named for grade {grade}")
        report = os.path.join(folder, "report.json")
        if not os.path.isfile(report) or os.path.getsize(report) == 0:
            fail(f"{report} is missing or empty")
        with open(report) as channel:
            run = json.load(channel)
        for key in ("verdict", "release", "inputs"):
            if key not in run:
                fail(f"{report} has no {key}")
        if args.top and run.get("top") != args.top:
            fail(f"the sign-off run {folder} judged {run.get('top')}, not {args.top}")
        if grade in configs and run.get("name") != config_name(configs[grade]):
            fail(f"the sign-off run {folder} is a run of {run.get('name')}, "
                 f"not of {configs[grade]} for grade {grade}")
        judged = [path for path, value in run["inputs"].items() if value == sources[args.def_file]]
        if not judged:
            fail(f"the sign-off run {folder} judged no DEF with the digest of {args.def_file}")
        runs.append((grade, folder, run, judged[0]))

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines() if line.strip()]
    state = f"work tree has {len(changed)} uncommitted changes" if changed else "work tree clean"

    lines = [f"# hand-off of {runs[0][2].get('top', '?')}",
             f"# commit {commit}, {state}",
             f"# layout {args.layout} sha256 {sources[args.layout]}",
             f"# layout DEF {args.def_file} sha256 {sources[args.def_file]}"]
    for path, value in sources.items():
        if path not in (args.layout, args.def_file):
            lines.append(f"# source {path} sha256 {value}")
    for grade, folder, run, judged in runs:
        lines.append(f"# sign-off run of {grade} {folder}: verdict {run['verdict']},"
                     f" release {'yes' if run['release'] else 'no'}, judged {judged}")
    lines.append(f"{'file':32} {'bytes':>12}  sha256")
    for view in args.views:
        path = os.path.join(args.dir, view)
        lines.append(f"{view:32} {os.path.getsize(path):12d}  {digest(path)}")
    with open(args.out + ".new", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    verdicts = ", ".join(f"{grade} {run['verdict']}" for grade, _, run, _ in runs)
    print(f"manifest: {len(args.views)} files in {args.dir}, sign-off verdicts {verdicts}, {state}")


if __name__ == "__main__":
    main()
