#!/usr/bin/env python3
"""SRAM power in the sign-off power analysis of each level."""

import sys
from pathlib import Path

MIN_SRAM_MW = 3.0
SRAM = "fakeregfile_64x64"
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# SRAMs of each level's own, and the partitions that the top holds
OWN_SRAMS = {"eq_lane": 16, "eq_train": 8, "bojnice_eq": 0}
TOP_PARTITIONS = {"eq_lane": 4, "eq_train": 1}


def fail(reason):
    print(f"FAIL check-sram-power: {reason}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"no power table {path}; run the full sign-off of {path.parent.parent.name}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path} does not start with the header {' '.join(HEADER)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            rows.append((fields[0], fields[1], *(float(value) for value in fields[2:])))
        except ValueError:
            fail(f"{path} line {number} unparsed: {line}")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def main():
    if len(sys.argv) < 2:
        fail("usage: check_sram_power.py SIGNOFF_DIR...")
    checked = 0
    lowest = None
    below = []
    for folder in map(Path, sys.argv[1:]):
        # A run of the faster grade or the short derivative carries its suffix
        level = folder.name.removesuffix("_fast").removesuffix("_short")
        if level not in OWN_SRAMS:
            fail(f"{folder} is no level of the design ({', '.join(OWN_SRAMS)})")
        rows = read_table(folder / "power" / "instances.tsv")
        srams = [row for row in rows if row[1] == SRAM]
        print(f"check-sram-power: {level}, {len(rows)} instances, {len(srams)} SRAMs")
        if len(srams) != OWN_SRAMS[level]:
            fail(f"{level} has {len(srams)} SRAMs in its power table, planned {OWN_SRAMS[level]}")

        # Count the partitions' SRAMs at the top
        if level == "bojnice_eq":
            for partition, copies in TOP_PARTITIONS.items():
                found = sum(1 for row in rows if row[1] == partition)
                print(f"check-sram-power: bojnice_eq holds {found} {partition}, each with "
                      f"{OWN_SRAMS[partition]} SRAMs in its own run")
                if found != copies:
                    fail(f"bojnice_eq holds {found} {partition}, planned {copies}")

        for name, _, internal, switching, leakage, total in srams:
            milliwatts = 1e3 * total
            print(f"check-sram-power: {level} {name} {milliwatts:.3f} mW (internal {1e3 * internal:.3f}, "
                  f"switching {1e3 * switching:.3f}, leakage {1e3 * leakage:.3f})")
            checked += 1
            lowest = min(lowest or (milliwatts, level, name), (milliwatts, level, name))
            if milliwatts < MIN_SRAM_MW:
                below.append(f"{level} {name} {milliwatts:.3f} mW")
    if below:
        fail(f"{len(below)} SRAMs under {MIN_SRAM_MW:.0f} mW, first {below[0]}")
    if lowest is None:
        fail("no SRAM in the tables given")
    print(f"PASS check-sram-power: {checked} SRAMs at {MIN_SRAM_MW:.0f} mW or more, "
          f"lowest {lowest[0]:.3f} mW ({lowest[1]} {lowest[2]})")


if __name__ == "__main__":
    main()
