#!/usr/bin/env python3
"""Pin places of a final layout, for a build that must keep them"""

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*- (\S+) \+ NET .*?\+ USE SIGNAL")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"^\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--out", help="write the list here")
    parser.add_argument("--source", help="run or release that built the layout, for the list's header")
    parser.add_argument("--check", help="compare the layout's pins with this list instead")
    parser.add_argument("--level", action="append", default=[], metavar="FIRST:SECOND",
                        help="also require each bit of bus SECOND at the height of the same bit of FIRST")
    args = parser.parse_args()
    if bool(args.out) == bool(args.check) or (args.out and not args.source):
        parser.error("give --out with --source, or --check")

    # Read the signal pins of the DEF
    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    design = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    pins_text = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)
    rows = []
    name = layer = None
    for line in pins_text.splitlines():
        match = PIN.match(line)
        if match:
            name, layer = match.group(1), None
            continue
        match = LAYER.match(line)
        if match and name:
            layer = match.group(1)
            x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
            size = ((x1 - x0) / units, (y1 - y0) / units)
            continue
        match = PLACED.match(line)
        if match and name and layer:
            if match.group(3) != "N":
                print(f"FAIL pin-places: {name} is turned {match.group(3)}, which the list can't carry")
                sys.exit(1)
            x, y = (int(value) / units for value in match.groups()[:2])
            rows.append(f"{name}\t{layer}\t{x:.3f}\t{y:.3f}\t{size[0]:.3f}\t{size[1]:.3f}")
            name = None
    if not rows:
        print(f"FAIL pin-places: no signal pin in {args.def_file}")
        sys.exit(1)

    # Compare with a list
    if args.check:
        for pair in args.level:
            level(design, rows, pair)
        check(design, rows, args.check)
        return

    # Write the list
    header = (f"# Written by scripts/pin_places.py from the final layout of {design} in {args.source}\n"
              "# pin\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
    Path(args.out).write_text(header + "\n".join(rows) + "\n")
    print(f"pin-places: {len(rows)} pins of {design} in {args.out}")


def level(design, rows, pair):
    """Fail unless every bit of the second bus stands at the height of the first's."""
    first, _, second = pair.partition(":")
    heights = {row.split("\t")[0]: float(row.split("\t")[3]) for row in rows}
    bits = [name for name in heights if re.fullmatch(rf"{re.escape(second)}\[\d+\]", name)]
    if not bits:
        print(f"FAIL pin-places: {design} has no pin of {second}")
        sys.exit(1)
    apart = 0
    for name in sorted(bits):
        partner = first + name[len(second):]
        if partner not in heights:
            print(f"FAIL pin-places: {design} has {name} but no {partner}")
            sys.exit(1)
        if abs(heights[name] - heights[partner]) > 0.0005:
            apart += 1
            if apart <= 5:
                print(f"pin-places: {name} at {heights[name]:.3f} um, {partner} at {heights[partner]:.3f} um")
    if apart:
        print(f"FAIL pin-places: {apart} of {len(bits)} pins of {second} stand apart from {first}")
        sys.exit(1)
    print(f"pin-places: the {len(bits)} pins of {second} stand at the heights of {first}")


def check(design, rows, path):
    """Fail on any pin whose layer, place or size differs from the list."""
    listed = {}
    for line in Path(path).read_text().splitlines():
        if line and not line.startswith("#"):
            fields = line.split("\t")
            if len(fields) != 6:
                print(f"FAIL pin-places: unparsed line of {path}: {line}")
                sys.exit(1)
            listed[fields[0]] = fields
    built = {row.split("\t")[0]: row.split("\t") for row in rows}
    differences = 0
    for name in sorted(listed.keys() | built.keys()):
        old, new = listed.get(name), built.get(name)
        if old != new:
            differences += 1
            if differences <= 10:
                print(f"pin-places: {name}: list {' '.join(old[1:]) if old else 'none'}, "
                      f"layout {' '.join(new[1:]) if new else 'none'}")
    if differences:
        print(f"FAIL pin-places: {differences} of {len(listed)} pins of {design} differ from {path}")
        sys.exit(1)
    print(f"PASS pin-places: the {len(built)} pins of {design} stand as {path} lists them")


if __name__ == "__main__":
    main()
