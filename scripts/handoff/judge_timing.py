#!/usr/bin/env python3
"""Verdict on the plain timer sessions of the hand-off files against the flow's own timing."""

import argparse
import math
import re
import sys
from pathlib import Path

SESSION = re.compile(r"^(?P<level>.+)_(?P<mode>[a-z]+)_(?P<corner>[A-Z]+)$")
WARNING = re.compile(r"^Warning(?: (\d+))?:?\s*(.*)$")
REGISTERS = re.compile(r"^handoff-check: (\d+) of (\d+) registers untimed, (\d+) of them behind a clock gate$")
UNTIMED = re.compile(r"^handoff-check: untimed register (\S+),")
UNCONSTRAINED = re.compile(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$")
FLOW_REPORT = re.compile(r"^flow: 6_final_(\w+) WNS (\S+) ps TNS \S+ ps, hold WNS (\S+) ps")


class JudgeError(Exception):
    pass


def read_ports(path):
    ports = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 5:
            ports[fields[1]] = tuple(None if value == "-" else float(value) for value in fields[3:5])
    if not ports:
        raise JudgeError(f"{path}: no port slacks")
    return ports


def read_flow_slack(path):
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) == 3:
            return float(fields[1]), float(fields[2])
    raise JudgeError(f"{path}: no slack line")


def read_flow_report(path):
    corners = {}
    for line in Path(path).read_text().splitlines():
        match = FLOW_REPORT.match(line)
        if match:
            corners[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return corners


def setup_findings(lines):
    """check_setup's report, with each list of objects told by its count and first names."""
    findings = []
    heading = None
    names = []
    for line in lines + ["Warning: end"]:
        if line.startswith("Warning") or line.startswith("Error"):
            if heading is not None:
                count = UNCONSTRAINED.match(heading)
                if count and int(count.group(1)) != len(names):
                    findings.append(f"check_setup: {heading} but {len(names)} listed")
                findings.append(f"check_setup: {heading.rstrip('.')}" + (f", such as {', '.join(names[:3])}" if names else ""))
            heading, names = line, []
        elif heading is None:
            findings.append(f"check_setup: {line}")
        else:
            names.append(line)
    return findings


def judge(log_path, options, flow_reports):
    name = log_path.name[:-len(".log")]
    match = SESSION.match(name)
    if not match:
        raise JudgeError(f"{log_path}: cannot tell level, mode and corner from its name")
    level, mode, corner = match.group("level"), match.group("mode"), match.group("corner")
    findings = []
    notes = []
    allowed = 0
    text = log_path.read_text(errors="replace") if log_path.exists() else ""
    lines = text.splitlines()

    if "handoff-check: done" not in lines:
        tail = [line for line in lines if line.startswith("Error")][-3:] or lines[-3:] or ["no log"]
        findings.append("the session did not finish: " + " | ".join(tail))

    in_setup = False
    setup = hold = None
    setup_lines = []
    registers = None
    untimed_names = []
    for line in lines:
        if line == "handoff-check: check_setup begin":
            in_setup = True
            continue
        if line == "handoff-check: check_setup end":
            in_setup = False
            continue
        if in_setup and line.strip():
            setup_lines.append(line.strip())
            continue
        count = REGISTERS.match(line)
        if count:
            registers = tuple(int(value) for value in count.groups())
        register = UNTIMED.match(line)
        if register:
            untimed_names.append(register.group(1))
        if line.startswith("Error"):
            findings.append(line.strip())
        warning = WARNING.match(line)
        if warning:
            if warning.group(1) in options.allow_warning and options.kit and options.kit in warning.group(2):
                allowed += 1
            else:
                findings.append(line.strip())
        if line.startswith("handoff-check: no parasitics on "):
            findings.append(line[len("handoff-check: "):])
        partial = re.match(r"^handoff-check: (\S+) drivers partly without parasitics", line)
        if partial and partial.group(1) != "0":
            findings.append(f"{partial.group(1)} drivers partly without parasitics")
        slack = re.match(r"^handoff-check: setup (\S+) hold (\S+)$", line)
        if slack:
            setup, hold = float(slack.group(1)), float(slack.group(2))

    # Every register must see both edges of its clock, in every mode
    if registers is None:
        findings.append("the session gave no count of untimed registers")
    else:
        untimed, total, gated = registers
        if total == 0:
            findings.append("the session found no register")
        if untimed:
            findings.append(f"{untimed} of {total} registers untimed ({gated} behind a clock gate), such as "
                            + ", ".join(untimed_names[:3]))
    findings += setup_findings(setup_lines)

    # Worst slacks against the flow's session on the final database and, in the
    # functional mode, against the flow's own final report
    expected = []
    timing = Path(options.timing_dir) / f"{name}.timing"
    if timing.exists():
        expected.append(("flow session", *read_flow_slack(timing)))
    else:
        findings.append(f"no flow session {timing}")
    if mode == "func" and level in flow_reports:
        report = flow_reports[level]
        if corner in report:
            expected.append(("final report", *report[corner]))
        else:
            findings.append(f"the final report has no {corner} line")
    if setup is None:
        findings.append("the session gave no worst slack")
    else:
        # The hand-off files must meet timing in the plain timer too: agreeing with the flow on a miss
        # is no pass
        for side, value in (("setup", setup), ("hold", hold)):
            if not math.isfinite(value) or abs(value) >= 1e20:
                findings.append(f"{side} slack {value} ps: no timed path")
            elif value < 0:
                findings.append(f"{side} slack {value:.1f} ps is below 0")
        for source, flow_setup, flow_hold in expected:
            if abs(setup - flow_setup) > options.tolerance:
                findings.append(f"setup {setup:.1f} ps, the {source} {flow_setup:.1f} ps")
            if abs(hold - flow_hold) > options.tolerance:
                findings.append(f"hold {hold:.1f} ps, the {source} {flow_hold:.1f} ps")

    # Every port's slack against the flow session's. The two timers differ by a few ps on some
    # high-fanout nets under the project's own constraints too, so these figures are shown, not judged;
    # a port that the flow times and this session does not is a finding.
    largest = None
    beyond = 0
    here_only = 0
    ports_path = log_path.with_suffix(".ports")
    if timing.exists() and ports_path.exists():
        flow_ports = read_ports(timing)
        ports = read_ports(ports_path)
        if set(flow_ports) != set(ports):
            findings.append(f"{len(set(flow_ports) ^ set(ports))} ports are not in both sessions")
        largest = 0.0
        for port in sorted(set(flow_ports) & set(ports)):
            for side, flow_value, value in zip(("setup", "hold"), flow_ports[port], ports[port]):
                if flow_value is None:
                    here_only += value is not None
                elif value is None:
                    findings.append(f"{port}: {side} is timed by the flow only")
                else:
                    difference = abs(flow_value - value)
                    largest = max(largest, difference)
                    beyond += difference > options.tolerance
    elif timing.exists():
        findings.append(f"no port slacks {ports_path}")
    if beyond:
        notes.append(f"{beyond} port slacks differ from the flow's by more than {options.tolerance:g} ps")
    if here_only:
        notes.append(f"{here_only} port slacks that the flow leaves untimed (unread inputs, case analysis)")

    row = {
        "level": level, "mode": mode, "corner": corner, "setup": setup, "hold": hold,
        "expected": expected, "largest": largest, "registers": registers, "allowed": allowed,
        "findings": findings, "notes": notes,
    }
    return row


def number(value):
    return "-" if value is None or (isinstance(value, float) and math.isnan(value)) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=Path, help="LEVEL_MODE_CORNER.log of check_timing.tcl")
    parser.add_argument("--timing-dir", required=True, help="folder of the flow sessions, LEVEL_MODE_CORNER.timing")
    parser.add_argument("--flow-report", action="append", default=[], help="LEVEL=PATH of the final corner report")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--kit", help="folder of the kit, whose Liberty warnings may be allowed")
    parser.add_argument("--allow-warning", action="append", default=[], help="warning number allowed on the kit's files")
    parser.add_argument("--summary", type=Path)
    options = parser.parse_args()

    flow_reports = {}
    for item in options.flow_report:
        level, _, path = item.partition("=")
        flow_reports[level] = read_flow_report(path)

    rows = [judge(log, options, flow_reports) for log in options.logs]
    out = []
    failed = 0
    for row in rows:
        flow = ", ".join(f"{source} {number(s)}/{number(h)}" for source, s, h in row["expected"])
        verdict = "FAIL" if row["findings"] else "PASS"
        timed = "registers not counted" if row["registers"] is None else \
            f"{row['registers'][1] - row['registers'][0]} of {row['registers'][1]} registers timed"
        failed += verdict == "FAIL"
        out.append(f"handoff-check: {row['level']} {row['mode']} {row['corner']}: setup/hold {number(row['setup'])}/"
                   f"{number(row['hold'])} ps ({flow}), {timed}, ports within {number(row['largest'])} ps of the flow, "
                   f"{row['allowed']} warnings on the kit's Liberty: {verdict}")
        for note in row["notes"]:
            out.append(f"  note: {note}")
        for finding in row["findings"][:12]:
            out.append(f"  {finding}")
        if len(row["findings"]) > 12:
            out.append(f"  and {len(row['findings']) - 12} more")
    out.append(f"handoff-check: {len(rows) - failed} of {len(rows)} sessions pass, tolerance {options.tolerance:g} ps")
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if options.summary:
        options.summary.parent.mkdir(parents=True, exist_ok=True)
        options.summary.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (JudgeError, OSError, ValueError) as error:
        print(f"judge_timing: cannot judge: {error}", file=sys.stderr)
        sys.exit(2)
