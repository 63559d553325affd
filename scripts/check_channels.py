#!/usr/bin/env python3
"""Global-route usage in the lane's macro channels."""

import os
import re
import sys
import tkinter
from pathlib import Path

LIMIT_PCT = 90.0
SRAM = "fakeregfile_64x64"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
MIRRORED_X = {"FN", "S"}
LABEL_TOLERANCE = 0.06
HEADER = re.compile(r"^channel\s+layer\s+capacity\s+usage\s+share\s+crowded gcells$")
ROW = re.compile(r"^(\d+\.\d)-(\d+\.\d) x (\d+\.\d)-(\d+\.\d) um\s+(M\d)\s+(\d+)\s+(\d+)\s+(\d+\.\d)%\s+(\d+)$")


def fail(reason):
    print(f"FAIL check-channels: {reason}")
    sys.exit(1)


def read_text(path, what):
    if not path.is_file():
        fail(f"no {what} ({path})")
    return path.read_text()


def main():
    if len(sys.argv) != 3:
        fail("usage: check_channels.py BUILD_DIR SETTINGS.cfg.tcl")
    build, config = Path(sys.argv[1]), Path(sys.argv[2])
    if not config.is_file():
        fail(f"no settings ({config})")
    settings = tkinter.Tcl()
    settings.eval(f"source {{{config}}}")
    low, high = settings.splitlist(settings.eval("set routing_layers"))
    layers = LAYERS[LAYERS.index(low):LAYERS.index(high) + 1]

    # Read the SRAM's size and pin edge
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
    print(f"check-channels: {len(macros)} SRAMs, core from x {core_west:.2f} to {core_east:.2f} um")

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
    print(f"check-channels: {len(stacks)} SRAM stacks, {len(channels)} channels")

    # Read the usage that global routing left in each channel
    report = build / "route.congestion.rpt"
    lines = read_text(report, "congestion report; run make LEVEL=eq_lane route").splitlines()
    if not lines or not HEADER.match(lines[0].strip()):
        fail(f"{report} does not start with its header")
    usage = {}
    for number, line in enumerate(lines[1:], 2):
        match = ROW.match(line.strip())
        if not match:
            fail(f"{report} line {number} unparsed: {line.strip()}")
        x0, x1, y0, y1 = (float(value) for value in match.group(1, 2, 3, 4))
        layer, share, crowded = match.group(5), float(match.group(8)), int(match.group(9))
        found = [box for box in channels
                 if all(abs(a - b) <= LABEL_TOLERANCE for a, b in zip(box, (x0, x1, y0, y1)))]
        if len(found) != 1:
            fail(f"{report} line {number} names no channel of the layout: {line.strip()}")
        usage[(found[0], layer)] = (share, crowded)

    # Hold every layer of every channel to the limit
    worst = (0.0, "", "")
    over = []
    for box in sorted(channels):
        label = f"{box[0]:.1f}-{box[1]:.1f} x {box[2]:.1f}-{box[3]:.1f} um"
        for layer in layers:
            if (box, layer) not in usage:
                fail(f"no usage of {layer} in channel {label}")
            share, crowded = usage[(box, layer)]
            print(f"check-channels: {label} {layer:3} {share:5.1f}% ({crowded} gcells over {LIMIT_PCT:.0f}%)")
            worst = max(worst, (share, layer, label))
            if share >= LIMIT_PCT:
                over.append(f"{layer} in {label} at {share:.1f}%")
    if over:
        fail(f"usage reaches {LIMIT_PCT:.0f}% on {', '.join(over)}")
    print(f"PASS check-channels: {len(channels)} channels, {len(layers)} layers each, "
          f"worst {worst[0]:.1f}% ({worst[1]} in {worst[2]}), limit {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
