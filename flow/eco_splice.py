#!/usr/bin/env python3
"""Splice the routed wiring of an ECO's touched nets into the patched DEF."""

import argparse
import re
import sys
from pathlib import Path


def net_entries(text, path):
    """Each regular net's entry in the NETS section, by name."""
    section = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    entries = {}
    for entry in re.findall(r"^\s*- .*?;\s*$", section.group(2), re.M | re.S):
        entries[entry.split()[1]] = entry
    return section, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the new connections, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed them")
    parser.add_argument("--nets", required=True, help="touched nets, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    touched = [line.strip() for line in Path(arguments.nets).read_text().splitlines() if line.strip()]
    patched = Path(arguments.patched).read_text()
    routed = Path(arguments.routed).read_text()
    section, patched_nets = net_entries(patched, arguments.patched)
    _, routed_nets = net_entries(routed, arguments.routed)

    def key(name):
        return re.sub(r"([\[\]])", r"\\\1", name) if name not in patched_nets else name

    body = section.group(2)
    for name in touched:
        name = key(name)
        if name not in patched_nets:
            raise ValueError(f"net {name} is not in {arguments.patched}")
        if name not in routed_nets:
            raise ValueError(f"net {name} was not routed in {arguments.routed}")
        old, new = patched_nets[name], routed_nets[name]
        pins = lambda entry: sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", entry, 1)[0]))
        if pins(old) != pins(new):
            raise ValueError(f"net {name} has other pins in the routed DEF")
        if "+ ROUTED" not in new and len(pins(new)) > 1:
            raise ValueError(f"net {name} has no wiring in {arguments.routed}")
        if "+ ROUTED" in old:
            raise ValueError(f"net {name} still has wiring in {arguments.patched}")
        body = body.replace(old, new, 1)
        print(f"splice: {name}: {new.count(' NEW ') + (1 if '+ ROUTED' in new else 0)} wire and via items")
    text = patched[:section.start(2)] + body + patched[section.end(2):]
    Path(arguments.out).write_text(text)
    print(f"splice: wrote {arguments.out} with {len(touched)} rerouted nets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"splice: FAIL {error}")
        sys.exit(1)
