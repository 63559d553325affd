#!/usr/bin/env python3
"""Faster grade's design descriptions and sign-off configurations, from the nominal grade's

Each file of the faster grade is the nominal grade's with the grade's
differences put in: the clock periods, the locked limits of its own level
name, its build folder, its constraint files, the partitions' port budgets
and the runs that a top reads of its partitions. Every substitution must
apply, so that a change to the nominal files that this script does not
know fails here instead of leaving the faster grade behind.

    python3 scripts/grade_files.py           writes the files
    python3 scripts/grade_files.py --check   fails if a written file differs
"""

import argparse
import json
import re
import sys
from pathlib import Path

SUFFIX = "_fast"
LEVELS = ["eq_lane", "eq_train", "bojnice_eq"]
REVISIONS = ["", "_eco"]

# Clock periods of the nominal grade and the faster grade, in ns
PERIODS = {0.9475: 0.9024, 1.895: 1.8048}

# Port budget of a partition in the functional mode, in ns (Bojnice-EQ
# specification, section Faster grade)
BUDGET = ("0.600", "0.560")

HEADER = "# Written by scripts/grade_files.py from {source}: edit that file and run it again.\n"


def fail(reason):
    print(f"FAIL grade-files: {reason}")
    sys.exit(1)


def design(level, revision):
    """Return the faster grade's design description of a level and revision."""
    source = Path(f"designs/{level}{revision}.json")
    data = json.loads(source.read_text())
    clocks = data.get("clocks")
    if not clocks:
        fail(f"{source} has no clocks")
    for clock in clocks:
        for key in ("period_ns", "target_ns"):
            if clock.get(key) not in PERIODS:
                fail(f"{source}: clock {clock.get('port')} {key} {clock.get(key)} is not a nominal period")
            clock[key] = PERIODS[clock[key]]
    sdc = data.get("flow", {}).get("sdc")
    if not sdc:
        fail(f"{source} names no flow constraints")
    renamed = [re.sub(r"^constraints/(\w+)\.func\.sdc$", rf"constraints/\1{SUFFIX}.func.sdc", name) for name in sdc]
    if renamed == sdc:
        fail(f"{source}: no functional-mode constraints among {sdc}")
    data["flow"]["sdc"] = renamed
    return json.dumps(data, indent=1) + "\n"


def substitute(text, pattern, replacement, source, least=1):
    """Replace a pattern that must occur at least `least` times."""
    text, count = re.subn(pattern, replacement, text, flags=re.M)
    if count < least:
        fail(f"{source}: '{pattern}' occurs {count} times, expected at least {least}")
    return text


def configuration(level, revision):
    """Return the faster grade's sign-off configuration of a level and revision."""
    source = Path(f"signoff/{level}{revision}.toml")
    text = source.read_text()
    name = f"{level}{SUFFIX}{revision}"
    text = substitute(text, r"\A# ([^\n]*)", rf"# \1, faster grade", source)
    text = substitute(text, rf'^include = "signoff/{level}\.limits\.toml"$',
                      f'include = "signoff/{level}{SUFFIX}.limits.toml"', source)
    text = substitute(text, rf'^design = "designs/{level}{revision}\.json"$',
                      f'design = "designs/{name}.json"', source)
    text = substitute(text, r'"build/flow/', '"build/fast/flow/', source)
    text = substitute(text, r'"constraints/(\w+)\.(func|shift)\.sdc"', rf'"constraints/\1{SUFFIX}.\2.sdc"', source, 2)
    text = text.replace('"build/signoff/eq_train_eco/', f'"build/signoff/eq_train{SUFFIX}_eco/')
    if level == "bojnice_eq":
        # The top's levels check reads the partitions' runs of this grade.
        train_run = f"build/signoff/eq_train{SUFFIX}{revision}/report.json"
        lane_run = f"build/signoff/eq_lane{SUFFIX}/report.json"
        if revision == "":
            text = substitute(text, r'^(gds = "build/fast/flow/eq_train/final\.gds")$',
                              rf'\1\nreport = "{train_run}"', source)
        text = substitute(text, r'^(gds = "build/fast/flow/eq_lane/final\.gds")$',
                          rf'\1\nreport = "{lane_run}"', source)
    else:
        # A minimum delay of the faster grade's own stands in a comment after
        # the nominal one.
        text = substitute(text, r"^(input_ns|output_ns|input_pct|output_pct) = \[[-0-9.]+, ([0-9.]+)\]"
                          r"  # faster grade ([-0-9.]+)$", r"\1 = [\3, \2]", source, 0)
        text = substitute(text, rf"^(input_ns|output_ns) = \[([-0-9.]+), {re.escape(BUDGET[0])}\]$",
                          rf"\1 = [\2, {BUDGET[1]}]", source, 2)
    if "build/flow/" in text or "designs/" + level + revision + ".json" in text:
        fail(f"{source}: a nominal path is left in the faster grade's file")
    return HEADER.format(source=source) + text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true", help="compare, write nothing")
    args = parser.parse_args()
    files = {}
    for level in LEVELS:
        for revision in REVISIONS:
            files[Path(f"designs/{level}{SUFFIX}{revision}.json")] = design(level, revision)
            files[Path(f"signoff/{level}{SUFFIX}{revision}.toml")] = configuration(level, revision)
    stale = []
    for path, text in files.items():
        if args.check:
            old = path.read_text() if path.exists() else None
            if old is None:
                stale.append(f"{path} (missing)")
            elif old != text and not same_but_bumps(old, text):
                stale.append(str(path))
        else:
            path.write_text(text)
    if stale:
        fail(f"{len(stale)} files differ from the nominal grade's: {', '.join(stale)}")
    print(f"PASS grade-files: {len(files)} files of the faster grade "
          + ("match the nominal grade's" if args.check else "written"))


def same_but_bumps(old, new):
    """A top's supply feeds are rewritten from its own layout by make bump-sources."""
    block = re.compile(r"# begin bump feeds.*?# end bump feeds\n", re.S)
    return block.sub("", old) == block.sub("", new)


if __name__ == "__main__":
    main()
