#!/usr/bin/env python3
"""New registers of a functional ECO and their fan-in cones, taken from the new synthesis.

The registers that the new netlist has and the start netlist lacks are the ECO's new
registers. Their data cones are walked back from the D pins until a net is met whose logic
already exists in the start netlist. Such a net is found by random simulation of both
netlists from the same values on ports and register outputs (by name): it must not depend on
a new register, must not be constant, and must give the same values as one or more start
nets. Everything walked through is a new cell. The result is a Tcl file for the layout
stage, which connects each boundary to the nearest of its start nets; the equivalence check
of the ECO netlist with the new RTL proves the choice.
"""
import argparse
import gzip
import hashlib
import re
import sys

from netlist import SEQUENTIAL, Netlist, lef_directions

WIDTH = 2048
MASK = (1 << WIDTH) - 1


def liberty_functions(paths):
    """Output functions of every cell: {master: {pin: python expression over input pins}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        for block in re.split(r'\n\s*cell\s*\(', text)[1:]:
            master = block.split(')', 1)[0].strip().strip('"')
            for pin, function in re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]*)"', block):
                expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
                functions.setdefault(master, {})[pin] = expression
    return functions


def random_word(key):
    """A fixed pseudo-random word for a source, so both netlists see the same values."""
    value = 0
    counter = 0
    while value.bit_length() < WIDTH:
        digest = hashlib.sha256(f'{key}/{counter}'.encode()).digest()
        value = (value << 256) | int.from_bytes(digest, 'big')
        counter += 1
    return value & MASK


class Simulation:
    """Values of every net from the ports and register outputs, in fan-in order."""

    def __init__(self, netlist, directions, functions, new_registers=()):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.new_registers = set(new_registers)
        self.value = {}
        self.depends_on_new = {}

    def inputs(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None or SEQUENTIAL.match(self.netlist.cells[driver[0]][0]):
            return []
        return self.netlist.input_nets(driver[0])

    def evaluate(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            pending = [n for n in self.inputs(top) if n not in self.value]
            if pending:
                stack.extend(pending)
                continue
            self.value[top], self.depends_on_new[top] = self._compute(top)
            stack.pop()
        return self.value[net]

    def _compute(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            kind = 'port' if self.netlist.ports.get(net) == 'input' else 'open'
            return random_word(f'{kind}:{net}'), False
        name, pin = driver
        master, connections = self.netlist.cells[name]
        if SEQUENTIAL.match(master):
            return random_word(f'register:{name}:{pin}'), name in self.new_registers
        expression = self.functions.get(master, {}).get(pin)
        if expression is None:
            sys.exit(f'cones: no function for {master} pin {pin}')
        pins = self.directions[master]
        scope = {p: self.value[n] for p, n in connections.items() if pins.get(p) != 'OUTPUT'}
        if expression.strip() in ('0', '1'):
            return (MASK if expression.strip() == '1' else 0), False
        for word in re.findall(r'[A-Za-z_]\w*', expression):
            scope.setdefault(word, 0)
        value = eval(expression, {'__builtins__': {}}, scope) & MASK
        depends = any(self.depends_on_new[n] for n in self.netlist.input_nets(name))
        return value, depends


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--new', required=True, help='netlist of the new synthesis')
    parser.add_argument('--start', required=True, help='netlist of the start database')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--lib', nargs='+', required=True)
    parser.add_argument('--tcl', required=True, help='cells and boundaries for the layout stage')
    parser.add_argument('--signal', action='append', default=[], metavar='NAME=EXPRESSION',
                        help='a value for hand-made terms, over Q(register), QN(register) and P(port), '
                             'with ~ & | and mux(select, if_one, if_zero); the start nets that carry it are '
                             'listed, maybe none')
    parser.add_argument('--allow-start-only', default='scan_lockup_*',
                        help='pattern of registers that only the start netlist may have')
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    functions = liberty_functions(args.lib)
    new = Netlist(args.new, directions)
    start = Netlist(args.start, directions)

    def registers(netlist):
        return {n for n, (m, _) in netlist.cells.items() if SEQUENTIAL.match(m) and not m.startswith('fake')}

    new_registers = sorted(registers(new) - registers(start))
    allowed = re.compile('^' + re.escape(args.allow_start_only).replace(r'\*', '.*') + '$')
    lost = sorted(n for n in registers(start) - registers(new) if not allowed.match(n))
    if lost:
        sys.exit(f'cones: the new netlist lacks {len(lost)} start registers, such as {lost[:5]}')
    if not new_registers:
        sys.exit('cones: the new netlist has no new register')

    # Start nets by value
    start_sim = Simulation(start, directions, functions)
    by_value = {}
    for net in sorted(start.driver):
        value = start_sim.evaluate(net)
        if value not in (0, MASK):
            by_value.setdefault(value, []).append(net)

    # Values that hand-made terms read
    def register_word(name):
        if name not in start.cells:
            sys.exit(f'cones: no start register {name}')
        return random_word(f'register:{name}:QN')

    scope = {
        'Q': lambda name: ~register_word(name) & MASK,
        'QN': register_word,
        'P': lambda name: random_word(f'port:{name}'),
        'mux': lambda select, one, zero: ((select & one) | (~select & zero)) & MASK,
    }
    signals = {}
    for item in args.signal:
        name, expression = item.split('=', 1)
        value = eval(expression, {'__builtins__': {}}, scope) & MASK
        signals[name] = by_value.get(value, [])

    # Cones, walked back from the new registers' data pins
    new_sim = Simulation(new, directions, functions, new_registers)
    cells = []
    walked = set()
    boundaries = {}

    def walk(net):
        value = new_sim.evaluate(net)
        if not new_sim.depends_on_new[net] and value in by_value:
            boundaries[net] = by_value[value]
            return
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f'cones: net {net} of a cone has no driver and no start net of its value')
        name, _ = driver
        master = new.cells[name][0]
        if name in new_registers or name in walked:
            return
        if SEQUENTIAL.match(master):
            sys.exit(f'cones: start register {name} reached without a start net of its value')
        walked.add(name)
        cells.append(name)
        for other in new.input_nets(name):
            walk(other)

    for register in new_registers:
        walk(new.cells[register][1]['D'])

    def reference(net):
        if net in boundaries:
            return f'{{start {{{" ".join(boundaries[net])}}}}}'
        return f'{{new eco1_{net}}}'

    with open(args.tcl, 'w') as handle:
        handle.write(f'# Generated by flow/eco1/cones.py from {args.new} and {args.start}\n')
        handle.write('# New registers and cone cells; a pin takes a new net or the nearest of its start nets.\n')
        handle.write('set eco_registers {\n')
        for register in new_registers:
            master, connections = new.cells[register]
            pins = ' '.join(f'{p} {reference(n)}' for p, n in sorted(connections.items()) if p in ('D', 'QN'))
            handle.write(f'  {{{{{register}}} {master} {{{pins}}}}}\n')
        handle.write('}\n')
        handle.write('set eco_signals {\n')
        for name, nets in signals.items():
            handle.write(f'  {name} {{{" ".join(nets)}}}\n')
        handle.write('}\n')
        handle.write('set eco_cells {\n')
        for name in cells:
            master, connections = new.cells[name]
            pins = ' '.join(f'{p} {reference(n)}' for p, n in sorted(connections.items()))
            handle.write(f'  {{eco1_{name} {master} {{{pins}}}}}\n')
        handle.write('}\n')

    print(f'cones: {len(new_registers)} new registers, {len(cells)} cone cells, {len(boundaries)} boundary nets')
    for name, nets in signals.items():
        print(f'  signal {name}: {len(nets)} start nets' + (f', such as {nets[0]}' if nets else ''))
    for net, candidates in sorted(boundaries.items()):
        print(f'  boundary {net}: {len(candidates)} start nets, such as {candidates[0]}')


if __name__ == '__main__':
    main()
