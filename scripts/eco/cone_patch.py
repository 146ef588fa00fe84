#!/usr/bin/env python3
"""Netlist change of a functional ECO, as Tcl data for the ECO stage.

The register and port cones of the new synthesis are compared with those of the synthesis that the routed
layout came from. A cone is the logic from a register input, clock-gate input, block input or output port back
to registers, clock gates, blocks and input ports, which keep their names from synthesis to layout. Synthesis
maps even unchanged logic differently after a small change, so cones are compared by function: every net of
both netlists is simulated over the same 8,192 input patterns, the registers, blocks and ports counting as
inputs. Where a cone's values differ, or it belongs to a new register, its gates are copied from the new
netlist, except for sub-cones whose values equal those of a net that the routed layout still has under the
same name and driver, and that gives the same values in the routed layout too: those nets are reused. Equal
values do not prove equal functions, so the ECO's netlist is proved equal to the new synthesis afterwards.
"""

import argparse
import gzip
import hashlib
import re
import sys
from pathlib import Path

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
BOUNDARY_KINDS = re.compile(r'^(DFF|SDF|ICG|DHL|DLL)')
INPUT_BUFFER = re.compile(r'^input\d+$')
OUTPUT_BUFFER = re.compile(r'^output\d+$')


def plain(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:]
    return name


def function_of(master):
    """The logic function of a kit cell, without its drive and threshold."""
    found = re.match(r'^([A-Z]+[0-9]*?)(x[0-9p]+f?|xp[0-9]+)?_ASAP7_75t_[A-Z]+$', master)
    return found.group(1) if found else master


class Netlist:
    def __init__(self, path, block_outputs):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.block_outputs = block_outputs
        self.read(Path(path).read_text())

    def read(self, text):
        text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';') + 1:]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ('input', 'output'):
                self.declare(words[0], words[1])
                continue
            if words[0] in ('wire', 'endmodule', 'inout'):
                continue
            if words[0] == 'assign':
                sys.exit(f'cone_patch: {self.path}: assign statements are not handled: {statement[:80]}')
            self.instance(statement)

    @staticmethod
    def statements(body):
        current = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == '\\':
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end] + ' ')
                index = end
                continue
            if char == ';':
                yield ''.join(current).strip()
                current = []
            else:
                current.append(char)
            index += 1
        tail = ''.join(current).strip()
        if tail and tail != 'endmodule':
            yield tail

    def declare(self, direction, text):
        found = re.match(r'^\s*(\[(\d+):(\d+)\])?\s*(.+)$', text, flags=re.S)
        names = [plain(name) for name in found.group(4).split(',')]
        for name in names:
            if found.group(1):
                high, low = int(found.group(2)), int(found.group(3))
                bits = [f'{name}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (self.inputs if direction == 'input' else self.outputs).update(bits)

    def instance(self, statement):
        found = re.match(r'^(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$', statement, flags=re.S)
        if not found:
            sys.exit(f'cone_patch: {self.path}: cannot read "{statement[:100]}"')
        master, name, body = found.group(1), plain(found.group(2)), found.group(3)
        pins = {}
        for pin, value in re.findall(r'\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+ |[^()\s]*)\s*\)', body):
            if value.startswith('{'):
                bits = [plain(bit) for bit in value[1:-1].split(',')]
                for index, net in enumerate(reversed(bits)):
                    if net:
                        pins[f'{pin}[{index}]'] = net
                continue
            net = plain(value)
            if net == '':
                continue
            pins[pin] = net
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            if self.is_output(master, pin):
                if net in self.driver:
                    sys.exit(f'cone_patch: {self.path}: net {net} has two drivers')
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def is_output(self, master, pin):
        if master in self.block_outputs:
            return pin in self.block_outputs[master] or pin.split('[')[0] in self.block_outputs[master]
        return pin in OUTPUT_PINS

    def is_boundary(self, name):
        master = self.cells[name][0]
        return master in self.block_outputs or bool(BOUNDARY_KINDS.match(master))

    def endpoints(self):
        """Inputs of registers, clock gates and blocks, and output ports, with their nets."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if not self.is_output(master, pin):
                    found[(name, pin)] = net
        for port in self.outputs:
            found[('port', port)] = port
        return found


PATTERNS = 8192
MASK = (1 << PATTERNS) - 1


def liberty_functions(paths):
    """Output pin functions of every cell in the Liberty files, as Python expressions over its input pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith('.gz') else open
        with opener(path, 'rt') as lib:
            cell = pin = None
            for line in lib:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    text = found.group(1)
                    text = text.replace('!', '~').replace('*', ' & ').replace('+', ' | ').strip()
                    functions.setdefault(cell, {})[pin] = compile(text, f'{cell}/{pin}', 'eval')
    return functions


def pattern_of(name):
    """Input patterns of a register, block pin or port: a quarter each at one in two, one in ten and nine in ten."""
    seed = int.from_bytes(hashlib.sha1(name.encode()).digest()[:8], 'little')
    value = 0
    quarter = PATTERNS // 4
    state = seed
    for block, (low, high) in enumerate(((0, 1), (0, 1), (0, 10), (9, 10))):
        bits = 0
        for index in range(quarter):
            state = (state * 6364136223846793005 + 1442695040888963407) & ((1 << 64) - 1)
            if low == 0 and high == 1:
                bit = (state >> 63) & 1
            else:
                draw = ((state >> 33) % 10)
                bit = 1 if (draw == 0 and low == 0) or (draw != 0 and low == 9) else 0
            bits |= bit << index
        value |= bits << (block * quarter)
    return value


class Simulator:
    """Values of each net over the shared patterns; buffers pass their input, constants are all zeros or ones."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def source(self, net):
        netlist = self.netlist
        if re.match(r"^1'b[01]$", net):
            return ('const', net)
        if net in netlist.driver:
            name, pin = netlist.driver[net]
            if netlist.is_boundary(name):
                return ('register', name, pin)
            return ('gate', name, pin)
        if net in netlist.inputs:
            return ('port', net)
        return ('floating', net)

    def net(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            kind = self.source(current)
            if kind[0] == 'gate':
                master, pins = self.netlist.cells[kind[1]]
                pending = [input_net for pin, input_net in pins.items()
                           if not self.netlist.is_output(master, pin) and input_net not in self.memo]
                if pending:
                    stack.extend(pending)
                    continue
            self.memo[current] = self.compute(current, kind)
            stack.pop()
        return self.memo[net]

    def compute(self, net, kind):
        if kind[0] == 'const':
            return MASK if net.endswith('1') else 0
        if kind[0] == 'port':
            return pattern_of('port ' + kind[1])
        if kind[0] == 'register':
            return pattern_of(f'register {kind[1]}/{kind[2]}')
        if kind[0] == 'floating':
            sys.exit(f'cone_patch: {self.netlist.path}: net {net} has no driver')
        master, pins = self.netlist.cells[kind[1]]
        if master not in self.functions or kind[2] not in self.functions[master]:
            sys.exit(f'cone_patch: no Liberty function for {master}/{kind[2]}')
        values = {pin: self.memo[input_net] for pin, input_net in pins.items()
                  if not self.netlist.is_output(master, pin)}
        return eval(self.functions[master][kind[2]], {}, values) & MASK


def block_output_pins(lef_paths):
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
                outputs.setdefault(macro, set())
            elif len(words) >= 2 and words[0] == 'PIN':
                pin = words[1]
            elif len(words) >= 2 and words[0] == 'DIRECTION' and words[1] == 'OUTPUT' and macro and pin:
                outputs[macro].add(pin)
                outputs[macro].add(pin.split('[')[0])
    return outputs


def new_net_name(prefix, net):
    """A new net's name, without the brackets of a bus bit, which the layout reads as an escaped name."""
    return prefix + 'net_' + net.replace('[', '_').replace(']', '_')


def tcl_word(text):
    return '{' + text + '}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True, help='synthesized netlist that the layout came from')
    parser.add_argument('--new', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--layout', required=True, help='netlist of the routed layout')
    parser.add_argument('--block-lef', action='append', default=[], help='abstracts of hardened blocks')
    parser.add_argument('--liberty', action='append', default=[], help='cell libraries, for the functions')
    parser.add_argument('--prefix', default='eco1_', help='prefix of new gate and net names')
    parser.add_argument('--out', required=True, help='Tcl data for the ECO stage')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    blocks = block_output_pins(args.block_lef)
    old = Netlist(args.old, blocks)
    new = Netlist(args.new, blocks)
    layout = Netlist(args.layout, blocks)
    functions = liberty_functions(args.liberty)
    old_hash = Simulator(old, functions)
    new_hash = Simulator(new, functions)
    layout_values = Simulator(layout, functions)

    old_points = old.endpoints()
    new_points = new.endpoints()
    lost = sorted(point for point in old_points if point not in new_points and point[0] in new.cells)
    removed_registers = sorted({point[0] for point in old_points if point[0] != 'port' and point[0] not in new.cells})
    if removed_registers:
        sys.exit(f'cone_patch: the new netlist lacks {len(removed_registers)} registers or blocks of the old one, '
                 f'such as {removed_registers[:5]}; removing registers is not handled')
    if lost:
        sys.exit(f'cone_patch: pins lost their connection in the new netlist: {lost[:5]}')

    new_registers = sorted(name for name in new.cells if new.is_boundary(name) and name not in old.cells)
    for name in new_registers:
        if not new.cells[name][0].startswith('DFFHQN'):
            sys.exit(f'cone_patch: new boundary cell {name} ({new.cells[name][0]}) is not a plain flop')
        if name in layout.cells:
            sys.exit(f'cone_patch: new register {name} already stands in the layout')

    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] in new_registers:
            changed.append(point)
        elif old_hash.net(old_points[point]) != new_hash.net(net):
            changed.append(point)

    # Old nets by cone, where the layout still has the net under its name and from the same driver
    reusable = {}
    rebuilt = 0
    for net, (name, pin) in old.driver.items():
        if old.is_boundary(name) or net not in layout.driver:
            continue
        if layout.driver[net] != (name, pin):
            continue
        value = old_hash.net(net)
        if value in (0, MASK) and not function_of(old.cells[name][0]).startswith('TIE'):
            continue
        # Layout repair can rebuild a cone and keep its net names, so a net is reused only where the
        # routed layout still gives it the values of the synthesis
        if layout_values.net(net) != value:
            rebuilt += 1
            continue
        reusable.setdefault(value, net)

    def layout_port_net(port):
        loads = layout.loads.get(port, [])
        if len(loads) == 1 and INPUT_BUFFER.match(loads[0][0]):
            buffer_name = loads[0][0]
            return layout.cells[buffer_name][1]['Y']
        return port

    copied = {}
    new_nets = set()
    resolved = {}
    reused = set()

    def resolve(net):
        """The layout net that carries a net of the new netlist, copying gates where needed."""
        if net in resolved:
            return resolved[net]
        work = [net]
        while work:
            current = work[-1]
            if current in resolved:
                work.pop()
                continue
            kind = new_hash.source(current)
            if kind[0] == 'floating':
                sys.exit(f'cone_patch: net {current} of the new netlist has no driver')
            if kind[0] == 'const':
                resolved[current] = current
            elif kind[0] == 'port':
                resolved[current] = layout_port_net(current)
            elif kind[0] == 'register':
                name, pin = kind[1], kind[2]
                if name in new_registers:
                    resolved[current] = new_net_name(args.prefix, current)
                    new_nets.add(resolved[current])
                else:
                    if name not in layout.cells or pin not in layout.cells[name][1]:
                        sys.exit(f'cone_patch: the layout has no pin {name}/{pin}')
                    resolved[current] = layout.cells[name][1][pin]
            else:
                cone = new_hash.net(current)
                if cone in reusable:
                    resolved[current] = reusable[cone]
                    reused.add(reusable[cone])
                else:
                    name = kind[1]
                    master, pins = new.cells[name]
                    pending = [input_net for pin, input_net in pins.items()
                               if not new.is_output(master, pin) and input_net not in resolved]
                    if pending:
                        work.extend(pending)
                        continue
                    copied[name] = master
                    for pin, pin_net in pins.items():
                        if new.is_output(master, pin):
                            resolved[pin_net] = new_net_name(args.prefix, pin_net)
                            new_nets.add(resolved[pin_net])
            work.pop()
        return resolved[net]

    rewires = []
    for point in changed:
        name, pin = point
        if name == 'port':
            rewires.append(('port', pin, resolve(new_points[point])))
        elif name in new_registers:
            continue
        elif pin == 'CLK' or new.cells[name][0].startswith('ICG') and pin == 'CLK':
            sys.exit(f'cone_patch: the clock of {name} changed; clock edits are not handled')
        else:
            rewires.append((name, pin, resolve(new_points[point])))

    flop_lines = []
    for name in new_registers:
        master, pins = new.cells[name]
        clock_net = pins['CLK']
        clock_kind = new_hash.source(clock_net)
        if clock_kind[0] == 'port':
            clock_source = 'port ' + clock_kind[1]
        elif clock_kind[0] == 'register' and new.cells[clock_kind[1]][0].startswith('ICG'):
            clock_source = 'gate ' + clock_kind[1]
        else:
            sys.exit(f'cone_patch: new register {name} has an unknown clock source {clock_kind}')
        flop_lines.append((name, master, resolve(pins['D']), resolved_output(name, pins, args.prefix),
                           clock_source))

    gate_lines = []
    for name in sorted(copied):
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if new.is_output(master, pin):
                connections.append((pin, new_net_name(args.prefix, net)))
            else:
                connections.append((pin, resolved[net]))
        gate_lines.append((args.prefix + name.strip('_'), master, connections))

    with open(args.out, 'w') as out:
        out.write('# Generated by scripts/eco/cone_patch.py from the old and new synthesis and the routed layout; '
                  'do not edit\n')
        out.write(f'set eco_new_nets {{{" ".join(tcl_word(net) for net in sorted(new_nets))}}}\n')
        out.write('set eco_gates {\n')
        for name, master, connections in gate_lines:
            pins = ' '.join(f'{pin} {tcl_word(net)}' for pin, net in connections)
            out.write(f'  {{{tcl_word(name)} {master} {{{pins}}}}}\n')
        out.write('}\n')
        out.write('set eco_flops {\n')
        for name, master, d_net, qn_net, clock_source in flop_lines:
            out.write(f'  {{{tcl_word(name)} {master} {tcl_word(d_net)} {tcl_word(qn_net)} {{{clock_source}}}}}\n')
        out.write('}\n')
        out.write('set eco_rewires {\n')
        for name, pin, net in rewires:
            out.write(f'  {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n')
        out.write('}\n')

    with open(args.report, 'w') as report:
        report.write(f'endpoints compared {len(new_points)}\n')
        report.write(f'endpoints changed {len(changed)}\n')
        report.write(f'registers added {len(new_registers)}\n')
        report.write(f'gates copied {len(copied)}\n')
        report.write(f'layout nets reused {len(reused)}\n')
        report.write(f'layout nets whose values changed in the layout {rebuilt}\n')
        report.write(f'pins rewired {len(rewires)}\n')
        for point in changed:
            report.write(f'changed {point[0]}/{point[1]}\n')
    print(f'cone_patch: {len(changed)} of {len(new_points)} endpoints changed, {len(new_registers)} registers '
          f'added, {len(copied)} gates copied, {len(reused)} layout nets reused, {len(rewires)} pins rewired')


def resolved_output(name, pins, prefix):
    if 'QN' not in pins:
        sys.exit(f'cone_patch: new register {name} has no QN output')
    return new_net_name(prefix, pins['QN'])


if __name__ == '__main__':
    main()
