#!/usr/bin/env python3
"""Rename instances of a netlist by a list of pairs."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: rename_instances.py NETLIST MAP OUTPUT")
    netlist, mapping, output = sys.argv[1:]
    text = open(netlist).read()
    pairs = [line.split() for line in open(mapping) if line.strip()]
    if not pairs:
        sys.exit(f"FAIL rename: no names in {mapping}")
    for pair in pairs:
        if len(pair) != 2:
            sys.exit(f"FAIL rename: unreadable line {' '.join(pair)} in {mapping}")
        old, new = pair
        new = "\\" + new.replace("\\", "") + " "
        pattern = re.compile(r"(^\s*\S+\s+)" + re.escape(old) + r"(\s*\()", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + new + match.group(2), text)
        if count != 1:
            sys.exit(f"FAIL rename: {old} found {count} times in {netlist}")
        print(f"rename: {old} -> {new.strip()}")
    with open(output, "w") as file:
        file.write(text)


if __name__ == "__main__":
    main()
