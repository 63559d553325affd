#!/usr/bin/env python3
"""SLVT share of the standard cells in a layout or netlist."""

import gzip
import re
import sys
from collections import Counter
from pathlib import Path

MAX_SLVT = 0.35
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


def fail(reason):
    print(f"FAIL check-vt: {reason}")
    sys.exit(1)


def def_masters(text):
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail("no COMPONENTS section in the DEF")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        fail(f"read {len(masters)} of the {section.group(1)} components that the DEF declares")
    return masters


def verilog_masters(text):
    if len(re.findall(r"^\s*module\b", text, re.M)) != len(re.findall(r"^\s*endmodule\b", text, re.M)):
        fail("the netlist has a module without its endmodule")
    found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M)
    return [master for master in found if master not in KEYWORDS]


if len(sys.argv) != 2:
    fail("usage: check_vt.py LAYOUT.def|NETLIST.v")
path = Path(sys.argv[1])
if not path.is_file():
    fail(f"no file {path}")
opener = gzip.open if path.suffix == ".gz" else open
with opener(path, "rt") as stream:
    text = stream.read()
kind = path.name.removesuffix(".gz").rsplit(".", 1)[-1]
if kind == "def":
    masters = def_masters(text)
elif kind in ("v", "sv"):
    masters = verilog_masters(text)
else:
    fail(f"{path} is neither DEF nor Verilog")
print(f"check-vt: {len(masters)} instances in {path}")

# Count standard cells by flavour, without fill, taps and decaps
flavours = Counter()
physical = 0
others = Counter()
for master in masters:
    match = CELL.match(master)
    if not match:
        others[master] += 1
    elif match.group(1).startswith(PHYSICAL):
        physical += 1
    else:
        flavours[match.group(2)] += 1
cells = sum(flavours.values())
print(f"check-vt: {physical} fill, tap and decap cells left out")
for master, count in sorted(others.items()):
    print(f"check-vt: {count} x {master} left out, not a standard cell")
if cells == 0:
    fail(f"no standard cells found in {path}")
for flavour in ("L", "R", "SL"):
    print(f"check-vt: {flavour:2} {flavours[flavour]:7} ({flavours[flavour] / cells:.1%})")

share = flavours["SL"] / cells
figures = f"SLVT {flavours['SL']} of {cells} cells ({share:.1%}, at most {MAX_SLVT:.0%})"
if share > MAX_SLVT:
    fail(figures)
print(f"PASS check-vt: {figures}")
