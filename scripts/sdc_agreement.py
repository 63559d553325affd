#!/usr/bin/env python3
"""Compare endpoint slacks under the project's constraints and the hand-off ones

Each input holds one line an endpoint (kind, endpoint, slack in ps, tab
separated) and ends with a line 'end' and the count of endpoints, which the
timing script writes last. A missing, unreadable, empty or truncated input
ends the comparison with one FAIL line that names every such input.
"""

import argparse
import sys
from pathlib import Path


def read(path, role):
    """Give the slacks of one input, or None and what is wrong with it"""
    try:
        text = Path(path).read_text()
    except FileNotFoundError:
        return None, f"{role} {path} is missing"
    except (OSError, UnicodeDecodeError) as error:
        return None, f"{role} {path} is unreadable ({error.__class__.__name__})"
    slacks = {}
    count = None
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("\t")
        if count is not None:
            return None, f"{role} {path} has line {number} after its end line"
        if len(fields) == 2 and fields[0] == "end" and fields[1].isdigit():
            count = int(fields[1])
            continue
        try:
            if len(fields) != 3 or fields[0] not in ("max", "min"):
                raise ValueError
            slacks[(fields[0], fields[1])] = float(fields[2])
        except ValueError:
            return None, f"{role} {path} has an unparsed line {number}: {line[:80]!r}"
    if count is None:
        return None, f"{role} {path} is truncated (no end line after {len(slacks)} endpoints)"
    if count != len(slacks) or not slacks:
        return None, f"{role} {path} holds {len(slacks)} endpoints where its end line gives {count}"
    return slacks, None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("project")
    parser.add_argument("handoff")
    args = parser.parse_args()
    (project, wrong_project), (handoff, wrong_handoff) = (
        read(args.project, "project slacks"), read(args.handoff, "hand-off slacks"))
    wrong = [text for text in (wrong_project, wrong_handoff) if text]
    if wrong:
        print(f"FAIL sdc-agreement: {args.label}: {'; '.join(wrong)}")
        sys.exit(1)
    if project.keys() != handoff.keys():
        only = sorted(project.keys() ^ handoff.keys())
        print(f"FAIL sdc-agreement: {args.label}: {len(only)} endpoints timed under one set only, "
              f"such as {only[0][1]} ({only[0][0]})")
        sys.exit(1)
    # Registers must agree both ways. Ports may read worse under the hand-off
    # constraints, which can't credit an output with the clock path that it
    # shares with sign-off's reference register, but never better.
    registers = [key for key in project if "/" in key[1]]
    ports = [key for key in project if "/" not in key[1]]
    if not registers:
        print(f"FAIL sdc-agreement: {args.label}: no register endpoint in {args.project}")
        sys.exit(1)
    gap, worst = max((abs(project[key] - handoff[key]), key) for key in registers)
    optimism, bold = max((handoff[key] - project[key], key) for key in ports) if ports else (0.0, ("", ""))
    pessimism = max((project[key] - handoff[key] for key in ports), default=0.0)
    setup = min((value for (kind, _), value in project.items() if kind == "max"), default=float("nan"))
    hold = min((value for (kind, _), value in project.items() if kind == "min"), default=float("nan"))
    verdict = "PASS" if gap <= args.tolerance and optimism <= args.tolerance else "FAIL"
    print(f"{verdict} sdc-agreement: {args.label}: {len(registers)} register ends agree to {gap:.3f} ps "
          f"(worst at {worst[1]}, {worst[0]}); {len(ports)} port ends at most {max(optimism, 0.0):.3f} ps better"
          f"{f' ({bold[1]}, {bold[0]})' if optimism > 0 else ''} and {pessimism:.1f} ps worse; "
          f"setup WNS {setup:.1f} ps, hold WNS {hold:.1f} ps")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
