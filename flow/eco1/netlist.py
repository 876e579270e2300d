"""Flat gate-level netlists and cell pin directions, as the ECO scripts read them."""
import re

CELL = re.compile(r'^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')


def lef_directions(paths):
    """Pin directions of every cell in the LEF files: {master: {pin: 'INPUT'|'OUTPUT'|...}}."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    return name[1:] if name.startswith('\\') else name


class Netlist:
    """Instances with their pin connections, and the driver and loads of every net."""

    def __init__(self, path, directions):
        self.directions = directions
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        text = open(path).read()
        body = text[text.index(');') + 2:]
        for statement in body.split(';'):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ('input', 'output', 'inout'):
                for name in self._declared(words[1]):
                    self.ports[name] = words[0]
                continue
            if words[0] in ('wire', 'assign', 'endmodule', 'module') or words[0].startswith('//'):
                continue
            match = CELL.match(statement)
            if not match:
                continue
            master, name, pins = match.group(1), unescape(match.group(2)), match.group(3)
            connections = {}
            for pin, net in PIN.findall(pins):
                if net:
                    connections[pin] = unescape(net.strip())
            self.cells[name] = (master, connections)
            pin_dirs = directions.get(master, {})
            for pin, net in connections.items():
                if pin_dirs.get(pin) == 'OUTPUT':
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def input_nets(self, name):
        """Nets on the input pins of one cell."""
        master, connections = self.cells[name]
        pins = self.directions.get(master, {})
        return [net for pin, net in connections.items() if pins.get(pin) != 'OUTPUT']

    @staticmethod
    def _declared(text):
        text = text.strip()
        bus = re.match(r'\[(\d+):(\d+)\]\s*(.*)', text)
        names = [n.strip() for n in (bus.group(3) if bus else text).split(',')]
        if not bus:
            return names
        high, low = int(bus.group(1)), int(bus.group(2))
        return [f'{n}[{i}]' for n in names for i in range(min(high, low), max(high, low) + 1)]


SEQUENTIAL = re.compile(r'^(DFF|SDF|DLL|DHL|ICG|fake)')
