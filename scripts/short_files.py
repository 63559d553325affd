#!/usr/bin/env python3
"""Short derivative's design descriptions and sign-off configurations

Each level of the short derivative is built from revision 2's RTL at full
layers and has one revision, so its files are the nominal grade's revision 1
sign-off configuration with revision 2's design description. The
substitutions put in the level name, the locked limits, the build folder,
the constraint files and the patched sources. Every substitution must apply,
so that a change to the nominal files that this script does not know fails
here instead of leaving the derivative behind.

    python3 scripts/short_files.py           writes the files
    python3 scripts/short_files.py --check   fails if a written file differs
"""

import argparse
import json
import re
import sys
from pathlib import Path

SUFFIX = "_short"
LEVELS = ["eq_lane", "eq_train", "bojnice_eq"]
PATCHED = "build/eco/"

HEADER = "# Written by scripts/short_files.py from {sources}: edit those and run it again.\n"


def fail(reason):
    print(f"FAIL short-files: {reason}")
    sys.exit(1)


def patched(name):
    """Return the patched copy's path of an rtl/ or tb/ source."""
    if name.startswith(("rtl/", "tb/")):
        return PATCHED + name
    if name.startswith(PATCHED):
        return name
    fail(f"source {name} is neither in rtl/, tb/ nor {PATCHED}")


def design(level):
    """Return the derivative's design description of a level."""
    source = Path(f"designs/{level}_eco.json")
    data = json.loads(source.read_text())
    data["files"] = [patched(name) for name in data["files"]]
    data["bench"]["files"] = [patched(name) for name in data["bench"]["files"]]
    if not data["model"].startswith(PATCHED):
        fail(f"{source}: the model {data['model']} is not revision 2's")
    sdc = data.get("flow", {}).get("sdc")
    renamed = [re.sub(r"^constraints/(\w+)\.func\.sdc$", rf"constraints/\1{SUFFIX}.func.sdc", name) for name in sdc or []]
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


def configuration(level):
    """Return the derivative's sign-off configuration of a level."""
    source = Path(f"signoff/{level}.toml")
    text = source.read_text()
    name = f"{level}{SUFFIX}"
    text = substitute(text, r"\A# ([^\n]*)", r"# \1, short derivative", source)
    text = substitute(text, rf'^include = "signoff/{level}\.limits\.toml"$',
                      f'include = "signoff/{name}.limits.toml"', source)
    text = substitute(text, rf'^design = "designs/{level}\.json"$', f'design = "designs/{name}.json"', source)
    text = substitute(text, r'"build/flow/', '"build/short/flow/', source)
    text = substitute(text, r'"constraints/(\w+)\.(func|shift)\.sdc"', rf'"constraints/\1{SUFFIX}.\2.sdc"', source, 2)
    text = substitute(text, r'^  "(rtl|tb)/', rf'  "{PATCHED}\1/', source)
    if level == "bojnice_eq":
        # The top's levels check reads the partitions' runs of the derivative.
        for partition in ("eq_lane", "eq_train"):
            text = substitute(text, rf'^(gds = "build/short/flow/{partition}/final\.gds")$',
                              rf'\1\nreport = "build/signoff/{partition}{SUFFIX}/report.json"', source)
    if "build/flow/" in text or re.search(r'"(rtl|tb)/', text):
        fail(f"{source}: a path of the released build is left in the derivative's file")
    return HEADER.format(sources=f"{source} and designs/{level}_eco.json") + text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--check", action="store_true", help="compare, write nothing")
    args = parser.parse_args()
    files = {}
    for level in LEVELS:
        files[Path(f"designs/{level}{SUFFIX}.json")] = design(level)
        files[Path(f"signoff/{level}{SUFFIX}.toml")] = configuration(level)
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
    print(f"PASS short-files: {len(files)} files of the short derivative "
          + ("match the nominal grade's" if args.check else "written"))


def same_but_bumps(old, new):
    """A top's supply feeds are rewritten from its own layout by make bump-sources."""
    block = re.compile(r"# begin bump feeds.*?# end bump feeds\n", re.S)
    return block.sub("", old) == block.sub("", new)


if __name__ == "__main__":
    main()
