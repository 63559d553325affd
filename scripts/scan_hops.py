"""Delay cells on scan hops"""

import argparse
import collections
import re
import sys
import tkinter
from pathlib import Path

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(reason):
    print(f"FAIL scan-hops: {reason}")
    sys.exit(1)


def read_netlist(path):
    cells = {}
    for master, name, body in INSTANCE.findall(path.read_text()):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def read_chains(path):
    chains = []
    for line in path.read_text().splitlines():
        words = line.split(" ", 4)
        flops = [name.replace("\\", "") for name in tkinter.Tcl().splitlist(words[4])]
        chains.append((words[1], flops))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    arguments = parser.parse_args()
    for path in (arguments.netlist, arguments.chains):
        if not path.exists():
            fail(f"no {path}")

    cells = read_netlist(arguments.netlist)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
    print(f"scan-hops: {len(cells)} instances in {arguments.netlist}")

    # Trace a clock pin up to the clock port
    def clock_path(flop):
        path = []
        net = cells[flop][1]["CLK"]
        while net in driver:
            inst = driver[net]
            path.append(inst)
            pins = cells[inst][1]
            net = pins.get("CLK", pins.get("A"))
        return path[::-1]

    # Walk each hop back from SI to the flop before
    # The clock cells that the two flops do not share are counted on both
    # sides, since the derates go against a hold check on all of them.
    hops = collections.Counter()
    delays = collections.Counter()
    total = 0
    for bit, flops in read_chains(arguments.chains):
        count = 0
        for launch, capture in zip(flops, flops[1:]):
            net = cells[capture][1]["SI"]
            cells_on_hop = 0
            while driver.get(net) != launch:
                inst = driver.get(net)
                if inst is None or "A" not in cells[inst][1]:
                    fail(f"chain {bit}: SI of {capture} is not reached from {launch}")
                cells_on_hop += cells[inst][0].startswith("HB")
                net = cells[inst][1]["A"]
            launch_path = clock_path(launch)
            capture_path = clock_path(capture)
            shared = 0
            while shared < min(len(launch_path), len(capture_path)) and \
                    launch_path[shared] == capture_path[shared]:
                shared += 1
            apart = len(launch_path) + len(capture_path) - 2 * shared
            hops[apart] += 1
            delays[apart] += cells_on_hop
            count += cells_on_hop
        print(f"scan-hops: chain {bit}, {len(flops)} flops, {count} delay cells on its hops")
        total += count

    print("scan-hops: clock cells apart  hops  delay cells")
    for apart in sorted(hops):
        print(f"scan-hops: {apart:16d}  {hops[apart]:4d}  {delays[apart]:11d}")
    every = sum(1 for master, _ in cells.values() if master.startswith("HB"))
    print(f"scan-hops: {total} of the netlist's {every} delay cells on {sum(hops.values())} hops")


if __name__ == "__main__":
    main()
