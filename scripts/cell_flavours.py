#!/usr/bin/env python3
"""LVT and SLVT names for the kit's RVT cell models."""

import re
import sys
from pathlib import Path

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def fail(reason):
    print(f"FAIL cell-flavours: {reason}")
    sys.exit(1)


if len(sys.argv) < 3:
    fail("usage: cell_flavours.py OUTPUT MODEL...")
output, models = sys.argv[1], sys.argv[2:]

# Wrap each RVT model once for every other flavour
# The threshold changes timing only, so the RVT function serves all three.
lines = ["// LVT and SLVT cells on the RVT models", ""]
count = 0
for path in models:
    if not Path(path).is_file():
        fail(f"no cell model {path}")
    for base, ports, body in MODULE.findall(Path(path).read_text()):
        pins = [pin.strip() for pin in ports.split(",") if pin.strip()]
        declarations = [f"  {kind} {names.strip()};" for kind, names in DECLARATION.findall(body)]
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        for flavour in ("L", "SL"):
            header = f" ({', '.join(pins)})" if pins else ""
            lines.append(f"module {base}_ASAP7_75t_{flavour}{header};")
            lines.extend(declarations)
            if pins:
                lines.append(f"  {base}_ASAP7_75t_R u_cell ({connections});")
            lines += ["endmodule", ""]
        count += 1
if count == 0:
    fail("no RVT cell in the models given")

Path(output).parent.mkdir(parents=True, exist_ok=True)
Path(output).write_text("\n".join(lines))
print(f"cell-flavours: {count} RVT cells wrapped as LVT and SLVT in {output}")
