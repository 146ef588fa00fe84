#!/usr/bin/env python3
"""Netlist change of a functional ECO, as Tcl data for the ECO stage.

The register and port cones of the new synthesis are compared with those of the synthesis that the routed
layout came from. A cone is the logic from a register input, clock-gate input, block input or output port back
to registers, clock gates, blocks and input ports, which keep their names from synthesis to layout. Every net of
the three netlists is simulated over the same 8,192 input patterns, the registers, blocks and ports counting as
inputs, and a SAT solver proves what the values only suggest.

An endpoint whose old and new values differ is changed, since the differing pattern is a counterexample. Where
the values agree, the routed layout's cone, which is what stays in silicon, must be proved equal to the new one,
or the endpoint is changed too. A changed cone, or a new register's, is copied gate by gate from the new netlist.
A net of the routed layout that keeps its synthesized name and driver and gives the same values takes the place
of a sub-cone only once it is proved equal to the new net. Finally every rewired pin and every new register's D
input of the patched layout is proved equal to the new netlist, and no Tcl data is written if one is not. A
proof that runs out of its conflict budget counts as failed.

The proofs are combinational. Register, clock-gate and block outputs and input ports are free inputs shared by
the netlists, so registers are matched by name and not by their states, and the latches of the clock gates, the
scan multiplexers of the layout's flops and the contents of the blocks are outside the proofs. The scan_out
ports, which the layout drives from its own scan chains, are not compared at all. Values alone still pick the
layout nets that are tried for reuse. What the ECO stage does with the data afterwards, its repair included,
is left to sign-off's equivalence check.
"""

import argparse
import copy
import functools
import gzip
import hashlib
import re
import sys
import time
from pathlib import Path

try:
    from pysat.solvers import Solver
except ImportError:
    sys.exit('cone_patch: the SAT solver (Python package python-sat, module pysat) cannot be imported; '
             'run this script with the Python of build/eco/venv (make build/eco/venv/.installed)')

OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
BOUNDARY_KINDS = re.compile(r'^(DFF|SDF|ICG|DHL|DLL)')
INPUT_BUFFER = re.compile(r'^input\d+$')
OUTPUT_BUFFER = re.compile(r'^output\d+$')
# The layout stitches the scan chains and drives each scan_out port from the last flop of its chain, where
# synthesis ties it low. Those ports are left as the layout has them, as sign-off's equivalence check drops them.
SCAN_PORT = re.compile(r'^scan_out(\[\d+\])?$')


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
        """Statements up to each semicolon. An escaped name runs to the next white space and can hold a semicolon."""
        current = []
        for found in re.finditer(r'\\\S*|[^\\;]+|;', body):
            piece = found.group()
            if piece == ';':
                yield ''.join(current).strip()
                current = []
            elif piece[0] == '\\':
                current.append(piece + ' ')
            else:
                current.append(piece)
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
        self.add(name, master, pins)

    def add(self, name, master, pins):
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

    def source(self, net):
        if re.match(r"^1'b[01]$", net):
            return ('const', net)
        if net in self.driver:
            name, pin = self.driver[net]
            if self.is_boundary(name):
                return ('register', name, pin)
            return ('gate', name, pin)
        if net in self.inputs:
            return ('port', net)
        return ('floating', net)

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
REUSE_CANDIDATES = 4
MASK = (1 << PATTERNS) - 1


def liberty_functions(paths):
    """Output pin functions of every cell in the Liberty files, as trees over its input pins."""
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
                    functions.setdefault(cell, {})[pin] = parse_function(found.group(1), f'{cell}/{pin}')
    return functions


def parse_function(text, where):
    """A Liberty function string as nested tuples: ('pin', name), ('const', 0 or 1), ('not', item), and
    ('and', items), ('or', items), ('xor', items). A space between two operands is an AND, as in Liberty."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def any_of():
        items = [all_of()]
        while peek() in ('+', '|'):
            take()
            items.append(all_of())
        return items[0] if len(items) == 1 else ('or', items)

    def all_of():
        items = [either()]
        while peek() is not None and peek() not in ('+', '|', ')'):
            if peek() in ('*', '&'):
                take()
            items.append(either())
        return items[0] if len(items) == 1 else ('and', items)

    def either():
        items = [operand()]
        while peek() == '^':
            take()
            items.append(operand())
        return items[0] if len(items) == 1 else ('xor', items)

    def operand():
        token = take() if peek() is not None else None
        if token in ('!', '~'):
            return ('not', operand())
        if token == '(':
            item = any_of()
            if take() != ')':
                sys.exit(f'cone_patch: {where}: unbalanced function "{text}"')
        elif token in ('0', '1'):
            item = ('const', int(token))
        elif token and re.match(r'^[A-Za-z_]', token):
            item = ('pin', token)
        else:
            sys.exit(f'cone_patch: {where}: cannot read function "{text}"')
        while peek() == "'":
            take()
            item = ('not', item)
        return item

    tree = any_of()
    if peek() is not None:
        sys.exit(f'cone_patch: {where}: cannot read function "{text}"')
    return tree


def python_of(tree):
    """A function tree as a Python expression over pattern words, a constant 1 being all ones."""
    kind = tree[0]
    if kind == 'pin':
        return tree[1]
    if kind == 'const':
        return '~0' if tree[1] else '0'
    if kind == 'not':
        return f'~{python_of(tree[1])}'
    operator = {'and': ' & ', 'or': ' | ', 'xor': ' ^ '}[kind]
    return '(' + operator.join(python_of(item) for item in tree[1]) + ')'


def boundary_name(kind):
    """Name of a register pin or input port, shared by the simulator's patterns and the solver's variables."""
    if kind[0] == 'port':
        return 'port ' + kind[1]
    return f'register {kind[1]}/{kind[2]}'


@functools.lru_cache(maxsize=None)
def pattern_of(name):
    """Input patterns of a register, block pin or port: a quarter each at one in two, one in ten and nine in ten.
    The netlists share the names, so each is drawn once."""
    state = int.from_bytes(hashlib.sha1(name.encode()).digest()[:8], 'little')
    quarters = []
    for ones in (None, None, '1', '0'):
        bits = []
        if ones is None:
            for index in range(PATTERNS // 4):
                state = (state * 6364136223846793005 + 1442695040888963407) & 0xffffffffffffffff
                bits.append('1' if state >> 63 else '0')
        else:
            # One draw in ten gives the rare value
            other = '0' if ones == '1' else '1'
            for index in range(PATTERNS // 4):
                state = (state * 6364136223846793005 + 1442695040888963407) & 0xffffffffffffffff
                bits.append(ones if (state >> 33) % 10 == 0 else other)
        bits.reverse()
        quarters.append(''.join(bits))
    quarters.reverse()
    return int(''.join(quarters), 2)


class Simulator:
    """Values of each net over the shared patterns; buffers pass their input, constants are all zeros or ones."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.code = {}
        self.memo = {}

    def source(self, net):
        return self.netlist.source(net)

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
        if kind[0] in ('port', 'register'):
            return pattern_of(boundary_name(kind))
        if kind[0] == 'floating':
            sys.exit(f'cone_patch: {self.netlist.path}: net {net} has no driver')
        master, pins = self.netlist.cells[kind[1]]
        if (master, kind[2]) not in self.code:
            if master not in self.functions or kind[2] not in self.functions[master]:
                sys.exit(f'cone_patch: no Liberty function for {master}/{kind[2]}')
            self.code[(master, kind[2])] = compile(python_of(self.functions[master][kind[2]]), master, 'eval')
        values = {pin: self.memo[input_net] for pin, input_net in pins.items()
                  if not self.netlist.is_output(master, pin)}
        return eval(self.code[(master, kind[2])], {}, values) & MASK


class Prover:
    """Cones of two netlists as clauses of one incremental SAT solver, to prove nets of one equal to the other's.

    Register pins, block pins and input ports are variables shared by both netlists under the simulator's names.
    Each gate output is a literal, made once per net, so buffers and inverters add no variable, and gates of the
    same function on the same literals share one. Each query adds a miter whose activation literal is assumed for
    that one call and disabled after it, and a proved pair stays in the solver as an equivalence that helps the
    next queries.
    """

    def __init__(self, functions, budget, solver_name):
        self.functions = functions
        self.budget = budget
        self.solver = Solver(name=solver_name)
        self.variables = 1
        self.true = 1
        self.solver.add_clause([self.true])
        self.shared = {}
        self.nodes = {}
        self.literals = {}
        self.calls = 0
        self.seconds = 0.0

    def variable(self):
        self.variables += 1
        return self.variables

    def literal(self, netlist, net):
        known = self.literals.setdefault(id(netlist), {})
        if net in known:
            return known[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in known:
                stack.pop()
                continue
            kind = netlist.source(current)
            if kind[0] == 'gate':
                master, pins = netlist.cells[kind[1]]
                pending = [input_net for pin, input_net in pins.items()
                           if not netlist.is_output(master, pin) and input_net not in known]
                if pending:
                    stack.extend(pending)
                    continue
            known[current] = self.encode(netlist, current, kind, known)
            stack.pop()
        return known[net]

    def encode(self, netlist, net, kind, known):
        if kind[0] == 'const':
            return self.true if net.endswith('1') else -self.true
        if kind[0] in ('port', 'register'):
            name = boundary_name(kind)
            if name not in self.shared:
                self.shared[name] = self.variable()
            return self.shared[name]
        if kind[0] == 'floating':
            sys.exit(f'cone_patch: {netlist.path}: net {net} has no driver')
        master, pins = netlist.cells[kind[1]]
        if master not in self.functions or kind[2] not in self.functions[master]:
            sys.exit(f'cone_patch: no Liberty function for {master}/{kind[2]}')
        inputs = {pin: known[input_net] for pin, input_net in pins.items() if not netlist.is_output(master, pin)}
        return self.tree(self.functions[master][kind[2]], inputs, f'{kind[1]} ({master})')

    def tree(self, tree, inputs, where):
        kind = tree[0]
        if kind == 'pin':
            if tree[1] not in inputs:
                sys.exit(f'cone_patch: input {tree[1]} of {where} is not connected')
            return inputs[tree[1]]
        if kind == 'const':
            return self.true if tree[1] else -self.true
        if kind == 'not':
            return -self.tree(tree[1], inputs, where)
        items = [self.tree(item, inputs, where) for item in tree[1]]
        if kind == 'and':
            return self.conjunction(items)
        if kind == 'or':
            return -self.conjunction([-item for item in items])
        result = items[0]
        for item in items[1:]:
            result = self.exclusive(result, item)
        return result

    def conjunction(self, items):
        items = set(items)
        items.discard(self.true)
        if -self.true in items or any(-item in items for item in items):
            return -self.true
        if not items:
            return self.true
        if len(items) == 1:
            return items.pop()
        key = ('and',) + tuple(sorted(items))
        if key not in self.nodes:
            output = self.variable()
            for item in items:
                self.solver.add_clause([-output, item])
            self.solver.add_clause([output] + [-item for item in items])
            self.nodes[key] = output
        return self.nodes[key]

    def exclusive(self, first, second):
        sign = 1 if (first < 0) == (second < 0) else -1
        first, second = sorted((abs(first), abs(second)))
        if first == second:
            return -sign * self.true
        if first == self.true:
            return -sign * second
        key = ('xor', first, second)
        if key not in self.nodes:
            output = self.variable()
            self.solver.add_clause([-output, first, second])
            self.solver.add_clause([-output, -first, -second])
            self.solver.add_clause([output, -first, second])
            self.solver.add_clause([output, first, -second])
            self.nodes[key] = output
        return sign * self.nodes[key]

    def equal(self, first, second):
        """'proved', 'refuted' or 'undecided' for two literals, within the conflict budget."""
        if first == second:
            return 'proved'
        if first == -second:
            return 'refuted'
        start = time.perf_counter()
        self.calls += 1
        miter = self.variable()
        self.solver.add_clause([-miter, first, second])
        self.solver.add_clause([-miter, -first, -second])
        self.solver.conf_budget(self.budget)
        found = self.solver.solve_limited(assumptions=[miter])
        self.solver.add_clause([-miter])
        if found is False:
            self.solver.add_clause([-first, second])
            self.solver.add_clause([first, -second])
        self.seconds += time.perf_counter() - start
        if found is None:
            return 'undecided'
        return 'refuted' if found else 'proved'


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
    parser.add_argument('--conflict-budget', type=int, default=20000,
                        help='conflicts of one proof before it counts as undecided')
    parser.add_argument('--solver', default='cadical153', help='SAT solver of the python-sat package')
    args = parser.parse_args()
    # The solvers read a budget of 0 as no budget at all
    if args.conflict_budget < 1:
        sys.exit('cone_patch: the conflict budget must be at least 1')

    # A failed run leaves no Tcl data, so that the stage cannot go on with an earlier change
    Path(args.out).unlink(missing_ok=True)
    start = time.perf_counter()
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
    value_equal = []
    scan_ports = []
    for point, net in sorted(new_points.items()):
        if point[0] == 'port' and SCAN_PORT.match(point[1]):
            scan_ports.append(point)
        elif point[0] in new_registers:
            changed.append(point)
        elif old_hash.net(old_points[point]) != new_hash.net(net):
            changed.append(point)
        else:
            value_equal.append(point)
    changed_by_values = len(changed)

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
        reusable.setdefault(value, []).append(net)
    simulated = time.perf_counter()

    # Value-equal endpoints, against the layout's cone, which is what stays in silicon
    prover = Prover(functions, args.conflict_budget, args.solver)
    endpoint_verdicts = {'proved': 0, 'refuted': 0, 'undecided': 0}
    unproved = []
    for point in value_equal:
        name, pin = point
        if name == 'port':
            layout_net = pin if pin in layout.outputs else None
        else:
            layout_net = layout.cells[name][1].get(pin) if name in layout.cells else None
        verdict = 'undecided'
        if layout_net is not None:
            verdict = prover.equal(prover.literal(layout, layout_net), prover.literal(new, new_points[point]))
        endpoint_verdicts[verdict] += 1
        if verdict != 'proved':
            changed.append(point)
            unproved.append((point, verdict))
    changed.sort()
    endpoints_proved = time.perf_counter()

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
    reuse_of = {}
    reuse_lines = []
    reuse_seconds = prover.seconds

    def reuse(net):
        """A layout net proved equal to a net of the new netlist, or None."""
        if net not in reuse_of:
            reuse_of[net] = None
            for candidate in reusable.get(new_hash.net(net), [])[:REUSE_CANDIDATES]:
                verdict = prover.equal(prover.literal(layout, candidate), prover.literal(new, net))
                reuse_lines.append((candidate, net, verdict))
                if verdict == 'proved':
                    reuse_of[net] = candidate
                    break
        return reuse_of[net]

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
                layout_net = reuse(current)
                if layout_net is not None:
                    resolved[current] = layout_net
                    reused.add(layout_net)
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

    reuse_seconds = prover.seconds - reuse_seconds

    # Every rewired pin and new register of the patched layout against the new netlist
    patched = patched_netlist(layout, gate_lines, flop_lines)
    final = Prover(functions, args.conflict_budget, args.solver)
    final_lines = []
    for name, pin, net in rewires:
        final_lines.append((f'{name}/{pin}', final.equal(final.literal(patched, net),
                                                          final.literal(new, new_points[(name, pin)]))))
    for name, master, d_net, qn_net, clock_source in flop_lines:
        final_lines.append((f'{name}/D', final.equal(final.literal(patched, d_net),
                                                      final.literal(new, new.cells[name][1]['D']))))
    failed = [(point, verdict) for point, verdict in final_lines if verdict != 'proved']
    finished = time.perf_counter()

    reuses_proved = sum(1 for line in reuse_lines if line[2] == 'proved')
    with open(args.report, 'w') as report:
        report.write(f'endpoints compared {len(new_points)}\n')
        report.write(f'endpoints changed {len(changed)}\n')
        report.write(f'endpoints changed by values {changed_by_values}\n')
        report.write(f'scan outputs left to the layout {len(scan_ports)}\n')
        report.write(f'value-equal endpoints {len(value_equal)}\n')
        for verdict in ('proved', 'refuted', 'undecided'):
            report.write(f'value-equal endpoints {verdict} {endpoint_verdicts[verdict]}\n')
        report.write(f'registers added {len(new_registers)}\n')
        report.write(f'gates copied {len(copied)}\n')
        report.write(f'layout nets reused {len(reused)}\n')
        report.write(f'reuses proved {reuses_proved}\n')
        report.write(f'reuses refused {len(reuse_lines) - reuses_proved}\n')
        report.write(f'layout nets whose values changed in the layout {rebuilt}\n')
        report.write(f'pins rewired {len(rewires)}\n')
        report.write(f'final proofs passed {len(final_lines) - len(failed)}\n')
        report.write(f'final proofs failed {len(failed)}\n')
        report.write(f'conflict budget {args.conflict_budget}\n')
        report.write(f'solver calls {prover.calls + final.calls}\n')
        report.write(f'seconds reading and simulation {simulated - start:.1f}\n')
        report.write(f'seconds endpoint proofs {endpoints_proved - simulated:.1f}\n')
        report.write(f'seconds solving reuse proofs {reuse_seconds:.1f}\n')
        report.write(f'seconds patch and final proofs {finished - endpoints_proved:.1f}\n')
        report.write(f'seconds total {finished - start:.1f}\n')
        for point in changed:
            report.write(f'changed {point[0]}/{point[1]}\n')
        for point, verdict in unproved:
            report.write(f'value-equal but {verdict} {point[0]}/{point[1]}\n')
        for candidate, net, verdict in reuse_lines:
            action = 'reused' if verdict == 'proved' else f'refused ({verdict})'
            report.write(f'{action} {candidate} for {net}\n')
        for point, verdict in failed:
            report.write(f'final proof {verdict} {point}\n')
    if failed:
        sys.exit(f'cone_patch: {len(failed)} of {len(final_lines)} pins of the patched layout are not proved equal to '
                 f'the new netlist, so no Tcl data is written: ' + ', '.join(f'{point} ({verdict})'
                                                                         for point, verdict in failed[:20]))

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

    print(f'cone_patch: {len(changed)} of {len(new_points)} endpoints changed ({changed_by_values} by values, '
          f'{len(unproved)} more not proved), {len(new_registers)} registers added, {len(copied)} gates copied, '
          f'{len(reused)} layout nets reused ({len(reuse_lines) - reuses_proved} refused), {len(rewires)} pins '
          f'rewired, {len(final_lines)} final proofs passed, {finished - start:.0f} s')


def patched_netlist(layout, gate_lines, flop_lines):
    """The layout with the copied gates and new registers, as the Tcl data describes them. Rewires change only
    what their pins read, so the nets they name are proved as they stand."""
    patched = copy.copy(layout)
    patched.cells = dict(layout.cells)
    patched.driver = dict(layout.driver)
    patched.loads = {}
    for name, master, connections in gate_lines:
        patched.add(name, master, dict(connections))
    for name, master, d_net, qn_net, clock_source in flop_lines:
        patched.add(name, master.replace('DFFHQN', 'SDFH'), {'D': d_net, 'QN': qn_net})
    return patched


def resolved_output(name, pins, prefix):
    if 'QN' not in pins:
        sys.exit(f'cone_patch: new register {name} has no QN output')
    return new_net_name(prefix, pins['QN'])


if __name__ == '__main__':
    main()
