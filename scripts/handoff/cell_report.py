#!/usr/bin/env python3
"""Cell report of each level's netlists: families, clock-tree cells and hold buffers, cell list and SLVT share."""

import argparse
import hashlib
import re
import subprocess
import sys
import textwrap
import time
from collections import Counter
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
from check_cells import (DECLARATIONS, MACROS, TOKEN, NetlistError, read_kit, read_masters,  # noqa: E402
                         skip_group, strip_comments)

# Instance names that the flow gives the cells it adds: the tree builder's buffers, the top's trunk and its
# delay buffers, the register files' clock buffers, and hold repair
CLOCK_TREE = re.compile(r"^(clkbuf|clkroot|clktrunk|clktap)_")
HOLD = re.compile(r"^hold\d+$")
DRIVE = re.compile(r"^(?P<family>[A-Z0-9]+?)x(?:\d*)(?:p\d+)?[A-Za-z]*$")
STAGES = {".v": "Final", ".def": "ECO"}


def family(master):
    stem = re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)
    match = DRIVE.match(stem)
    return match.group("family") if match else stem


def verilog_instances(path):
    """(master, hierarchical name) of every leaf instance, through the module hierarchy."""
    tokens = TOKEN.findall(strip_comments(Path(path).read_text(encoding="utf-8", errors="replace")))
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError(f"expected 'module', found '{tokens[position]}'")
        name = tokens[position + 1].lstrip("\\")
        position += 2
        while tokens[position] != ";":
            position = skip_group(tokens, position, "(", ")") if tokens[position] == "(" else position + 1
        position += 1
        instances = []
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in DECLARATIONS:
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            master = word.lstrip("\\")
            position += 1
            if tokens[position] == "#":
                position = skip_group(tokens, position + 1, "(", ")")
            while True:
                instance = tokens[position].lstrip("\\")
                position += 1
                if tokens[position] == "[":
                    position = skip_group(tokens, position, "[", "]")
                position = skip_group(tokens, position, "(", ")")
                instances.append((master, instance))
                if tokens[position] == ",":
                    position += 1
                    continue
                position += 1
                break
        modules[name] = instances
        position += 1
    return modules


def flatten(modules, top):
    found = []
    stack = [(top, "")]
    while stack:
        module, prefix = stack.pop()
        for master, instance in modules[module]:
            if master in modules:
                stack.append((master, f"{prefix}{instance}/"))
            else:
                found.append((master, f"{prefix}{instance}"))
    return found


def def_instances(path):
    text = Path(path).read_text(encoding="utf-8", errors="replace")
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise NetlistError(f"{path}: no COMPONENTS section")
    return [(words[2], words[1]) for words in (statement.split() for statement in section.group(1).split(";")) if words]


def instances(path, top):
    if str(path).endswith(".def"):
        return def_instances(path)
    return flatten(verilog_instances(path), top)


def run_check(script, netlist, top, kit):
    """Exit status and output of one of the project's cell checks."""
    result = subprocess.run([sys.executable, str(HERE.parent / script), str(netlist), "--top", top, "--kit", kit],
                            capture_output=True, text=True)
    if result.returncode not in (0, 1):
        raise NetlistError(f"{script} could not judge {netlist}: {result.stderr.strip() or result.stdout.strip()}")
    return result.returncode, result.stdout


def stage_of(path):
    if "synth" in Path(path).parts:
        return "Synthesis"
    return STAGES.get(Path(path).suffix, Path(path).stem)


def stamp_of(path):
    """The stage stamp beside a netlist, which holds the checksums of the stage's inputs."""
    path = Path(path)
    for stamp in (path.with_suffix(".inputs"), path.parent / "inputs.sha256"):
        if stamp.exists():
            return stamp
    return None


def netlist_figures(path, top, kit, kinds):
    masters_top, totals = read_masters(path, top)
    listed = instances(path, masters_top)
    if Counter(master for master, _ in listed) != totals:
        raise NetlistError(f"{path}: the instance list and the cell check count different cells")
    figures = Counter()
    families = Counter()
    clock_tree = Counter()
    hold = Counter()
    for master, name in listed:
        leaf = name.rsplit("/", 1)[-1]
        figures["instances"] += 1
        if master in MACROS:
            figures["macros"] += 1
        elif kinds.get(master, ("", ""))[0] == "physical":
            figures["physical"] += 1
        else:
            figures["standard"] += 1
            if CLOCK_TREE.match(leaf):
                clock_tree[master] += 1
            elif HOLD.match(leaf):
                hold[master] += 1
            else:
                families[family(master)] += 1

    cells_status, cells_out = run_check("check_cells.py", path, masters_top, kit)
    slvt_status, slvt_out = run_check("check_slvt.py", path, masters_top, kit)
    off_list = re.search(r"^off-list masters: (\d+)(?: \((.*)\))?$", cells_out, re.M)
    falling = re.search(r"^falling-edge flops: (\d+)(?: \((.*)\))?$", cells_out, re.M)
    share = re.search(r"^SLVT share (\S+)% against at most (\S+)%: (\w+)$", slvt_out, re.M)
    if not off_list or not falling or not share:
        raise NetlistError(f"{path}: cannot read the cell checks' verdicts")
    return {
        "path": str(path), "stage": stage_of(path), "figures": figures, "families": families,
        "clock_tree": clock_tree, "hold": hold,
        "off_list": int(off_list.group(1)), "off_list_names": off_list.group(2) or "",
        "falling": int(falling.group(1)), "falling_names": falling.group(2) or "",
        "cells_verdict": "PASS" if cells_status == 0 else "FAIL",
        "slvt": float(share.group(1)), "slvt_limit": float(share.group(2)), "slvt_verdict": share.group(3),
    }


def table(header, rows):
    """A simple reStructuredText table."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    def line(row):
        return "  ".join(str(value).rjust(width) if isinstance(value, (int, float)) else str(value).ljust(width)
                         for value, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def level_section(level, netlists):
    stages = [netlist["stage"] for netlist in netlists]
    lines = [level, "-" * len(level), ""]
    rows = [
        ["Instances"] + [netlist["figures"]["instances"] for netlist in netlists],
        ["Fill, decap and tap"] + [netlist["figures"]["physical"] for netlist in netlists],
        ["Macros"] + [netlist["figures"]["macros"] for netlist in netlists],
        ["Standard cells"] + [netlist["figures"]["standard"] for netlist in netlists],
        ["of which clock-tree cells"] + [sum(netlist["clock_tree"].values()) for netlist in netlists],
        ["of which hold buffers"] + [sum(netlist["hold"].values()) for netlist in netlists],
        ["Off-list masters"] + [netlist["off_list"] for netlist in netlists],
        ["Falling-edge flops"] + [netlist["falling"] for netlist in netlists],
        ["Cell list"] + [netlist["cells_verdict"] for netlist in netlists],
        ["SLVT share (at most 25%)"] + [f"{netlist['slvt']:.2f}% {netlist['slvt_verdict']}" for netlist in netlists],
    ]
    lines += table(["Figure"] + stages, rows) + [""]
    for netlist in netlists:
        if netlist["off_list_names"] or netlist["falling_names"]:
            lines.append(f"The {netlist['stage'].lower()} netlist holds barred cells: "
                         f"{', '.join(filter(None, [netlist['off_list_names'], netlist['falling_names']]))}.")
            lines.append("")

    lines += ["Standard cells by family, clock-tree cells and hold buffers aside:", ""]
    names = sorted(set().union(*(netlist["families"] for netlist in netlists)),
                   key=lambda name: (-netlists[-1]["families"][name], name))
    lines += table(["Family"] + stages, [[name] + [netlist["families"][name] for netlist in netlists] for name in names])
    lines.append("")

    for key, title in (("clock_tree", "Clock-tree cells"), ("hold", "Hold buffers")):
        masters = sorted(set().union(*(netlist[key] for netlist in netlists)))
        if not masters:
            lines += [f"{title}: none in any netlist.", ""]
            continue
        lines += [f"{title} by master:", ""]
        lines += table(["Master"] + stages, [[master] + [netlist[key][master] for netlist in netlists] for master in masters])
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("LEVEL", "NETLIST"),
                        help="a level and its netlists or DEFs, in flow order")
    parser.add_argument("--kit", default="build/kit")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--repo", default=".", help="the checkout whose commit the report names")
    parser.add_argument("--build", default="", help="what was built, where it is not the checkout as it stands")
    options = parser.parse_args()

    _, kinds = read_kit(options.kit)
    git = ["git", "-C", options.repo]
    commit = subprocess.run(git + ["rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(git + ["status", "--porcelain"], capture_output=True, text=True).stdout.strip()
    if not commit:
        raise NetlistError(f"no commit found in {options.repo}")
    inputs = []
    sections = []
    failed = []
    for level, *paths in options.level:
        if not paths:
            raise NetlistError(f"no netlist for {level}")
        netlists = []
        for path in paths:
            netlist = netlist_figures(path, level, options.kit, kinds)
            netlists.append(netlist)
            stamp = stamp_of(path)
            written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(Path(path).stat().st_mtime))
            inputs.append([f"``{path}``", written, stamp.name if stamp else "-", sha_prefix(stamp) if stamp else "-"])
            if netlist["cells_verdict"] != "PASS":
                failed.append(f"{path}: cell list FAIL, off-list {netlist['off_list_names'] or 'none'}, "
                              f"falling-edge {netlist['falling_names'] or 'none'}")
            if netlist["slvt_verdict"] != "PASS":
                failed.append(f"{path}: SLVT share {netlist['slvt']:.2f}%")
            print(f"cells: {level} {netlist['stage']}: {netlist['figures']['standard']} standard cells, "
                  f"{sum(netlist['clock_tree'].values())} clock-tree, {sum(netlist['hold'].values())} hold, "
                  f"off-list {netlist['off_list']}, SLVT {netlist['slvt']:.2f}%: {netlist['cells_verdict']}")
        sections += level_section(level, netlists)

    lines = [
        "Cell report",
        "===========",
        "",
        ".. Generated by scripts/handoff/cell_report.py (make cell-report), do not edit",
        "",
        *textwrap.wrap(
            f"This report is generated by ``scripts/handoff/cell_report.py`` (``make cell-report``) at commit {commit}"
            + (" with local changes" if changed else "") + (f", of {options.build}" if options.build else "")
            + f", on {time.strftime('%Y-%m-%d')}, from the netlists "
            "below. The stamp is the flow's record of a stage's inputs, so netlists with the same stamp checksum come "
            "from the same run.", 115, break_on_hyphens=False),
        "",
    ]
    lines += table(["Netlist", "Written", "Stamp", "Stamp checksum"], inputs) + [""]
    lines += textwrap.wrap(
        "Off-list masters and the SLVT share are the verdicts of ``scripts/check_cells.py`` and "
        "``scripts/check_slvt.py`` on each netlist. Standard cells leave out fill, decap and tap cells and the "
        "macros. Clock-tree cells and hold buffers are found by the instance names that the flow gives them "
        "(``clkbuf_``, ``clkroot_``, ``clktrunk_`` and ``clktap_`` for the tree, ``hold`` and a number for hold "
        "repair), and the synthesized netlist has neither. Families drop the drive strength and the threshold "
        "flavour (``BUFx12f_ASAP7_75t_L`` is ``BUF``).", 115, break_on_hyphens=False) + [""]
    lines += sections
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text("\n".join(lines).rstrip("\n") + "\n")
    print(f"cells: wrote {options.out}")
    for failure in failed:
        print(f"FAIL cells: {failure}")
    return 1 if failed else 0


def sha_prefix(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, IndexError) as error:
        print(f"cell_report: cannot report: {error}", file=sys.stderr)
        sys.exit(2)
