#!/usr/bin/env python3
"""A final netlist without its fill, decap and tap cells, which have no logic and no timing view."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_cells import NetlistError, read_kit  # noqa: E402

UNCONNECTED = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(\s*\)\s*;\s*$")
INSTANCE_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--kit", default="build/kit", help="folder with approved.txt and cells.tsv")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    _, kinds = read_kit(options.kit)
    physical = {cell for cell, (kind, _) in kinds.items() if kind == "physical"}
    dropped = Counter()
    kept = []
    with open(options.netlist, encoding="utf-8") as netlist:
        for line in netlist:
            match = UNCONNECTED.match(line)
            if match and match.group(1) in physical:
                dropped[match.group(1)] += 1
                continue
            # A physical cell with connections would mean the netlist is not what the flow writes, so stop
            start = INSTANCE_START.match(line)
            if start and start.group(1) in physical:
                raise NetlistError(f"{start.group(1)} is instantiated with connections: {line.strip()[:80]}")
            kept.append(line)

    options.out.parent.mkdir(parents=True, exist_ok=True)
    temporary = options.out.with_name(options.out.name + ".part")
    temporary.write_text("".join(kept), encoding="utf-8")
    temporary.replace(options.out)
    summary = ", ".join(f"{cell} {count}" for cell, count in sorted(dropped.items())) or "none"
    print(f"handoff: {options.out}: {sum(dropped.values())} fill, decap and tap cells left out ({summary})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"logic_netlist: cannot write: {error}", file=sys.stderr)
        sys.exit(2)
