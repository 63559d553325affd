#!/usr/bin/env python3
"""Supply feed points of the top at its bump pads."""

import argparse
import re
import sys

BEGIN = "# begin bump feeds, written by scripts/bump_sources.py"
END = "# end bump feeds"


def fail(message):
    print(f"FAIL bump-sources: {message}")
    sys.exit(1)


def read_straps(path, layer):
    """Return the die and, for each supply net, its vertical straps on one layer."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no SPECIALNETS")
    straps = {}
    for block in re.split(r"^\s*- ", section.group(0), flags=re.M)[1:]:
        net = block.split()[0]
        pattern = rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)"
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            half = int(width) / 2
            straps.setdefault(net, []).append((
                (int(x1) - half) / units, (int(x1) + half) / units,
                min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    return die, straps


def feed_points(die, straps, origin, pitch, pad):
    """Points on each strap under each pad: its centre line at the pad's middle and near its edges."""
    points = []
    pads = 0
    x = origin[0]
    while x + pad / 2 <= die[2]:
        y = origin[1]
        while y + pad / 2 <= die[3]:
            pads += 1
            under = [strap for strap in straps if strap[1] > x - pad / 2 and strap[0] < x + pad / 2]
            if not under:
                fail(f"the pad at ({x:.3f}, {y:.3f}) um covers no strap")
            for strap in under:
                centre = (strap[0] + strap[1]) / 2
                for offset in (-pad / 2 + 1.0, 0.0, pad / 2 - 1.0):
                    if strap[2] <= y + offset <= strap[3]:
                        points.append((centre, y + offset))
            y += pitch
        x += pitch
    return pads, points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("config", help="sign-off configuration whose feed block is rewritten")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of each net in um")
    parser.add_argument("--pad", type=float, required=True, help="side of the square pad in um")
    parser.add_argument("--origin", action="append", required=True, metavar="NET=X,Y",
                        help="first bump of a net in um")
    args = parser.parse_args()

    origins = {}
    for item in args.origin:
        net, _, place = item.partition("=")
        origins[net] = tuple(float(value) for value in place.split(","))
    die, straps = read_straps(args.def_file, args.layer)

    lines = [BEGIN, "[power]"]
    for net, origin in origins.items():
        if net not in straps:
            fail(f"{args.def_file} has no {args.layer} straps on {net}")
        pads, points = feed_points(die, straps[net], origin, args.pitch, args.pad)
        print(f"bump-sources: {net} {pads} pads, {len(points)} feed points on "
              f"{len(straps[net])} {args.layer} straps")
        entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
    lines.append(END)

    config = open(args.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(config):
        fail(f"{args.config} has no feed block to rewrite")
    config = pattern.sub(lambda match: "\n".join(lines), config)
    open(args.config, "w").write(config)
    print(f"PASS bump-sources: wrote the feed points into {args.config}")


if __name__ == "__main__":
    main()
