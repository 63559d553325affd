#!/usr/bin/env python3
"""Partition floorplan of the top."""

import argparse
import os
import re
import sys
import tkinter
from pathlib import Path

MAX_CHANNEL_UM = 12.0
UTILIZATION_TOLERANCE = 0.01
TARGET_UTILIZATION = {"eq_lane": 0.46, "eq_train": 0.50}
SRAM = "fakeregfile_64x64"
PHYSICAL_ONLY = ("FILLER", "DECAP")
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MX": "FS", "MY": "FN", "MXR90": "FW", "MYR90": "FE"}

failures = []


def fail(reason):
    print(f"FAIL check-top-floorplan: {reason}")
    sys.exit(1)


def check(condition, text):
    print(("check-top-floorplan: ok    " if condition else "check-top-floorplan: FAIL  ") + text)
    if not condition:
        failures.append(text)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            fail(f"no LEF {path}")
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = path.read_text()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (design and units and die and section):
        fail(f"{path} lacks its DESIGN, UNITS, DIEAREA or COMPONENTS")
    units = float(units.group(1))
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name.replace("\\", "")] = (master, place and (int(place.group(1)) / units,
                                                                 int(place.group(2)) / units, place.group(3)))
    if len(components) != int(section.group(1)):
        fail(f"read {len(components)} of the {section.group(1)} components in {path}")
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    return design.group(1), [int(value) / units for value in die.groups()], components, rows


def utilization(path, platform):
    """Cells with taps and macros over the core, fill and decap left out."""
    design, die, components, rows = read_def(path)
    if not rows:
        fail(f"no ROW in {path}")
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [platform / f"lef/{SRAM}.lef"]
    sizes = read_sizes(lefs)
    heights = sorted({y for _, y, _ in rows})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    core = (min(x for x, _, _ in rows), heights[0], max(x + length for x, _, length in rows), heights[-1] + row_height)
    used = 0.0
    for name, (master, _) in components.items():
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in sizes:
            fail(f"{name} in {path} is a {master}, which no LEF describes")
        used += sizes[master][0] * sizes[master][1]
    return design, die, used / ((core[2] - core[0]) * (core[3] - core[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", type=Path, help="placed DEF of the top")
    parser.add_argument("--settings", type=Path, required=True, help="layout settings of the top")
    parser.add_argument("--views", type=Path, nargs="+", required=True, help="partition LEFs that the top read")
    parser.add_argument("--layouts", type=Path, nargs="+", required=True, help="final DEF of each partition")
    arguments = parser.parse_args()
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7"))

    if not arguments.top.is_file():
        fail(f"no placed top ({arguments.top}); run make LEVEL=bojnice_eq place")
    design, die, components, _ = read_def(arguments.top)
    sizes = read_sizes(arguments.views)
    print(f"check-top-floorplan: {design}, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
          f"{len(components)} instances")

    # Read the planned columns, west to east, each from south to north
    if not arguments.settings.is_file():
        fail(f"no settings {arguments.settings}")
    settings = tkinter.Tcl()
    settings.eval(f"source {{{arguments.settings}}}")
    columns = []
    for column in settings.splitlist(settings.eval("set partition_columns")):
        words = settings.splitlist(column)
        if len(words) % 2 or any(orient not in DEF_ORIENT for orient in words[1::2]):
            fail(f"partition_columns entry unparsed, not pairs of instance and orientation: {column}")
        columns.append(list(zip(words[::2], words[1::2])))

    # Partitions and their orientation
    boxes = {}
    for column in columns:
        for name, orient in column:
            if name not in components or components[name][1] is None:
                fail(f"no placed partition {name} in {arguments.top}")
            master, (x, y, placed) = components[name]
            if master not in sizes:
                fail(f"{name} is a {master}, which no partition view describes")
            width, height = sizes[master]
            if placed in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (x, y, x + width, y + height)
            check(placed == DEF_ORIENT[orient], f"{name} ({master}) placed {placed}, planned {orient}")
    others = [name for name, (master, _) in components.items() if master in sizes and name not in boxes]
    check(not others, f"no partition beyond the plan ({len(others)} found)")

    # Columns from west to east, and partitions from south to north in each
    for west, east in zip(columns, columns[1:]):
        edge = max(boxes[name][2] for name, _ in west)
        for name, _ in east:
            check(boxes[name][0] >= edge, f"{name} stands east of {' and '.join(name for name, _ in west)}")
    for column in columns:
        for (south, _), (north, _) in zip(column, column[1:]):
            check(boxes[north][1] >= boxes[south][3], f"{north} stands north of {south}")

    # Channels to each partition that faces another east or north of it
    def facing(first, second, axis):
        low, high = (first[1 - axis], first[3 - axis]), (second[1 - axis], second[3 - axis])
        span = (max(low[0], high[0]), min(low[1], high[1]))
        if second[axis] < first[axis + 2] or span[0] >= span[1]:
            return False
        return not any(other not in (first, second) and other[axis] >= first[axis + 2]
                       and other[axis + 2] <= second[axis] and other[1 - axis] < span[1]
                       and other[3 - axis] > span[0] for other in boxes.values())

    channels = 0
    for name, box in sorted(boxes.items()):
        for other_name, other in sorted(boxes.items()):
            for axis, side in ((0, "wide"), (1, "high")):
                if facing(box, other, axis):
                    gap = other[axis] - box[axis + 2]
                    channels += 1
                    check(gap <= MAX_CHANNEL_UM + 1e-6,
                          f"channel {name} to {other_name} {gap:.2f} um {side}, at most {MAX_CHANNEL_UM:.0f} um")
    overlapping = [(a, b) for a in boxes for b in boxes if a < b and boxes[a][0] < boxes[b][2]
                   and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    check(not overlapping, f"no partitions overlap ({len(overlapping)} pairs do)")

    # Utilization of each partition's final layout, and its outline in the top
    given = {path.parent.name: path for path in arguments.layouts}
    for level, target in sorted(TARGET_UTILIZATION.items()):
        path = given.get(level)
        if path is None:
            fail(f"no final layout of {level} given")
        if not path.is_file():
            check(False, f"final layout of {level} exists ({path}); run make LEVEL={level} finish")
            continue
        name, level_die, share = utilization(path, platform)
        if name != level:
            fail(f"{path} holds {name}, not {level}")
        check(abs(share - target) <= UTILIZATION_TOLERANCE + 1e-9,
              f"{level} utilization {share:.2%} against {target:.0%}, within {100 * UTILIZATION_TOLERANCE:.0f} point")
        outline = (level_die[2] - level_die[0], level_die[3] - level_die[1])
        view = sizes.get(level, (0.0, 0.0))
        check(all(abs(a - b) < 1e-3 for a, b in zip(outline, view)),
              f"{level} view {view[0]:.3f} x {view[1]:.3f} um matches its final die "
              f"{outline[0]:.3f} x {outline[1]:.3f} um")

    if failures:
        fail(f"{len(failures)} of the items above, first: {failures[0]}")
    print(f"PASS check-top-floorplan: {len(boxes)} partitions placed as planned, {channels} channels at most "
          f"{MAX_CHANNEL_UM:.0f} um, utilization within {100 * UTILIZATION_TOLERANCE:.0f} point of the plan")


if __name__ == "__main__":
    main()
