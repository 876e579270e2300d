"""Bad case for the equivalence check: the routed netlist with one AND2 turned into an OR2.

The gate is the one before the D pin of the first register, by name, that holds one bit of a
data word (no reset) and whose AND2 drives nothing else.
"""

import re
import sys
from collections import Counter


def main(source, target):
    text = open(source).read()
    instance = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);$", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")

    and_gates = {}
    registers = []
    readers = Counter()
    for match in instance.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = dict(pin.findall(body))
        for pin_name, net in pins.items():
            if pin_name not in ("Y", "QN", "Q"):
                readers[net.strip()] += 1
        if re.fullmatch(r"AND2x2_ASAP7_75t_(R|L|SL)", cell):
            and_gates[pins["Y"].strip()] = match
        elif cell.startswith("SDFH") and re.search(r"\[\d+\]\$_DFFE?_P", name):
            registers.append((name, pins["D"].strip()))

    for name, data in sorted(registers):
        gate = and_gates.get(data)
        if gate is None or readers[data] != 1:
            continue
        start, end = gate.span(1)
        cell = gate.group(1)
        changed = cell.replace("AND2", "OR2")
        text = text[:start] + changed + text[end:]
        open(target, "w").write(text)
        print(f"{gate.group(2).strip()}: {cell} -> {changed}, before {name}.D")
        return 0

    print("no AND2 before a register bit was found")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
