#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import os
import re
import sys
import tkinter
import tomllib
from pathlib import Path

DEF_ORIENT = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
TRACK_M4 = 0.048
SRAM = "fakeregfile_64x64"
MAX_CHAIN = 1000
MAX_SLVT = 0.35
UTILIZATION_TOLERANCE = 0.02
PASS_THROUGH = ("BUF", "INV", "CKINV", "HB")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

failures = []


def check(condition, text):
    print(("ok    " if condition else "FAIL  ") + text)
    if not condition:
        failures.append(text)


def read_settings(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    return tcl


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    # Rows give the core
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))

    # Components
    components = {}
    block = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", block, re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name.replace("\\", "")] = (master, int(place.group(2)) / units,
                                                  int(place.group(3)) / units, place.group(4))

    # Pins
    pins = {}
    block = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", block, re.S | re.M):
        name, rest = match.groups()
        layers = re.findall(r"LAYER (\S+)", rest)
        place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"USE (\S+)", rest)
        pins[name] = (layers, place and (int(place.group(2)) / units, int(place.group(3)) / units),
                      use.group(1) if use else "SIGNAL")

    # Nets, as lists of (instance, pin)
    nets = {}
    block = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", block, re.S | re.M):
        name, rest = match.groups()
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
    return die, rows, components, pins, nets


def main():
    build, config = Path(sys.argv[1]), sys.argv[2]
    level = build.name
    settings = read_settings(config)
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ["FLOW_HOME"]) / "platforms/asap7"))
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + [platform / f"lef/{SRAM}.lef"]
    sizes = read_lef_sizes(lefs)
    die, rows, components, pins, nets = read_def(build / "place.def")
    print(f"check_floorplan: {level}, {len(components)} placed instances")

    # Utilization
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(sizes[master][0] * sizes[master][1] for master, *_ in components.values())
    target = float(settings.eval("set utilization"))
    utilization = used / core_area
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"utilization {utilization:.1%} against {target:.0%} (cells with taps and SRAMs over the core)")

    # Macro columns and orientation
    macros = {name: value for name, value in components.items() if value[0] == SRAM}
    halo_x, halo_y = (float(v) for v in settings.eval("set macro_halo").split())
    width, height = sizes[SRAM]
    boxes = {}
    for column in settings.splitlist(settings.eval("set macro_columns")):
        orient, prefixes = settings.splitlist(column)
        xs = set()
        for prefix in settings.splitlist(prefixes):
            found = [name for name in macros if name.startswith(prefix)]
            check(len(found) == 1, f"one SRAM starts with {prefix}")
            for name in found:
                master, x, y, placed = macros[name]
                xs.add(x)
                boxes[name] = (x, y, x + width, y + height)
                check(placed == DEF_ORIENT[orient], f"{name} faces its channel ({orient})")
                check(core[0] <= x and x + width <= core[2] and core[1] <= y and y + height <= core[3],
                      f"{name} lies inside the core")
                check(abs(y / TRACK_M4 - round(y / TRACK_M4)) < 1e-6, f"{name} pins sit on M4 tracks")
        check(len(xs) == 1, f"column of {settings.splitlist(prefixes)[0]} is aligned")
    check(len(boxes) == len(macros), f"{len(macros)} SRAMs all belong to a column")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
            if overlap:
                check(False, f"{first} and {second} do not overlap")

    # Keep-outs around the SRAMs
    intruders = 0
    for name, (master, x, y, _) in components.items():
        if master == SRAM or master.startswith("TAPCELL"):
            continue
        cell_width, cell_height = sizes[master]
        for box in boxes.values():
            if (x < box[2] + halo_x and box[0] - halo_x < x + cell_width
                    and y < box[3] + halo_y and box[1] - halo_y < y + cell_height):
                intruders += 1
                break
    check(intruders == 0, f"no cell inside the SRAM keep-outs ({intruders} found)")

    # Pin sides
    sides = {"left": lambda x, y: abs(x - die[0]) < 0.1, "right": lambda x, y: abs(x - die[2]) < 0.1,
             "bottom": lambda x, y: abs(y - die[1]) < 0.1, "top": lambda x, y: abs(y - die[3]) < 0.1}
    regions = settings.splitlist(settings.eval("set pin_regions"))
    for region, patterns in zip(regions[::2], regions[1::2]):
        side = region.split(":")[0]
        for pattern in settings.splitlist(patterns):
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            matched = [name for name in pins if regex.match(name)]
            wrong = [name for name in matched if not sides[side](*pins[name][1])]
            check(matched and not wrong, f"{len(matched)} pins {pattern} on the {side} side"
                  + (f" ({len(wrong)} elsewhere, such as {wrong[0]})" if wrong else ""))

    # Routing layers
    limits = tomllib.loads(Path(f"signoff/{level}{os.environ.get('GRADE_SUFFIX', '')}.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    low, high = settings.splitlist(settings.eval("set routing_layers"))
    check(LAYERS.index(high) <= LAYERS.index(top_layer), f"signal routing {low} to {high}, within {top_layer}")
    signal_layers = {layer for layers, _, use in pins.values() if use == "SIGNAL" for layer in layers}
    check(all(LAYERS.index(layer) <= LAYERS.index(top_layer) for layer in signal_layers),
          f"signal pins on {', '.join(sorted(signal_layers))}")
    supply_layers = {layer for layers, _, use in pins.values() if use in ("POWER", "GROUND") for layer in layers}
    check(supply_layers == {"M6"}, f"supply pins on {', '.join(sorted(supply_layers))}")

    # Threshold voltage mix
    cells = [master for master, *_ in components.values() if master != SRAM and not master.startswith("TAPCELL")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    check(slvt <= MAX_SLVT * len(cells), f"SLVT {slvt} of {len(cells)} cells ({slvt / len(cells):.1%})")

    # Scan chains
    # Repair may buffer a chain net, so a link is traced back through
    # buffers and inverter pairs to the flop or port that drives it.
    net_of = {}
    source_of = {}
    for net, members in nets.items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
            if inst == "PIN" and pin.startswith("scan_in") or pin in ("Y", "QN"):
                source_of[net] = (inst, pin)

    def trace(net):
        while net in source_of:
            inst, pin = source_of[net]
            master = components.get(inst, ("",))[0]
            if not master.startswith(PASS_THROUGH):
                return source_of[net]
            net = net_of.get((inst, "A"))
        return None

    def load_nets(net):
        found = {net}
        for inst, pin in nets.get(net, []):
            master = components.get(inst, ("",))[0]
            if pin == "A" and master.startswith(PASS_THROUGH):
                found |= load_nets(net_of[(inst, "Y")])
        return found
    scan_flops = {name for name, value in components.items() if value[0].startswith("SDF")}
    chained = set()
    plan = settings.splitlist(settings.eval("set scan_chains"))
    planned = {clock: len(settings.splitlist(bits)) for clock, bits in zip(plan[::2], plan[1::2])}
    counts = {}
    for line in (build / "scan_chains.placed.txt").read_text().splitlines():
        words = line.split(" ", 4)
        bit, clock, length = words[1], words[2], int(words[3])
        flops = [name.replace("\\", "") for name in tkinter.Tcl().splitlist(words[4])]
        counts[clock] = counts.get(clock, 0) + 1
        check(length == len(flops) <= MAX_CHAIN, f"chain {bit} on {clock}: {length} flops, at most {MAX_CHAIN}")
        previous = ("PIN", f"scan_in[{bit}]")
        broken = 0
        for flop in flops:
            if trace(net_of.get((flop, "SI"))) != previous:
                broken += 1
            previous = (flop, "QN")
        reached = set()
        for net in load_nets(net_of[previous]):
            reached.update(nets[net])
        ends = ("PIN", f"scan_out[{bit}]") in reached
        check(broken == 0 and ends, f"chain {bit} is stitched from scan_in[{bit}] to scan_out[{bit}]")
        chained.update(flops)
    check(counts == planned, f"chains per clock {counts}, planned {planned}")
    check(chained == scan_flops, f"{len(scan_flops)} scan flops all on a chain ({len(scan_flops - chained)} missing)")

    print(f"check_floorplan: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
