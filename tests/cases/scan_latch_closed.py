"""Bad case for the scan check: a copy of the routed netlist in which the first lockup latch
of the chain report has its clock tied high, so that it never opens and its chain stops there."""
import re
import sys

from netlist_pins import reconnect


def first_lockup(report_path):
    chain = None
    with open(report_path) as report:
        for line in report:
            header = re.match(r"chain (\d+) ", line)
            if header:
                chain = int(header.group(1))
            lockup = re.match(r"  lockup (\S+)$", line)
            if lockup:
                return chain, lockup.group(1)
    sys.exit(f"no lockup latch in {report_path}")


def main(netlist_path, report_path, out_path):
    with open(netlist_path) as handle:
        netlist = handle.read()
    chain, name = first_lockup(report_path)
    netlist, net = reconnect(netlist, name, "CLK", "1'b1")

    with open(out_path, "w") as handle:
        handle.write(netlist)
    print(f"chain {chain}: lockup latch {name} clocked from 1'b1 in place of {net}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
