#!/usr/bin/env python3
"""Layers on which two routed layouts differ."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

ROUTED = re.compile(r"(?:\+ )?(?:ROUTED|NEW) (\S+)")


def fail(reason):
    print(f"FAIL wire-changes: {reason}")
    sys.exit(1)


def read_nets(path, section):
    """Return {net: sorted wiring statements} of a DEF's NETS or SPECIALNETS."""
    if not path.is_file():
        fail(f"no layout {path}")
    text = path.read_text()
    found = re.search(rf"^{section} (\d+) ;\n(.*?)^END {section}$", text, re.M | re.S)
    if not found:
        fail(f"no {section} section in {path}")
    nets = {}
    for entry in found.group(2).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        name = entry.split()[1]
        wiring = []
        for line in entry.splitlines():
            line = line.strip()
            if ROUTED.match(line):
                wiring.append(" ".join(line.split()).removeprefix("+ ").replace("ROUTED ", "NEW ", 1))
        nets[name] = sorted(wiring)
    if len(nets) != int(found.group(1)):
        fail(f"read {len(nets)} of the {found.group(1)} nets of {section} in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path, help="final DEF of the earlier revision")
    parser.add_argument("after", type=Path, help="final DEF of the later revision")
    arguments = parser.parse_args()

    for section in ("NETS", "SPECIALNETS"):
        before = read_nets(arguments.before, section)
        after = read_nets(arguments.after, section)
        changed = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
        metals = Counter()
        for name in changed:
            old = set(before.get(name, []))
            new = set(after.get(name, []))
            for statement in old ^ new:
                words = statement.split()
                metals[words[1]] += 1
                if words[-1] != ")" and not words[-1].lstrip("-").isdigit():
                    metals[f"via {words[-1]}"] += 1
        print(f"wire-changes: {section}: {len(changed)} of {len(after)} nets differ")
        for layer, count in sorted(metals.items()):
            print(f"wire-changes: {section}: {layer} {count} wiring statements differ")
    print("PASS wire-changes: compared")


if __name__ == "__main__":
    main()
