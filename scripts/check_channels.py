#!/usr/bin/env python3
"""Global-route usage in the lane's macro channels."""

import bisect
import os
import re
import struct
import sys
import tkinter
import zlib
from pathlib import Path

SRAM = "fakeregfile_64x64"
MIRRORED_X = {"FN", "S"}
WORST_SHOWN = 10
GCELL_HEADER = "layer column row capacity usage"
GCELL_ROW = re.compile(r"^(M\d+) (\d+) (\d+) (\d+) (\d+)$")
SEGMENT_ROW = re.compile(r"^(-?\d+) (-?\d+) (M\d+) (-?\d+) (-?\d+) (M\d+)$")


def fail(reason):
    print(f"FAIL check-channels: {reason}")
    sys.exit(1)


def read_text(path, what):
    if not path.is_file():
        fail(f"no {what} ({path})")
    return path.read_text()


def grid_lines(text, axis, units):
    lines = set()
    for start, count, step in re.findall(rf"^GCELLGRID {axis} (-?\d+) DO (\d+) STEP (\d+) ;", text, re.M):
        lines.update(int(start) + k * int(step) for k in range(int(count)))
    if len(lines) < 2:
        fail(f"no GCELLGRID {axis} in route.def")
    return [line / units for line in sorted(lines)]


def write_picture(path, columns, rows, srams, shares, limit):
    scale = 4
    width, height = columns * scale, rows * scale
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for column in range(columns):
        for row in range(rows):
            if (column, row) in shares:
                share = min(shares[(column, row)], 100.0)
                if share >= limit:
                    colour = (255, 0, 0)
                else:
                    level = share / limit
                    colour = (int(255 * level), int(255 * min(1.0, 2 * level)), int(255 * (1 - level)))
            elif (column, row) in srams:
                colour = (90, 90, 90)
            else:
                continue
            for y in range((rows - 1 - row) * scale, (rows - row) * scale):
                pixels[y][column * scale:(column + 1) * scale] = [colour] * scale
    raw = b"".join(b"\0" + bytes(value for pixel in line for value in pixel) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
           + chunk(b"tEXt", b"Software\0scripts/check_channels.py")
           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
    Path(path).write_bytes(png)
    print(f"check-channels: picture {path}")


def main():
    picture = None
    if len(sys.argv) == 5 and sys.argv[3] == "--picture":
        picture = sys.argv.pop()
        sys.argv.pop()
    if len(sys.argv) != 3:
        fail("usage: check_channels.py BUILD_DIR SETTINGS.cfg.tcl [--picture PNG]")
    build, config = Path(sys.argv[1]), Path(sys.argv[2])
    if not config.is_file():
        fail(f"no settings ({config})")
    settings = tkinter.Tcl()
    settings.eval(f"source {{{config}}}")
    limit = float(settings.eval("set channel_usage_limit"))
    low, high = settings.splitlist(settings.eval("set routing_layers"))
    low, high = int(low[1:]), int(high[1:])
    layers = [f"M{level}" for level in range(low, high + 1)]

    # Read layer directions and the SRAM's size and pin edge
    if "TECH_LEF" not in os.environ:
        fail("TECH_LEF is not set; run make check-channels")
    tech = read_text(Path(os.environ["TECH_LEF"]), "technology LEF")
    horizontal = set()
    for layer in layers:
        direction = re.search(rf"^LAYER {layer}\b.*?^\s*DIRECTION (\w+) ;", tech, re.M | re.S)
        if not direction:
            fail(f"no direction of {layer} in the technology LEF")
        if direction.group(1) == "HORIZONTAL":
            horizontal.add(layer)
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7"))
    lef = read_text(platform / f"lef/{SRAM}.lef", "SRAM LEF")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
    pin = re.search(r"PIN rclk\b.*?RECT (\S+) \S+ (\S+) \S+ ;", lef, re.S)
    if not size or not pin:
        fail(f"no SIZE or rclk pin in the {SRAM} LEF")
    width, height = float(size.group(1)), float(size.group(2))
    pins_west = (float(pin.group(1)) + float(pin.group(2))) / 2 < width / 2

    # Read the routed layout
    text = read_text(build / "route.def", "routed layout; run make LEVEL=eq_lane route")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail("no UNITS in route.def")
    units = float(units.group(1))
    rows = [(int(x) / units, int(count) * int(step) / units)
            for x, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) -?\d+ \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    if not rows:
        fail("no ROW in route.def")
    core_west = min(x for x, _ in rows)
    core_east = max(x + length for x, length in rows)
    macros = re.findall(rf"^\s*- \S+ {SRAM}\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M)
    declared = len(re.findall(rf"^\s*- \S+ {SRAM}\b", text, re.M))
    if not macros or len(macros) != declared:
        fail(f"read {len(macros)} placed SRAMs of the {declared} in route.def")
    grid_x = grid_lines(text, "X", units)
    grid_y = grid_lines(text, "Y", units)
    print(f"check-channels: {len(macros)} SRAMs, core from x {core_west:.2f} to {core_east:.2f} um, "
          f"gcells of {grid_x[1] - grid_x[0]:.2f} um")

    # Group the SRAMs into stacks
    # A stack is a column of SRAMs at one x position with less than an
    # SRAM's height between neighbours.
    columns = {}
    for x, y, orient in macros:
        columns.setdefault(int(x) / units, []).append((int(y) / units, pins_west != (orient in MIRRORED_X)))
    stacks = []
    for x, members in sorted(columns.items()):
        members.sort()
        start = 0
        for index in range(1, len(members) + 1):
            if index == len(members) or members[index][0] - members[index - 1][0] - height > height:
                group = members[start:index]
                if len({west for _, west in group}) != 1:
                    fail(f"the SRAM stack at x {x:.2f} um faces both ways")
                stacks.append((x, group[0][0], group[-1][0] + height, group[0][1]))
                start = index

    # Derive each stack's channel up to the next stack beside it or the core edge
    channels = set()
    for x, low, high, west in stacks:
        beside = [other for other, other_low, other_high, _ in stacks if other_low < high and other_high > low]
        if west:
            channels.add((max([other + width for other in beside if other + width <= x] + [core_west]), x, low, high))
        else:
            channels.add((x + width, min([other for other in beside if other >= x + width] + [core_east]), low, high))
    channels = sorted(channels)
    print(f"check-channels: {len(stacks)} SRAM stacks, {len(channels)} channels")

    # Read the gcell grid that global routing left
    report = build / "route.gcells.rpt"
    lines = read_text(report, "gcell report; run make LEVEL=eq_lane route").splitlines()
    if not lines or lines[0].strip() != GCELL_HEADER:
        fail(f"{report} does not start with its header")
    gcells = {}
    for number, line in enumerate(lines[1:], 2):
        match = GCELL_ROW.match(line.strip())
        if not match:
            fail(f"{report} line {number} unparsed: {line.strip()}")
        key = (match.group(1), int(match.group(2)), int(match.group(3)))
        if key in gcells:
            fail(f"{report} line {number} repeats gcell {key}")
        gcells[key] = (int(match.group(4)), int(match.group(5)))

    # Count the nets that the global routes take across each gcell edge
    # A horizontal edge belongs to the gcell west of it, a vertical edge to
    # the gcell south of it, as in the grid report.
    segments = build / "route.segments"
    lines = read_text(segments, "global routes; run make LEVEL=eq_lane route").splitlines()
    demand = {}
    net = None
    edges = set()
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if line == "(" and net is not None and not edges:
            continue
        if line == ")" and net is not None:
            for edge in edges:
                demand[edge] = demand.get(edge, 0) + 1
            net, edges = None, set()
            continue
        match = SEGMENT_ROW.match(line)
        if match and net is not None:
            x0, y0, layer0, x1, y1, layer1 = match.groups()
            x0, y0, x1, y1 = (int(value) / units for value in (x0, y0, x1, y1))
            if layer0 != layer1 or (x0 == x1 and y0 == y1):
                continue
            if layer0 in horizontal and y0 == y1:
                row = bisect.bisect_right(grid_y, y0) - 1
                first, last = sorted(bisect.bisect_right(grid_x, x) - 1 for x in (x0, x1))
                edges.update((layer0, column, row) for column in range(first, last))
            elif layer0 not in horizontal and x0 == x1:
                column = bisect.bisect_right(grid_x, x0) - 1
                first, last = sorted(bisect.bisect_right(grid_y, y) - 1 for y in (y0, y1))
                edges.update((layer0, column, row) for row in range(first, last))
            else:
                fail(f"{segments} line {number} runs against the direction of {layer0}: {line}")
            continue
        if net is None and line and not line.startswith(("(", ")")) and len(line.split()) == 1:
            net = line
            continue
        fail(f"{segments} line {number} unparsed: {line}")
    if net is not None or not demand:
        fail(f"{segments} ends inside a net or holds no routes")
    print(f"check-channels: {len(gcells)} gcell records, routes over {len(demand)} gcell edges")

    # Judge every gcell edge with both gcells inside a channel
    # Tracks that the grid counts as used but that no route crosses are taken
    # by straps, SRAM obstructions or the router's allowance for pin access,
    # and leave the edge's free tracks. An edge into an SRAM carries only
    # the wires to its pins and is not judged.
    def centre(lines, index):
        end = lines[index + 1] if index + 1 < len(lines) else lines[index] + (lines[1] - lines[0])
        return (lines[index] + end) / 2

    def inside(box, column, row):
        if column >= len(grid_x) or row >= len(grid_y):
            return False
        return box[0] <= centre(grid_x, column) <= box[1] and box[2] <= centre(grid_y, row) <= box[3]

    judged = []
    shares = {}
    for box in channels:
        label = f"{box[0]:.1f}-{box[1]:.1f} x {box[2]:.1f}-{box[3]:.1f} um"
        for layer in layers:
            count = blocked = over = 0
            worst = (0.0, "")
            for column in range(len(grid_x)):
                for row in range(len(grid_y)):
                    after = (column + 1, row) if layer in horizontal else (column, row + 1)
                    if not inside(box, column, row) or not inside(box, *after):
                        continue
                    key = (layer, column, row)
                    if key not in gcells:
                        fail(f"no gcell {column} {row} of {layer} in {report}")
                    capacity, usage = gcells[key]
                    routed = demand.get(key, 0)
                    if usage < routed:
                        fail(f"{layer} gcell {column} {row} counts {usage} used tracks under {routed} routes")
                    free = capacity - (usage - routed)
                    count += 1
                    if free <= 0 and not routed:
                        blocked += 1
                        continue
                    share = 100.0 * routed / free if free > 0 else float("inf")
                    where = (f"x {grid_x[column]:.2f} y {grid_y[row]:.2f} um "
                             f"{'east' if layer in horizontal else 'north'} edge")
                    judged.append((share, layer, where, routed, free, capacity))
                    shares[(column, row)] = max(shares.get((column, row), 0.0), share)
                    worst = max(worst, (share, where))
                    if share >= limit:
                        over += 1
            if not count:
                fail(f"no gcell edge of {layer} inside channel {label}")
            print(f"check-channels: {label} {layer}: {count} edges, {blocked} without a free track, "
                  f"worst {worst[0]:.1f}% ({worst[1]}), {over} at {limit:.0f}% or more")

    # Draw the worst share of each gcell over its layers, SRAMs in grey
    if picture:
        srams = set()
        for x, y, _ in macros:
            x, y = int(x) / units, int(y) / units
            srams.update((column, row) for column in range(len(grid_x)) for row in range(len(grid_y))
                         if x <= centre(grid_x, column) <= x + width and y <= centre(grid_y, row) <= y + height)
        write_picture(picture, len(grid_x), len(grid_y), srams, shares, limit)

    # List the worst edges and hold every edge to the limit
    judged.sort(key=lambda item: -item[0])
    for share, layer, where, routed, free, capacity in judged[:WORST_SHOWN]:
        print(f"check-channels: {share:5.1f}% {layer} {where}, {routed} routes on {free} free of {capacity} tracks")
    for layer in layers:
        shares = [item[0] for item in judged if item[1] == layer]
        over = sum(share >= limit for share in shares)
        print(f"check-channels: {layer} worst {max(shares, default=0.0):.1f}%, {over} edges at {limit:.0f}% or more")
    over = [item for item in judged if item[0] >= limit]
    if over:
        fail(f"{len(over)} gcell edges in the macro channels reach {limit:.0f}%, worst {over[0][0]:.1f}% "
             f"({over[0][1]} {over[0][2]})")
    print(f"PASS check-channels: {len(judged)} gcell edges in {len(channels)} channels, {len(layers)} layers, "
          f"worst {judged[0][0]:.1f}% ({judged[0][1]} {judged[0][2]}), limit {limit:.0f}%")


if __name__ == "__main__":
    main()
