#!/usr/bin/env python3
"""Spare cells of a final layout."""

import argparse
import csv
import os
import re
import sys
import tkinter
from collections import Counter
from pathlib import Path

CELL_LEFS = [f"lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
MACRO_LEFS = ["lef/fakeregfile_64x64.lef"]
SAMPLE_UM = 0.5
SHOWN = 5
ROTATED = {"E", "W", "FE", "FW"}
SUPPLY = {"POWER", "GROUND"}
SCAN_PINS = {"CLK", "D", "SE", "SI"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\d+|tie)$")
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")

failures = []


def fail(reason):
    print(f"FAIL check-spares: {reason}")
    sys.exit(1)


def check(condition, text, problems=()):
    print(("check-spares: ok    " if condition else "check-spares: FAIL  ") + text)
    for problem in problems[:SHOWN]:
        print(f"check-spares:         {problem}")
    if len(problems) > SHOWN:
        print(f"check-spares:         and {len(problems) - SHOWN} more")
    if not condition:
        failures.append(text)


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not path.is_file():
            fail(f"no LEF {path}")
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                masters[master] = {"size": None, "pins": {}}
            elif not master:
                continue
            elif words[:1] == ["SIZE"] and pin is None:
                masters[master]["size"] = (float(words[1]), float(words[3]))
            elif words[:1] == ["PIN"]:
                pin = words[1]
                masters[master]["pins"][pin] = ["INPUT", "SIGNAL"]
            elif words[:1] == ["DIRECTION"] and pin:
                masters[master]["pins"][pin][0] = words[1]
            elif words[:1] == ["USE"] and pin:
                masters[master]["pins"][pin][1] = words[1]
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    return masters


def entries(lines, start, section):
    """Yield each entry of a DEF section as one string, with its end line."""
    text = []
    for number in range(start, len(lines)):
        line = lines[number]
        if line.startswith(f"END {section}"):
            if text:
                fail(f"the DEF's {section} ends inside an entry")
            return
        stripped = line.strip()
        if not text and not stripped.startswith("- "):
            fail(f"DEF line {number + 1} unparsed in {section}: {stripped[:80]}")
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    fail(f"the DEF's {section} has no END")


def read_def(path):
    lines = path.read_text().splitlines()
    layout = {"units": None, "rows": [], "components": {}, "ports": {}, "nets": {}, "pin_net": {}}
    declared = {}
    for number, line in enumerate(lines):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["units"] = float(words[3])
        elif words[:1] == ["ROW"]:
            match = ROW.match(line.strip())
            if not match:
                fail(f"DEF line {number + 1} unparsed: {line.strip()}")
            layout["rows"].append(tuple(int(value) for value in match.groups()))
        elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]) and len(words) == 3:
            section = words[0]
            declared[section] = int(words[1])
            for entry in entries(lines, number + 1, section):
                read_entry(layout, section, entry)
    if layout["units"] is None:
        fail(f"no UNITS DISTANCE MICRONS in {path}")
    for section, key in (("COMPONENTS", "components"), ("PINS", "ports"), ("NETS", "nets")):
        if section not in declared:
            fail(f"no {section} in {path}")
        if len(layout[key]) != declared[section]:
            fail(f"read {len(layout[key])} of the {declared[section]} {section.lower()} in {path}")
    if not layout["rows"]:
        fail(f"no ROW in {path}")
    return layout


def read_entry(layout, section, entry):
    words = entry.split()
    name = plain(words[1])
    if section == "COMPONENTS":
        place = PLACEMENT.search(entry)
        units = layout["units"]
        layout["components"][name] = (words[2], place and (int(place.group(1)) / units,
                                                           int(place.group(2)) / units, place.group(3)))
    elif section == "PINS":
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layout["ports"][name] = direction.group(1) if direction else "INOUT"
    else:
        pins = []
        index = 2
        while index < len(words) and words[index] == "(":
            end = words.index(")", index)
            inst, pin = plain(words[index + 1]), plain(words[index + 2])
            pins.append((inst, pin))
            layout["pin_net"][(inst, pin)] = name
            index = end + 1
        if index < len(words) and words[index] not in ("+", ";"):
            fail(f"net {name} unparsed at '{words[index]}'")
        layout["nets"][name] = pins


def read_chains(path):
    if not path.is_file():
        fail(f"no scan chain list {path}")
    tcl = tkinter.Tcl()
    members = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        try:
            words = tcl.splitlist(line)
        except tkinter.TclError:
            words = ()
        if len(words) < 4 or words[0] != "chain" or not words[3].isdigit() or int(words[3]) != len(words) - 4:
            fail(f"{path} line {number} unparsed: {line[:80]}")
        members.update((plain(name), words[2]) for name in words[4:])
    if not members:
        fail(f"no chain in {path}")
    return members


def read_settings(path):
    if not path.is_file():
        fail(f"no settings {path}")
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def value(name, default=None):
        if tcl.eval(f"info exists {name}") == "1":
            return tcl.eval(f"set {name}")
        if default is None:
            fail(f"{path} sets no {name}")
        return default

    grid = tcl.splitlist(value("spare_grid"))
    pairs = tcl.splitlist(value("spare_cluster"))
    if len(grid) != 2 or not all(word.isdigit() for word in grid):
        fail(f"spare_grid unparsed, not COLUMNS ROWS: {' '.join(grid)}")
    if len(pairs) % 2 or not all(word.isdigit() for word in pairs[1::2]):
        fail(f"spare_cluster unparsed, not pairs of master and count: {' '.join(pairs)}")
    flavour = value("spare_flavour")
    recipe = []
    for name, count in zip(pairs[::2], pairs[1::2]):
        recipe += [f"{name}_{flavour}"] * int(count)
    clocks = tcl.splitlist(value("spare_clocks", value("spare_clock", "clk")))
    if not clocks:
        fail(f"{path} names no clock for the spare flops")
    return {"columns": int(grid[0]), "rows": int(grid[1]), "recipe": recipe,
            "tie": f"{value('spare_tie')}_{flavour}", "clocks": clocks,
            "reach": float(value("spare_reach")), "span": float(value("spare_span"))}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", type=Path, help="final DEF of the level")
    parser.add_argument("--settings", type=Path, required=True, help="layout settings of the level")
    parser.add_argument("--chains", type=Path, help="scan chain list, by default beside the layout")
    parser.add_argument("--lef", type=Path, nargs="*", default=[], help="LEFs of blocks beyond the kit's")
    parser.add_argument("--list", type=Path, help="CSV list of the spares to write")
    parser.add_argument("--expect-used", type=int, help="number of spares that an ECO has used")
    arguments = parser.parse_args()
    platform = Path(os.environ.get("PLATFORM_DIR") or Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7")

    # Read the plan, the cells and the layout
    plan = read_settings(arguments.settings)
    recipe = plan["recipe"]
    masters = read_lefs([platform / path for path in CELL_LEFS + MACRO_LEFS] + arguments.lef)
    if not arguments.layout.is_file():
        fail(f"no layout {arguments.layout}")
    layout = read_def(arguments.layout)
    chains = read_chains(arguments.chains or arguments.layout.parent / "scan_chains.txt")
    components, nets, pin_net, ports = layout["components"], layout["nets"], layout["pin_net"], layout["ports"]
    clusters = [(row, column) for row in range(plan["rows"]) for column in range(plan["columns"])]
    print(f"check-spares: {arguments.layout}, {len(components)} instances, {len(nets)} nets")
    print(f"check-spares: plan of {plan['columns']} x {plan['rows']} clusters of {len(recipe)} spares "
          f"and a {plan['tie']}")

    # Check the count and the mix
    problems = []
    spares = {}
    ties = {}
    for name, (master, _) in sorted(components.items()):
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or (int(match.group(1)), int(match.group(2))) not in clusters \
                or (match.group(3) != "tie" and int(match.group(3)) >= len(recipe)):
            problems.append(f"{name} ({master}) is outside the pattern")
            continue
        cluster = (int(match.group(1)), int(match.group(2)))
        if match.group(3) == "tie":
            ties[cluster] = name
            if master != plan["tie"]:
                problems.append(f"{name} is {master}, planned {plan['tie']}")
            continue
        if master not in masters:
            fail(f"{name} is a {master}, which no LEF describes")
        spares[name] = (cluster, master)
        if master != recipe[int(match.group(3))]:
            problems.append(f"{name} is {master}, planned {recipe[int(match.group(3))]}")
    for cluster in clusters:
        prefix = f"spare_{cluster[0]}_{cluster[1]}"
        if cluster not in ties:
            problems.append(f"{prefix}_tie missing")
        mix = Counter(master for name, (other, master) in spares.items() if other == cluster)
        for master in sorted(set(recipe) | set(mix)):
            if mix[master] != recipe.count(master):
                problems.append(f"cluster {cluster[0]}_{cluster[1]} holds {mix[master]} {master}, "
                                f"planned {recipe.count(master)}")
        problems += [f"{prefix}_{index} missing" for index in range(len(recipe))
                     if f"{prefix}_{index}" not in spares]
    check(not problems, f"count and mix: {len(spares)} spares and {len(ties)} tie cells in {len(clusters)} clusters, "
                        f"planned {len(recipe) * len(clusters)} and {len(clusters)}", problems)

    # Walk a net back through buffers and inverters, and through clock gates
    # when asked, to a port or to the first other driver
    def source(net, gates=False):
        inversions = 0
        for _ in range(64):
            for inst, pin in nets[net]:
                if inst == "PIN" and ports.get(pin) == "INPUT":
                    return f"port {pin}", inversions
            drivers = [inst for inst, pin in nets[net] if inst != "PIN" and direction(inst, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return f"net {net}", inversions
            master = components[drivers[0]][0]
            pins = masters[master]["pins"]
            inputs = [pin for pin, (way, use) in pins.items() if way == "INPUT" and use not in SUPPLY]
            pin = "CLK" if gates and "CLK" in inputs else "A"
            if (drivers[0], pin) not in pin_net or (pin == "A" and inputs != ["A"]):
                return f"net {net}", inversions
            inversions += master.startswith("INV")
            net = pin_net[(drivers[0], pin)]
        return f"net {net}", inversions

    def direction(inst, pin):
        master = components[inst][0] if inst in components else None
        if master not in masters:
            fail(f"{inst} is a {master}, which no LEF describes; pass its LEF with --lef")
        return masters[master]["pins"].get(pin, ("INPUT",))[0]

    def loaded(inst, pin):
        net = pin_net.get((inst, pin))
        return net is not None and len(nets[net]) > 1

    # Check the tie-off and the scan hookup
    # A spare counts as used once an ECO has taken one of its inputs off the
    # tie net or loaded its output, and a flop once its D has left the tie
    # net. A used gate must then drive a load.
    problems = []
    tie_nets = {f"spare_{row}_{column}_low": (row, column) for row, column in clusters}
    scan_enables = {pin_net.get((name, "SE")) for name, (master, _) in components.items()
                    if not name.startswith("spare_") and master in masters
                    and SCAN_PINS <= set(masters[master]["pins"])} - {None}
    scan_enable_sources = {source(net) for net in scan_enables}
    for cluster, name in sorted(ties.items()):
        net = f"spare_{cluster[0]}_{cluster[1]}_low"
        outputs = [pin for pin, (way, _) in masters.get(plan["tie"], {"pins": {}})["pins"].items() if way == "OUTPUT"]
        if net not in nets:
            problems.append(f"no tie net {net}")
            continue
        if not outputs or any(pin_net.get((name, pin)) != net for pin in outputs):
            problems.append(f"{name} does not drive {net}")
        strangers = [inst for inst, _ in nets[net] if not inst.startswith(f"spare_{cluster[0]}_{cluster[1]}_")]
        if strangers:
            problems.append(f"{net} also reaches {strangers[0]}"
                            + (f" and {len(strangers) - 1} more pins" if len(strangers) > 1 else ""))

    # The flops of a cluster take the clocks in turn, in the order of the recipe.
    flop_masters = [master for master in recipe if master in masters and SCAN_PINS <= set(masters[master]["pins"])]
    used = {}
    flops = Counter()
    for name, (cluster, master) in sorted(spares.items()):
        tie = f"spare_{cluster[0]}_{cluster[1]}_low"
        pins = masters[master]["pins"]
        inputs = [pin for pin, (way, use) in pins.items() if way == "INPUT" and use not in SUPPLY]
        outputs = [pin for pin, (way, use) in pins.items() if way == "OUTPUT" and use not in SUPPLY]
        for pin in inputs:
            net = pin_net.get((name, pin))
            if net is None:
                problems.append(f"{name} {pin} is open")
            elif net != tie and net in tie_nets:
                problems.append(f"{name} {pin} is on the tie net of cluster {'_'.join(map(str, tie_nets[net]))}")
        if SCAN_PINS <= set(pins):
            index = int(name.rsplit("_", 1)[1])
            order = sum(1 for other in recipe[:index] if other in flop_masters)
            expected = plan["clocks"][order % len(plan["clocks"])]
            flops[expected] += 1
            used[name] = pin_net.get((name, "D"), tie) != tie
            clock = pin_net.get((name, "CLK"))
            reached = source(clock, gates=True)[0] if clock else "no net"
            if reached != f"port {expected}":
                problems.append(f"{name} CLK is not on {expected} but reaches {reached}")
            enable = pin_net.get((name, "SE"))
            if enable not in scan_enables and (not enable or source(enable) not in scan_enable_sources):
                problems.append(f"{name} SE is not on the scan flops' scan enable")
            scan_in = pin_net.get((name, "SI"))
            if scan_in is None or scan_in in tie_nets or not any(
                    (inst == "PIN" and ports.get(pin) == "INPUT")
                    or (inst != "PIN" and direction(inst, pin) == "OUTPUT") for inst, pin in nets[scan_in]):
                problems.append(f"{name} SI is not driven by a cell or port")
            if not any(loaded(name, pin) for pin in outputs):
                problems.append(f"{name} drives no chain")
            if name not in chains:
                problems.append(f"{name} is in no scan chain")
            elif chains[name] != expected:
                problems.append(f"{name} is in a chain of {chains[name]}, not of {expected}")
            continue
        off_tie = [pin for pin in inputs if pin_net.get((name, pin), tie) != tie]
        driving = [pin for pin in outputs if loaded(name, pin)]
        used[name] = bool(off_tie or driving)
        if off_tie and not driving:
            problems.append(f"{name} takes {' '.join(off_tie)} off the tie net but drives nothing")
    free = [name for name in used if not used[name]]
    on_clocks = " and ".join(f"{count} on {clock}" for clock, count in sorted(flops.items())) or "none"
    check(not problems, f"tie-off and scan: {len(free)} free spares tied off, spare flops {on_clocks} "
                        "with scan enable and chains", problems)

    # Place every cell by its centre
    problems = []
    centres = {}
    for name in list(spares) + list(ties.values()):
        master, place = components[name]
        if place is None:
            problems.append(f"{name} is not placed")
            continue
        width, height = masters.get(master, {"size": None})["size"] or (0.0, 0.0)
        if place[2] in ROTATED:
            width, height = height, width
        centres[name] = (place[0] + width / 2, place[1] + height / 2)

    # Check the spread of each cluster
    middles = {}
    span = (0.0, "")
    for cluster in clusters:
        prefix = f"spare_{cluster[0]}_{cluster[1]}_"
        members = [centres[name] for name in spares if name.startswith(prefix) and name in centres]
        if not members:
            continue
        middle = (sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
        middles[cluster] = middle
        for name, (x, y) in centres.items():
            if name.startswith(prefix):
                distance = abs(x - middle[0]) + abs(y - middle[1])
                span = max(span, (distance, name))
                if distance > plan["span"] + 1e-6:
                    problems.append(f"{name} stands {distance:.2f} um from its cluster centre")

    # Find the point of the core farthest from every cluster centre
    units = layout["units"]
    rows = [(x / units, y / units, count * step / units) for x, y, count, step in layout["rows"]]
    heights = sorted({y for _, y, _ in rows})
    row_height = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
    if row_height <= 0:
        fail("fewer than two row heights in the layout")
    west, east = min(x for x, _, _ in rows), max(x + length for x, _, length in rows)
    south, north = heights[0], heights[-1] + row_height

    def samples(low, high):
        count = int((high - low) / SAMPLE_UM + 1e-9)
        points = [low + index * SAMPLE_UM for index in range(count + 1)]
        return points if high - points[-1] < 1e-9 else points + [high]

    reach = (0.0, (west, south))
    points = list(middles.values())
    if points:
        reach = (-1.0, None)
        for y in samples(south, north):
            offsets = [(cx, abs(y - cy)) for cx, cy in points]
            for x in samples(west, east):
                distance = min(abs(x - cx) + dy for cx, dy in offsets)
                if distance > reach[0]:
                    reach = (distance, (x, y))
    else:
        problems.append("no cluster stands in the layout")
    if reach[0] > plan["reach"] + 1e-6:
        problems.append(f"the core point at x {reach[1][0]:.1f} y {reach[1][1]:.1f} um lies {reach[0]:.2f} um "
                        "from the nearest cluster centre")
    check(not problems, f"spread: cells within {span[0]:.2f} um of their cluster centre ({span[1] or 'none'}), "
                        f"at most {plan['span']:.1f}; core within {reach[0]:.2f} um of a cluster centre "
                        f"(x {reach[1][0]:.1f} y {reach[1][1]:.1f} um farthest), at most {plan['reach']:.1f}",
          problems)

    # Count the spares by master
    totals = Counter(master for _, master in spares.values())
    taken = Counter(master for name, (_, master) in spares.items() if used.get(name))
    print(f"check-spares: {'master':<24} {'total':>5} {'used':>5} {'free':>5}")
    for master in sorted(totals):
        print(f"check-spares: {master:<24} {totals[master]:>5} {taken[master]:>5} "
              f"{totals[master] - taken[master]:>5}")
    count = sum(taken.values())
    print(f"check-spares: {'all':<24} {len(spares):>5} {count:>5} {len(spares) - count:>5}")
    if arguments.expect_used is not None:
        check(count == arguments.expect_used, f"used spares: {count}, expected {arguments.expect_used}",
              [f"{name} ({master}) is used" for name, (_, master) in sorted(spares.items()) if used.get(name)])

    # Write the list for hand-off
    if arguments.list:
        with open(arguments.list, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["instance", "master", "x_centre_um", "y_centre_um", "cluster", "used"])
            for name, (cluster, master) in sorted(spares.items(), key=lambda item: (item[1][0], len(item[0]), item[0])):
                x, y = centres.get(name, (float("nan"), float("nan")))
                writer.writerow([name, master, f"{x:.3f}", f"{y:.3f}", f"{cluster[0]}_{cluster[1]}",
                                 "yes" if used.get(name) else "no"])
        print(f"check-spares: list {arguments.list}")

    if failures:
        fail(f"{len(failures)} of the items above, first: {failures[0]}")
    print(f"PASS check-spares: {len(clusters)} clusters of {len(recipe)} spares as planned, {count} used, "
          f"core within {reach[0]:.2f} um of a cluster")


if __name__ == "__main__":
    main()
