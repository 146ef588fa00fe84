#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its size, checksum, level, corner and origin."""

import argparse
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
REGISTER_FILES = ("fakeregfile_128x64", "fakeregfile_64x64")
COLUMNS = ("file", "bytes", "sha256", "level", "kind", "corner", "mode", "source", "run", "notes")


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(repo, *arguments):
    result = subprocess.run(["git", "-C", repo, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        raise ManifestError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def run_of(source, stamp, stage):
    """The flow run that wrote a source: its stage, the time it was written and its stamp's checksum."""
    if not source.exists():
        raise ManifestError(f"no source {source}")
    if not stamp.exists():
        raise ManifestError(f"no stage stamp {stamp}")
    written = time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(source.stat().st_mtime))
    return f"{stage} of {written}, stamp {sha256(stamp)[:12]}"


def read_timing(path):
    references = {}
    register_files = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            references[fields[1]] = (fields[2], float(fields[3]), float(fields[4]), float(fields[5]))
        elif fields[0] == "register_files":
            register_files[fields[2]] = float(fields[3])
    return references, register_files


def describe(path, level, options):
    """Kind, corner, mode, source, run and notes of one hand-off file."""
    flow = Path(options.flow) / level
    name = path.name
    final_stamp = flow / "6_final.inputs"
    views_stamp = flow / "views" / "views.inputs"
    gds = json.loads((Path(options.work) / f"{level}_gds.json").read_text())
    empty = ", ".join(f"{cell} ({count})" for cell, count in sorted(gds["empty"].items()))

    if name == f"{level}.gds":
        source = flow / "6_final.gds"
        notes = f"empty cells to merge: {empty}" if empty else ""
        if gds["blocks"]:
            merged = ", ".join(f"{count} {block}" for block, count in sorted(gds["blocks"].items()))
            notes = f"{merged} merged with their own GDS; {notes}"
        return "gds", "", "", source, run_of(source, final_stamp, "GDS of 6_final"), notes
    if name == f"{level}.lef":
        source = flow / "views" / f"{level}.lef"
        return "lef", "", "", source, run_of(source, views_stamp, "views"), options.lef_note.get(level, "")
    if name == f"{level}.v":
        source = flow / "6_final.v"
        return "netlist", "", "", source, run_of(source, final_stamp, "6_final"), "fill and tap cells left out"
    if name == f"{level}.spef":
        source = flow / "6_final.spef"
        return ("spef", " ".join(CORNERS), "", source, run_of(source, final_stamp, "6_final"),
                "the kit has one set of RC rules, so this extraction serves every corner")
    match = re.fullmatch(re.escape(level) + r"_([A-Z]+)\.lib", name)
    if match:
        source = flow / "views" / name
        notes = "one corner a session, timed without the clock port's driving cell"
        _, register_files = read_timing(Path(options.work) / f"{level}_func_{match.group(1)}.timing")
        if register_files:
            notes += "; arcs through the register files rest on their typical view"
        return "liberty", match.group(1), "", source, run_of(source, views_stamp, "views"), notes
    match = re.fullmatch(re.escape(level) + r"_([a-z]+)_([A-Z]+)\.sdc", name)
    if match:
        mode, corner = match.groups()
        source = Path("constraints") / f"{level}_{mode}.sdc"
        references, _ = read_timing(Path(options.work) / f"{level}_{mode}_{corner}.timing")
        reference = "; ".join(f"{clock} from {pin}, late {late:.1f} ps, early {early:.1f} ps, mean {mean:.1f} ps"
                              for clock, (pin, late, early, mean) in sorted(references.items()))
        return ("sdc", corner, mode, source, run_of(flow / "6_final.odb", final_stamp, "6_final"),
                f"port delays as numbers, outputs with their common clock path credit: {reference}")
    raise ManifestError(f"{path}: not a hand-off file of {level}")


def register_file_notes(options):
    """Header lines on the register files: what to merge, and what slack rests on their typical view."""
    lines = []
    placements = {}
    for level in options.levels:
        gds = json.loads((Path(options.work) / f"{level}_gds.json").read_text())
        placements[level] = sum(count for cell, count in gds["empty"].items() if cell in REGISTER_FILES)
    lines.append("# Register files. " + " and ".join(REGISTER_FILES) + " have no layout in the kit: they are empty cells in "
                 "every GDS here (" + ", ".join(f"{count} in {level}" for level, count in placements.items()) + ").")
    lines.append("# The integrator must merge their layouts under these cell names before DRC, LVS and mask data.")
    lines.append("# Their only timing view is the kit's typical one, which serves SS, TT and FF with a 10% cell derate.")
    lines.append("# Slack on every path to or from a register-file pin rests on that view and is an estimate, in the")
    lines.append("# slices' Liberty models too. Worst such slack inside a slice, functional mode, from the final database:")
    for level in options.levels:
        for corner in CORNERS:
            timing = Path(options.work) / f"{level}_func_{corner}.timing"
            if not timing.exists():
                continue
            _, register_files = read_timing(timing)
            if register_files:
                lines.append(f"#   {level} {corner}: setup {register_files.get('max', float('nan')):.1f} ps, "
                             f"hold {register_files.get('min', float('nan')):.1f} ps")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--work", required=True, help="folder of the timing sessions and GDS checks")
    parser.add_argument("--flow", default="build/flow")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--lef-note", action="append", default=[], help="LEVEL=TEXT for the abstract's row")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--repo", default=".", help="the checkout whose commit the manifest names")
    parser.add_argument("--build", default="", help="what was built, where it is not the checkout as it stands")
    options = parser.parse_args()
    options.lef_note = dict(item.split("=", 1) for item in options.lef_note)

    commit = git(options.repo, "rev-parse", "HEAD").strip()
    changes = [line[3:] for line in git(options.repo, "status", "--porcelain", "--untracked-files=all").splitlines()
               if line.strip()]
    header = [
        "# Hand-off views of Naxos-LZE, written by scripts/handoff/manifest.py (make handoff)",
        f"# Commit {commit}" + (f", with local changes to {len(changes)} files: {' '.join(sorted(changes))}" if changes else ""),
        *([f"# Built: {options.build}"] if options.build else []),
        f"# Written {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}. Times are ps, capacitances fF, lengths um.",
        "# The run column names the flow stage whose output each file is, when that was written, and the first",
        "# digits of the stage's stamp, which holds the checksums of every input of the stage.",
        *register_file_notes(options),
        "\t".join(COLUMNS),
    ]

    rows = []
    folder = Path(options.dir)
    for level in options.levels:
        files = sorted((folder / level).iterdir()) if (folder / level).is_dir() else []
        if not files:
            raise ManifestError(f"no files in {folder / level}")
        for path in files:
            kind, corner, mode, source, run, notes = describe(path, level, options)
            rows.append("\t".join([str(path.relative_to(folder)), str(path.stat().st_size), sha256(path), level, kind,
                                   corner, mode, str(source), run, notes]))

    options.out.write_text("\n".join(header + rows) + "\n")
    print(f"handoff: {options.out}: {len(rows)} files of {', '.join(options.levels)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ManifestError, OSError, ValueError, KeyError) as error:
        print(f"manifest: cannot write: {error}", file=sys.stderr)
        sys.exit(2)
