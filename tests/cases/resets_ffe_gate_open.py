"""Bad case for the reset bench on the netlist: a copy of the routed netlist in which both FFE
history clock gates have their enable tied high, so that they pass every clock edge, at idle too,
as mutant 98 of release 1.1's draw does in the RTL."""
import re
import sys

GATES = [r"\u_control.g_ffe_store_gate[0].u_gate.u_cell", r"\u_control.g_ffe_store_gate[1].u_gate.u_cell"]


def main(netlist_path, out_path):
    with open(netlist_path) as handle:
        netlist = handle.read()
    for name in GATES:
        statement = re.search(r"\s" + re.escape(name) + r" +\((.*?)\);", netlist, re.S)
        if not statement:
            sys.exit(f"no instance {name} in the netlist")
        pin = re.search(r"\.ENA\(([^)]*)\)", statement.group(1))
        if not pin:
            sys.exit(f"instance {name} has no ENA connection")
        start = statement.start(1) + pin.start(1)
        end = statement.start(1) + pin.end(1)
        netlist = netlist[:start] + "1'b1" + netlist[end:]
        print(f"{name}: ENA from 1'b1 in place of {pin.group(1)}")

    with open(out_path, "w") as handle:
        handle.write(netlist)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
