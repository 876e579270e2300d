"""Bad case for the reset bench on the netlist: a copy of the routed netlist in which both FFE
history clock gates have their enable tied high, so that they pass every clock edge, at idle too,
as mutant 98 of release 1.1's draw does in the RTL."""
import sys

from netlist_pins import reconnect

GATES = [r"\u_control.g_ffe_store_gate[0].u_gate.u_cell",
         r"\u_control.g_ffe_store_gate[1].u_gate.u_cell"]


def main(netlist_path, out_path):
    with open(netlist_path) as handle:
        netlist = handle.read()
    for name in GATES:
        netlist, net = reconnect(netlist, name, "ENA", "1'b1")
        print(f"{name}: ENA from 1'b1 in place of {net}")

    with open(out_path, "w") as handle:
        handle.write(netlist)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
