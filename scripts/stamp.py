#!/usr/bin/env python3
"""Content stamp of a stage's inputs."""

import hashlib
import sys
from pathlib import Path


def main() -> int:
    stamp = Path(sys.argv[1])
    lines = []
    for name in sys.argv[2:]:
        path = Path(name)
        if not path.is_file():
            print(f"stamp: missing input {name}", file=sys.stderr)
            return 1
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}\n")
    text = "".join(lines)

    # Rewrite only on a change, so that make sees the old date otherwise
    if stamp.is_file() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
