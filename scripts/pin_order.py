#!/usr/bin/env python3
"""Pin order of a final layout."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
EDGES = ("north", "east", "south", "west")
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class PinError(Exception):
    pass


def read_pins(path):
    """Give the design name, die box and signal pins of a DEF."""
    design = None
    units = None
    die = None
    pins = []
    declared = None
    pin = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise PinError(f"{path}: DIEAREA is not a rectangle")
                    die = numbers
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[0] == "END" and words[1] == "PINS":
                break
            if words[0] == "-":
                pin = {"name": words[1], "direction": None, "shapes": [], "at": None,
                       "orient": None, "special": "SPECIAL" in words, "use": "SIGNAL"}
                pins.append(pin)
            if pin is None:
                raise PinError(f"{path}: unparsed line in PINS: {line.strip()}")
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower() if key == "DIRECTION" else "use"] = words[words.index(key) + 1]
            if "LAYER" in words:
                found = re.search(r"LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if not found:
                    raise PinError(f"{path}: unparsed pin shape of {pin['name']}: {line.strip()}")
                pin["shapes"].append((found.group(1), *map(int, found.groups()[1:])))
            placed = re.search(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if placed:
                pin["at"] = (int(placed.group(2)), int(placed.group(3)))
                pin["orient"] = placed.group(4)
    if declared is None:
        raise PinError(f"{path}: no PINS section")
    if len(pins) != declared:
        raise PinError(f"{path}: read {len(pins)} of the {declared} pins that the DEF declares")
    if die is None or units is None or design is None:
        raise PinError(f"{path}: no DESIGN, UNITS or DIEAREA before the pins")
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        raise PinError(f"{path}: no signal pins")
    return design, units, die, signals


def place_pin(pin, die, units):
    """Give the edge, layers and offset along the edge of one pin, in um."""
    if pin["at"] is None or not pin["shapes"]:
        raise PinError(f"pin {pin['name']} is not placed")
    if pin["orient"] not in ORIENTATIONS:
        raise PinError(f"pin {pin['name']} has the unknown orientation {pin['orient']}")
    turn = ORIENTATIONS[pin["orient"]]
    xs, ys, layers = [], [], []
    for layer, *box in pin["shapes"]:
        for x, y in ((box[0], box[1]), (box[2], box[3])):
            dx, dy = turn(x, y)
            xs.append(pin["at"][0] + dx)
            ys.append(pin["at"][1] + dy)
        if layer not in layers:
            layers.append(layer)
    left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
    touched = [edge for edge, hit in zip(EDGES, (top == die[3], right == die[2], bottom == die[1],
                                                 left == die[0])) if hit]
    if len(touched) != 1:
        where = "no edge" if not touched else " and ".join(touched)
        raise PinError(f"pin {pin['name']} at ({left / units:.3f}, {bottom / units:.3f}) touches {where}")
    edge = touched[0]
    if edge in ("north", "south"):
        offset = (left + right) / 2 - die[0]
    else:
        offset = (bottom + top) / 2 - die[1]
    return edge, "+".join(layers), offset / units


def pin_order(path):
    """Give the design name and the placed signal pins of a DEF, in edge order."""
    design, units, die, signals = read_pins(path)
    rows = []
    for pin in signals:
        edge, layer, offset = place_pin(pin, die, units)
        rows.append({"pin": pin["name"], "direction": pin["direction"] or "", "edge": edge,
                     "layer": layer, "offset": offset})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["offset"], row["pin"]))
    return design, rows


def write_list(rows, path):
    with open(path, "w") as out:
        out.write("pin\tdirection\tedge\tlayer\toffset_um\n")
        for row in rows:
            out.write(f"{row['pin']}\t{row['direction']}\t{row['edge']}\t{row['layer']}\t{row['offset']:.3f}\n")


def split_bit(name):
    found = BIT.match(name)
    if found:
        return found.group(1), int(found.group(2))
    return name, None


def run_order(bits):
    """Describe the bit indices of one unbroken run of pins along the edge."""
    if len(bits) == 1:
        return str(bits[0])
    steps = {b - a for a, b in zip(bits, bits[1:])}
    if len(steps) == 1:
        step = steps.pop()
        text = f"{bits[0]} to {bits[-1]}"
        return text if abs(step) == 1 else f"{text} by {abs(step)}"
    return "mixed"


def bit_order(runs):
    """Describe the bit order of a bus that may be split into runs by other pins."""
    if len(runs) == 1:
        return run_order(runs[0])
    size = len(runs[0])
    for step, label in ((1, ""), (-1, ", each descending")):
        words = [min(run) // size for run in runs
                 if len(run) == size and min(run) % size == 0 and run == list(range(run[0], run[0] + step * size, step))]
        if len(words) == len(runs):
            order = ", ".join(map(str, words))
            return order if size == 1 else f"words of {size}{label}: {order}"
    return ", ".join(run_order(run) for run in runs)


def bus_groups(rows):
    """Group the pins of each bus that share an edge and a layer.

    Pins of other buses may split a group into runs. The pitch is then taken
    inside the runs, and the bit order lists the runs along the edge.
    """
    groups = {}
    previous = None
    for row in rows:
        bus, bit = split_bit(row["pin"])
        key = (bus, row["edge"], row["layer"])
        group = groups.setdefault(key, {"offsets": [], "runs": [], "gaps": []})
        if key == previous:
            group["runs"][-1].append(bit)
            group["gaps"].append(row["offset"] - group["offsets"][-1])
        else:
            group["runs"].append([bit])
        group["offsets"].append(row["offset"])
        previous = key
    table = []
    for (bus, edge, layer), group in groups.items():
        indexed = [bit for run in group["runs"] for bit in run if bit is not None]
        name = f"{bus}[{max(indexed)}:{min(indexed)}]" if indexed else bus
        gaps = sorted({round(gap, 3) for gap in group["gaps"]})
        pitch = "" if not gaps else f"{gaps[0]:.3f}" if len(gaps) == 1 else f"{gaps[0]:.3f} to {gaps[-1]:.3f}"
        table.append({"bus": name, "edge": edge, "layer": layer, "pins": len(group["offsets"]),
                      "first": group["offsets"][0], "last": group["offsets"][-1], "pitch": pitch,
                      "order": bit_order(group["runs"]) if indexed else ""})
    table.sort(key=lambda group: (EDGES.index(group["edge"]), group["first"]))
    return table


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(orders, path, sources):
    lines = [f".. Generated by scripts/pin_order.py from {', '.join(sources)}. Do not edit.", ""]
    header = ["Bus", "Edge", "Layer", "Pins", "First (um)", "Last (um)", "Pitch (um)", "Bit order"]
    for design, rows in orders:
        title = f"``{design}``"
        lines += [title, "~" * len(title), ""]
        cells = [[f"``{group['bus']}``", group["edge"], group["layer"], str(group["pins"]),
                  f"{group['first']:.3f}", f"{group['last']:.3f}", group["pitch"], group["order"]]
                 for group in bus_groups(rows)]
        lines += rst_table(header, cells) + [""]
    Path(path).write_text("\n".join(lines))


def compare(first, second, names):
    """Print the pins whose place differs between two layouts, and count them."""
    before = {row["pin"]: row for row in first}
    after = {row["pin"]: row for row in second}
    differences = 0
    for name in sorted(before.keys() | after.keys()):
        old, new = before.get(name), after.get(name)
        if old is None or new is None:
            print(f"pin-order: {name} only in {names[0] if new is None else names[1]}")
            differences += 1
        elif (old["edge"], old["layer"], round(old["offset"], 3)) != (new["edge"], new["layer"], round(new["offset"], 3)):
            print(f"pin-order: {name} at {old['edge']} {old['layer']} {old['offset']:.3f} in {names[0]}, "
                  f"at {new['edge']} {new['layer']} {new['offset']:.3f} in {names[1]}")
            differences += 1
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="final DEF of each level")
    parser.add_argument("--list", nargs="*", default=[], help="per-pin list for each DEF, in the same order")
    parser.add_argument("--rst", help="table of the buses of every DEF")
    parser.add_argument("--compare", nargs="*", default=[],
                        help="DEF of another revision for each DEF, whose pins must not differ")
    options = parser.parse_args()
    for extra, name in ((options.list, "--list"), (options.compare, "--compare")):
        if extra and len(extra) != len(options.defs):
            parser.error(f"{name} needs one file for each DEF")

    orders = []
    try:
        for index, path in enumerate(options.defs):
            design, rows = pin_order(path)
            edges = defaultdict(int)
            for row in rows:
                edges[row["edge"]] += 1
            print(f"pin-order: {design} {len(rows)} pins, "
                  + ", ".join(f"{edges[edge]} {edge}" for edge in EDGES if edges[edge]))
            orders.append((design, rows))
            if options.list:
                write_list(rows, options.list[index])
                print(f"pin-order: wrote {options.list[index]}")
            if options.compare:
                other_design, other_rows = pin_order(options.compare[index])
                if other_design != design:
                    raise PinError(f"{options.compare[index]} holds {other_design}, not {design}")
                moved = compare(rows, other_rows, (path, options.compare[index]))
                if moved:
                    print(f"FAIL pin-order: {moved} pins of {design} differ between {path} "
                          f"and {options.compare[index]}")
                    return 1
                print(f"pin-order: {design} pins identical in {options.compare[index]}")
    except (PinError, OSError) as error:
        print(f"FAIL pin-order: {error}")
        return 1

    if options.rst:
        write_rst(orders, options.rst, options.defs)
        print(f"pin-order: wrote {options.rst}")
    print(f"PASS pin-order: {len(orders)} layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
