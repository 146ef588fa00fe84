#!/usr/bin/env python3
"""Setup and hold slack, and the clock at the block boundaries, from the flat timing sessions."""

import argparse
import re
import sys
from pathlib import Path

# Largest skew between the registers on the two sides of a block boundary, by corner (ps). A bare
# flop-to-flop path across the boundary then holds without a buffer: see *Own sign-off checks*.
BOUNDARY_SKEW_PS = {"FF": 20.0, "SS": 50.0}

SLACK = re.compile(r"^(setup|hold) (inside|across|top|ports) worst (\S+) violations (\d+)(?: from (\S+) to (\S+))?$")
ENDPOINTS = re.compile(r"^(setup|hold) endpoints (\d+)$")
HOLD_BUFFERS = re.compile(r"^hold_buffers (\S+) (\d+)$")
VIEW_CLOCK = re.compile(r"^clock (\S+) view_insertion (\S+)$")
TOP_CLOCK = re.compile(r"^clock (\S+) top_registers (\d+) mean (\S+)$")
BLOCK_CLOCK = re.compile(r"^clock (\S+) block (\S+) pin (\S+) insertion (\S+) lead (\S+) outer (\d+) (\S+) "
                         r"inner (\d+) (\S+) skew (\S+) spread (\S+)$")
HEADER = re.compile(r"^flat (\S+) (\S+) (\S+), (\d+) instances of .*$")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError:
        raise ReportError(f"{path} is missing: its flat timing session did not finish")
    if not lines or lines[-1] != "flat done":
        raise ReportError(f"{path} is cut short")
    report = {"slack": [], "endpoints": {}, "hold_buffers": {}, "blocks": [], "top_clock": None}
    for line in lines[:-1]:
        if match := HEADER.match(line):
            report["level"], report["mode"], report["corner"] = match.group(1, 2, 3)
            report["instances"] = int(match.group(4))
        elif match := SLACK.match(line):
            check, region, worst, count, start, end = match.groups()
            report["slack"].append((check, region, None if worst == "none" else float(worst), int(count),
                                    start or "-", end or "-"))
        elif match := ENDPOINTS.match(line):
            report["endpoints"][match.group(1)] = int(match.group(2))
        elif match := HOLD_BUFFERS.match(line):
            report["hold_buffers"][match.group(1)] = int(match.group(2))
        elif match := VIEW_CLOCK.match(line):
            report["view_insertion"] = float(match.group(2))
        elif match := TOP_CLOCK.match(line):
            report["top_clock"] = (match.group(1), int(match.group(2)), float(match.group(3)))
        elif match := BLOCK_CLOCK.match(line):
            values = match.groups()
            report["blocks"].append({
                "clock": values[0], "block": values[1], "pin": float(values[2]), "insertion": float(values[3]),
                "lead": float(values[4]), "outer": int(values[5]), "outer_mean": float(values[6]),
                "inner": int(values[7]), "inner_mean": float(values[8]), "skew": float(values[9]),
                "spread": float(values[10])})
        else:
            raise ReportError(f"{path}: unread line '{line}'")
    if "mode" not in report or len(report["slack"]) != 8 or len(report["endpoints"]) != 2:
        raise ReportError(f"{path} lacks its header or a slack line")
    return report


def judge_timing(reports):
    misses = 0
    print(f"{'mode':<6} {'corner':<6} {'check':<6} {'region':<7} {'worst ps':>9} {'violations':>10}  worst path")
    for report in reports:
        for check, region, worst, count, start, end in report["slack"]:
            shown = "-" if worst is None else f"{worst:.1f}"
            print(f"{report['mode']:<6} {report['corner']:<6} {check:<6} {region:<7} {shown:>9} {count:>10}  "
                  f"{start} -> {end}")
            # Ports are timed against the mean of all registers here, slices included: shown, not judged
            if region != "ports" and (count > 0 or (worst is not None and worst < 0)):
                misses += 1
    buffers = reports[0]["hold_buffers"]
    print("hold buffers: " + ", ".join(f"{level} {count}" for level, count in buffers.items()))
    return misses


def judge_clock(reports):
    misses = 0
    for report in reports:
        corner = report["corner"]
        if report["mode"] != "func":
            continue
        if corner not in BOUNDARY_SKEW_PS:
            raise ReportError(f"no boundary skew limit for corner {corner}")
        if report["top_clock"] is None or len(report["blocks"]) != report["instances"] or not report["blocks"]:
            raise ReportError(f"the {corner} report has no clock figures for every block")
        limit = BOUNDARY_SKEW_PS[corner]
        clock, count, mean = report["top_clock"]
        if "view_insertion" not in report:
            raise ReportError(f"the {corner} report lacks the block view's insertion delay")
        print(f"{corner}: {clock} reaches {count} registers of {report['level']} at {mean:.1f} ps on average; "
              f"the block's timing view gives an insertion delay of {report['view_insertion']:.1f} ps; "
              f"boundary skew limit {limit:.0f} ps")
        print(f"  {'block':<22} {'pin':>7} {'insertion':>9} {'lead':>7} {'outer':>13} {'inner':>13} "
              f"{'skew':>7} {'spread':>7}")
        for block in report["blocks"]:
            verdict = "ok" if abs(block["skew"]) <= limit else "MISS"
            if verdict != "ok":
                misses += 1
            print(f"  {block['block']:<22} {block['pin']:>7.1f} {block['insertion']:>9.1f} {block['lead']:>7.1f} "
                  f"{block['outer_mean']:>7.1f} ({block['outer']:>4}) {block['inner_mean']:>7.1f} "
                  f"({block['inner']:>4}) {block['skew']:>7.1f} {block['spread']:>7.1f}  {verdict}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=("timing", "clock"))
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    try:
        reports = [read_report(path) for path in arguments.reports]
        misses = judge_timing(reports) if arguments.kind == "timing" else judge_clock(reports)
    except ReportError as error:
        print(f"FAIL flat {arguments.kind}: {error}")
        return 1
    if misses:
        print(f"FAIL flat {arguments.kind}: {misses} misses")
        return 1
    print(f"PASS flat {arguments.kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
