#!/usr/bin/env python3
"""Hand-off SDC of one mode at one corner, with port delays as plain numbers."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

FLAGS_WITH_VALUE = {"-clock", "-reference_pin"}
FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay", "-network_latency_included", "-source_latency_included"}
NUMBER = re.compile(r"^-?\d+(\.\d+)?([eE]-?\d+)?$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

# The kit's clock gates name their test enable SE (clock_gate_test_pin in the Liberty)
GATE_TEST_PIN = "SE"


class SdcError(Exception):
    pass


def split_commands(text):
    """Commands of a Tcl script as (text, line), comments and blank lines included."""
    commands = []
    position = 0
    line = 1
    while position <= len(text):
        start = position
        start_line = line
        scan = position
        while scan < len(text) and text[scan] in " \t":
            scan += 1
        if scan < len(text) and text[scan] == "#":
            end = text.find("\n", scan)
            end = len(text) if end < 0 else end
            commands.append((text[start:end], start_line))
            position = end + 1
            line += 1
            continue
        depth = 0
        quoted = False
        while scan < len(text):
            char = text[scan]
            if char == "\\" and scan + 1 < len(text):
                line += text[scan + 1] == "\n"
                scan += 2
                continue
            if char == '"' and depth == 0:
                quoted = not quoted
            elif not quoted and char in "{[":
                depth += 1
            elif not quoted and char in "}]":
                depth -= 1
                if depth < 0:
                    raise SdcError(f"line {line}: unbalanced '{char}'")
            elif char in "\n;" and depth == 0 and not quoted:
                break
            line += char == "\n"
            scan += 1
        if depth != 0 or quoted:
            raise SdcError(f"line {start_line}: the command does not end")
        commands.append((text[start:scan], start_line))
        line += scan < len(text) and text[scan] == "\n"
        position = scan + 1
    return commands


def split_words(command):
    words = []
    word = ""
    depth = 0
    quoted = False
    position = 0
    while position < len(command):
        char = command[position]
        if char == "\\" and position + 1 < len(command):
            if command[position + 1] == "\n" and depth == 0 and not quoted:
                if word:
                    words.append(word)
                    word = ""
            else:
                word += command[position:position + 2]
            position += 2
            continue
        if char in " \t\n" and depth == 0 and not quoted:
            if word:
                words.append(word)
                word = ""
        else:
            if char == '"' and depth == 0:
                quoted = not quoted
            elif not quoted and char in "{[":
                depth += 1
            elif not quoted and char in "}]":
                depth -= 1
            word += char
        position += 1
    if word:
        words.append(word)
    return words


def read_timing(path):
    """Clock references and port slacks that port_timing.tcl wrote."""
    references = {}
    ports = {}
    checks = []
    slack = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "check":
            checks.append(fields[1])
        elif fields[0] == "slack":
            slack = (float(fields[1]), float(fields[2]))
        elif fields[0] == "clock":
            if len(fields) != 6:
                raise SdcError(f"{path}:{number}: expected clock, name, pin, late, early and mean")
            _, clock, pin, late, early, mean = fields
            references[clock] = {"pin": pin, "late": float(late), "early": float(early), "mean": float(mean)}
        elif fields[0] == "port":
            if len(fields) != 5:
                raise SdcError(f"{path}:{number}: expected port, name, direction and two slacks")
            _, name, direction, setup, hold = fields
            ports[name] = (direction, slack_value(setup), slack_value(hold))
    return references, ports, checks, slack


def slack_value(text):
    return None if text == "-" else float(text)


def read_netlist(path, kit):
    """Loads of every net, the output of every buffer and inverter, and the cell kinds of the kit."""
    kinds = {}
    for line in (Path(kit) / "cells.tsv").read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise SdcError(f"{kit}/cells.tsv: cannot read '{line}'")
        cell, kind, _, inputs, _ = fields
        if kind == "logic" and inputs == "1":
            kind = "inverter" if re.match(r"(CK)?INV", cell) else "buffer"
        kinds[cell] = kind
    text = Path(path).read_text()
    if re.search(r"^\s*assign\b", text, re.M):
        raise SdcError(f"{path}: assign statements, which the trace of a constant does not follow")
    loads = defaultdict(list)
    outputs = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        name = name.lstrip("\\")
        for pin, net in CONNECTION.findall(body):
            if kinds.get(cell) in ("buffer", "inverter") and pin == "Y":
                outputs[name] = net
            elif not (kinds.get(cell) == "clock_gate" and pin == "GCLK"):
                loads[net].append((cell, name, pin))
    return kinds, loads, outputs


def constant_loads(port, value, netlist):
    """Pins that a constant on a port reaches through buffers and inverters, each with its value."""
    kinds, loads, outputs = netlist
    reached = []
    pending = [(port, value)]
    seen = set()
    while pending:
        net, level = pending.pop()
        if net in seen:
            raise SdcError(f"net {net} is reached twice from {port}")
        seen.add(net)
        for cell, name, pin in loads[net]:
            kind = kinds.get(cell)
            if kind in ("buffer", "inverter"):
                if name not in outputs:
                    raise SdcError(f"{name} ({cell}) has no output net")
                pending.append((outputs[name], 1 - level if kind == "inverter" else level))
            elif kind == "logic":
                # Gates beyond the buffers could carry the constant on to a clock gate, which this trace
                # would not see, so stop
                raise SdcError(f"{port} reaches {name}/{pin} ({cell}), a logic gate")
            else:
                reached.append((f"{name}/{pin}", level, kind == "clock_gate" and pin == GATE_TEST_PIN))
    if len(seen) == 1 and not reached:
        raise SdcError(f"{port} drives nothing in the netlist")
    return reached


def pin_list(command, pins):
    return "\n".join([f"{command} [get_pins {{"] + [f"  {pin}" for pin in sorted(pins)] + ["}]"])


def case_at_pins(words, line, netlist, clock):
    """A port's case analysis set at the pins it reaches, without the clock gates' test enables that it sets to 1."""
    match = re.fullmatch(r"\[get_ports \{?(\w+)\}?\]", " ".join(words[2:]))
    if len(words) < 3 or words[1] not in ("0", "1") or not match:
        raise SdcError(f"line {line}: set_case_analysis of a form that the hand-off does not follow")
    port = match.group(1)
    reached = constant_loads(port, int(words[1]), netlist)
    gates = [pin for pin, level, gate in reached if gate and level == 1]
    if not gates:
        return None
    cased = defaultdict(list)
    for pin, level, gate in reached:
        if not (gate and level == 1):
            cased[level].append(pin)
    pins, test = len(reached) - len(gates), GATE_TEST_PIN
    lines = [
        f"# {port} is set to {words[1]} at the {pins:,} pins that it reaches through its buffers instead of at",
        f"# the port, and the {len(gates):,} clock gates' test enables ({test}) are left out. With {test} at a constant 1,",
        "# OpenSTA disables the gate's unconditional CLK to GCLK arc in favour of the conditional one (when",
        '# "ENA + !ENA * SE"), which the kit gives a falling edge only, so every register behind the gate would',
        "# see no rising clock edge.",
    ]
    for level in sorted(cased):
        lines.append(pin_list(f"set_case_analysis {level}", cased[level]))
    lines += [
        "",
        f"# The gates' test enables still hold 1 through shift, so no path from {port} to them is timed. The input",
        "# delay only gives them an arrival, without which this timer lists them as unconstrained endpoints.",
        f"set_input_delay -clock {clock} 0 [get_ports {port}]",
        pin_list("set_false_path -to", gates),
    ]
    return "\n".join(lines), len(gates)


def port_delay(words, line, clocks, numbers, references):
    """The command rewritten with -clock and a number in place of the mean-arrival reference."""
    command = words[0]
    clock = None
    kept = []
    positional = []
    sides = []
    index = 1
    while index < len(words):
        word = words[index]
        match = re.fullmatch(r"\{\*\}\$(\w+)", word)
        if match:
            if match.group(1) not in clocks:
                raise SdcError(f"line {line}: ${match.group(1)} is no reference of at_mean_arrival")
            clock = clocks[match.group(1)]
        elif word in FLAGS_WITH_VALUE:
            if word == "-reference_pin":
                raise SdcError(f"line {line}: a -reference_pin of its own can't be written as a number")
            if index + 1 >= len(words):
                raise SdcError(f"line {line}: {word} has no value")
            kept += [word, words[index + 1]]
            index += 1
        elif word in ("-max", "-min"):
            sides.append(word[1:])
        elif word in FLAGS:
            kept.append(word)
        elif word.startswith("-") and not NUMBER.match(word):
            raise SdcError(f"line {line}: {command} option {word} is not handled")
        else:
            positional.append(word)
        index += 1
    if clock is None:
        return None
    if "-clock" in kept:
        raise SdcError(f"line {line}: a second -clock beside the mean-arrival reference")
    if len(positional) != 2:
        raise SdcError(f"line {line}: expected a delay and a port list, found {' '.join(positional)}")
    value, objects = positional
    if value.startswith("$"):
        name = value[1:].strip("{}")
        if name not in numbers:
            raise SdcError(f"line {line}: {value} is not set to a number before it is used")
        value = numbers[name]
    elif NUMBER.match(value):
        value = float(value)
    else:
        raise SdcError(f"line {line}: delay '{value}' is not a number")
    if clock not in references:
        raise SdcError(f"line {line}: the reference session gave no arrival for {clock}")
    reference = references[clock]

    # The delay counted from the reference register's clock pin, as a timer
    # counts it: inputs launch with that pin's arrival, outputs are captured by it
    lines = []
    for side in sides or ["max", "min"]:
        if command == "set_input_delay":
            number = value + (reference["late"] if side == "max" else reference["early"])
        else:
            number = value - (reference["early"] if side == "max" else reference["late"])
        lines.append(" ".join([command, "-clock", clock, *kept, f"-{side}", f"{number:.1f}", objects]))
    return "\n".join(lines)


def rewrite(sdc, references, title, netlist=None):
    text = Path(sdc).read_text()
    clocks = {}
    created = []
    numbers = {}
    out = [f"# {title}"]
    sources = []

    for command, line in split_commands(text):
        stripped = command.strip()
        words = split_words(stripped) if stripped and not stripped.startswith("#") else []
        if not words:
            out.append(command)
            continue
        name = words[0]

        # The sourced file gives at_mean_arrival, whose words become numbers below; the later
        # sessions on the finished file fail on anything else of it that stays in use
        if name == "source":
            sources.append(" ".join(words[1:]))
            out.append(reference_block(references))
            continue

        if name == "set" and len(words) == 3:
            match = re.fullmatch(r"\[at_mean_arrival\s+(\S+)\]", words[2])
            if match:
                clocks[words[1]] = match.group(1)
                continue
            if NUMBER.match(words[2]):
                numbers[words[1]] = float(words[2])

        if re.search(r"\b(at_mean_arrival|mean_clock_arrival)\b", stripped):
            raise SdcError(f"line {line}: the mean clock arrival is used in a form that can't be written out: {stripped[:80]}")

        if name == "create_clock" and "-name" in words:
            created.append(words[words.index("-name") + 1])

        if name == "set_case_analysis" and netlist is not None:
            if not created:
                raise SdcError(f"line {line}: case analysis before any clock")
            moved = case_at_pins(words, line, netlist, created[0])
            if moved is not None:
                out.append(moved[0])
                print(f"handoff: {moved[1]} clock gate test enables left out of the case analysis on line {line}")
                continue

        if name in ("set_input_delay", "set_output_delay"):
            rewritten = port_delay(words, line, clocks, numbers, references)
            if rewritten is not None:
                out.append(rewritten)
                continue
        out.append(command)

    if clocks and not sources:
        raise SdcError("at_mean_arrival is used, but nothing is sourced that could give it")
    if sources and not clocks:
        raise SdcError(f"sources {', '.join(sources)} but takes no mean arrival from it, which the hand-off can't carry")
    if len(sources) > 1:
        raise SdcError(f"sources {', '.join(sources)}, of which the hand-off can carry none")
    while out and not out[-1].strip():
        out.pop()
    out.append("")
    out.append("# The clock trees are built, so every clock is propagated")
    out.append("set_propagated_clock [all_clocks]")
    return "\n".join(out).rstrip("\n") + "\n"


def reference_block(references):
    lines = [
        "# Port delays count from the clock edge at the clock port. The project's constraints count them from the",
        "# clock's arrival at the register nearest the mean of all its registers, which is written out below as",
        "# numbers at this corner. An input's -max adds that register's late clock arrival and its -min the early",
        "# one. An output's -max subtracts the early arrival and its -min the late one.",
        "#",
        f"#   {'clock':<10} {'mean':>8} {'late':>8} {'early':>8}  reference register clock pin",
    ]
    for clock, reference in sorted(references.items()):
        lines.append(f"#   {clock:<10} {reference['mean']:8.1f} {reference['late']:8.1f} {reference['early']:8.1f}  {reference['pin']}")
    return "\n".join(lines)


def read_held_outputs(path):
    """{(port, side): (clock, delay)} of the output delays that the timer held against a reference pin."""
    held = {}
    pattern = re.compile(r"^set_output_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\S+)\}\]\s+(.*)\[get_ports \{(.+)\}\]\s*$")
    for line in Path(path).read_text().splitlines():
        if not line.startswith("set_output_delay") or "-reference_pin" not in line:
            continue
        match = pattern.match(line)
        if not match:
            raise SdcError(f"{path}: cannot read '{line[:100]}'")
        delay, clock, options, port = match.groups()
        sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
        if "-rise" in options.split() or "-fall" in options.split():
            raise SdcError(f"{path}: output delay of {port} differs by edge, which the credits do not follow")
        for side in sides:
            if (port, side) in held and held[(port, side)][0] != clock:
                raise SdcError(f"{path}: {port} has output delays against two clocks, which the credits do not follow")
            held[(port, side)] = (clock, float(delay))
    return held


def credits(base, flow_timing, base_timing, held_sdc, tolerance):
    """Lines that give each output the common clock path credit that the project's timer gave it."""
    references, flow_ports, _, _ = read_timing(flow_timing)
    _, base_ports, _, _ = read_timing(base_timing)
    held = read_held_outputs(held_sdc)
    if set(flow_ports) != set(base_ports):
        raise SdcError("the two sessions timed different ports")

    # Inputs launch from the reference register's arrival in both forms, so their slack must not move
    for name, (direction, setup, hold) in sorted(flow_ports.items()):
        if direction != "input":
            continue
        for flow_slack, base_slack in ((setup, base_ports[name][1]), (hold, base_ports[name][2])):
            if (flow_slack is None) != (base_slack is None) or (
                    flow_slack is not None and abs(flow_slack - base_slack) > tolerance):
                raise SdcError(f"input {name}: slack {flow_slack} under the project's constraints, {base_slack} with numbers")

    lines = []
    largest = 0.0
    for (port, side), (clock, delay) in sorted(held.items()):
        _, setup, hold = flow_ports[port]
        _, base_setup, base_hold = base_ports[port]
        flow_slack, base_slack = (setup, base_setup) if side == "max" else (hold, base_hold)
        if flow_slack is None and base_slack is None:
            continue
        if flow_slack is None or base_slack is None:
            raise SdcError(f"output {port}: {side} slack is timed in one session only")
        credit = flow_slack - base_slack
        if abs(credit) < 0.05:
            continue
        # The base number as the numbers step wrote it, so that its rounding is credited too
        reference = references[clock]
        if side == "max":
            number = round(delay - reference["early"], 1) - credit
        else:
            number = round(delay - reference["late"], 1) + credit
        largest = max(largest, abs(credit))
        lines.append(f"set_output_delay -clock {clock} -{side} {number:.1f} [get_ports {{{port}}}]")

    text = Path(base).read_text().rstrip("\n") + "\n"
    if lines:
        text += "\n".join([
            "",
            "# Common clock path. The project's timer credits an output path with the pessimism of the clock path",
            "# that its register shares with the reference register, which a number can't carry. Each output below",
            f"# gets that credit at this corner (at most {largest:.1f} ps), taken from the final database.",
            *lines,
        ]) + "\n"
    return text, len(lines)


def verify(flow_timing, final_timing, tolerance):
    """Findings where the final constraints time a port or the design otherwise than the project's."""
    _, flow_ports, _, flow_slack = read_timing(flow_timing)
    _, final_ports, final_checks, final_slack = read_timing(final_timing)
    findings = [f"check_setup: {check}" for check in final_checks]
    largest = 0.0
    for name, (_, setup, hold) in sorted(flow_ports.items()):
        if name not in final_ports:
            findings.append(f"{name} is missing")
            continue
        for side, flow_slack_value, final_slack_value in (("setup", setup, final_ports[name][1]),
                                                          ("hold", hold, final_ports[name][2])):
            if (flow_slack_value is None) != (final_slack_value is None):
                findings.append(f"{name}: {side} is timed under one of the constraints only")
            elif flow_slack_value is not None:
                largest = max(largest, abs(flow_slack_value - final_slack_value))
                if abs(flow_slack_value - final_slack_value) > tolerance:
                    findings.append(f"{name}: {side} slack {final_slack_value:.2f} ps, {flow_slack_value:.2f} ps under the project's")
    if flow_slack is None or final_slack is None:
        findings.append("a session gave no worst slack")
    elif max(abs(a - b) for a, b in zip(flow_slack, final_slack)) > tolerance:
        findings.append(f"worst slacks {final_slack}, {flow_slack} under the project's")
    return findings, largest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    numbers = steps.add_parser("numbers", help="the project's constraints with the reference arrivals as numbers")
    numbers.add_argument("sdc")
    numbers.add_argument("--timing", required=True, help="what port_timing.tcl wrote under the project's constraints")
    numbers.add_argument("--title", required=True)
    numbers.add_argument("--netlist", help="the hand-off netlist, which case analysis on a port is traced through")
    numbers.add_argument("--kit", default="build/kit", help="folder with cells.tsv")
    numbers.add_argument("--out", required=True, type=Path)
    credit = steps.add_parser("credits", help="the numbers with each output's common clock path credit")
    credit.add_argument("base", help="the constraints of the numbers step")
    credit.add_argument("--timing", required=True)
    credit.add_argument("--base-timing", required=True, help="what port_timing.tcl wrote under the base constraints")
    credit.add_argument("--held-sdc", required=True, help="the project's constraints as the timer wrote them")
    credit.add_argument("--tolerance", type=float, default=0.1, help="ps")
    credit.add_argument("--out", required=True, type=Path)
    check = steps.add_parser("verify", help="the hand-off constraints time every port as the project's do")
    check.add_argument("--timing", required=True)
    check.add_argument("--final-timing", required=True, help="what port_timing.tcl wrote under the hand-off constraints")
    check.add_argument("--tolerance", type=float, default=0.2, help="ps")
    check.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()

    if options.step == "verify":
        findings, largest = verify(options.timing, options.final_timing, options.tolerance)
        for finding in findings[:20]:
            print(f"FAIL handoff: {finding}")
        if findings:
            print(f"handoff: {options.final_timing}: {len(findings)} findings")
            return 1
        options.out.write_text(f"every port within {largest:.2f} ps of the project's constraints\n")
        print(f"handoff: {options.final_timing}: every port within {largest:.2f} ps of the project's constraints")
        return 0

    if options.step == "numbers":
        references, _, _, _ = read_timing(options.timing)
        if not references:
            raise SdcError(f"{options.timing}: no clock reference")
        netlist = read_netlist(options.netlist, options.kit) if options.netlist else None
        text = rewrite(options.sdc, references, options.title, netlist)
        note = ""
    else:
        text, count = credits(options.base, options.timing, options.base_timing, options.held_sdc, options.tolerance)
        note = f", {count} output delays with their clock path credit"
    options.out.parent.mkdir(parents=True, exist_ok=True)
    options.out.write_text(text)
    print(f"handoff: wrote {options.out}{note}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SdcError, OSError, ValueError, KeyError) as error:
        print(f"write_sdc: cannot write: {error}", file=sys.stderr)
        sys.exit(2)
