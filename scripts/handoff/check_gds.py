#!/usr/bin/env python3
"""A level's GDS: one top cell, its blocks merged with their own layout, and which cells stay empty."""

import argparse
import fnmatch
import json
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db


def placements(layout, top):
    """How often each cell is placed in the whole hierarchy under top."""
    counts = Counter({top.cell_index(): 1})
    # Parents have more levels below them than their children, so they come first
    order = [top.cell_index()] + sorted(top.called_cells(), key=lambda index: -layout.cell(index).hierarchy_levels())
    for index in order:
        cell = layout.cell(index)
        for instance in cell.each_inst():
            counts[instance.cell_index] += counts[index] * instance.size()
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--empty", nargs="*", default=[], help="cell name patterns that may have no layout")
    parser.add_argument("--block", action="append", default=[], help="NAME=COUNT of a block merged with its layout")
    parser.add_argument("--summary", type=Path, help="JSON with the counts, for the manifest")
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    findings = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        findings.append(f"top cells {', '.join(tops) or 'none'}, expected {options.top} alone")
    top = layout.cell(options.top)
    if top is None:
        print(f"FAIL gds: no cell {options.top}")
        return 1

    counts = placements(layout, top)
    empty = {}
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            empty[cell.name] = counts[index]
    for name, count in sorted(empty.items()):
        allowed = any(fnmatch.fnmatch(name, pattern) for pattern in options.empty)
        placed = f"{count} placement{'s' if count != 1 else ''}"
        print(f"gds: {name} is an empty cell, {placed}{'' if allowed else ', which no pattern allows'}")
        if not allowed:
            findings.append(f"{name} has no layout")

    blocks = {}
    for item in options.block:
        name, _, expected = item.partition("=")
        cell = layout.cell(name)
        if cell is None:
            findings.append(f"no block {name}")
            continue
        placed = sum(instance.size() for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        children = len(list(cell.each_child_cell()))
        box = cell.dbbox()
        blocks[name] = placed
        print(f"gds: {name} placed {placed} times under {options.top}, {box.width():.3f} x {box.height():.3f} um, "
              f"{children} child cells")
        if expected and placed != int(expected):
            findings.append(f"{name} is placed {placed} times, expected {expected}")
        if box.empty() or children == 0:
            findings.append(f"{name} has no layout of its own, only an outline")

    box = top.dbbox()
    print(f"gds: {options.top} {box.width():.3f} x {box.height():.3f} um, {len(list(top.called_cells()))} cells below it")
    if options.summary:
        options.summary.parent.mkdir(parents=True, exist_ok=True)
        options.summary.write_text(json.dumps({"top": options.top, "empty": empty, "blocks": blocks}, indent=1) + "\n")
    for finding in findings:
        print(f"FAIL gds: {finding}")
    print(f"gds: {options.top} {'FAIL' if findings else 'PASS'}")
    return 1 if findings else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError) as error:
        print(f"check_gds: cannot check: {error}", file=sys.stderr)
        sys.exit(2)
