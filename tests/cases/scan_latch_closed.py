"""Bad case for the scan check: a copy of the routed netlist in which the first lockup latch
of the chain report has its clock tied high, so that it never opens and its chain stops there."""
import re
import sys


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
    statement = re.search(r"\s" + re.escape(name) + r" +\((.*?)\);", netlist, re.S)
    if not statement:
        sys.exit(f"no instance {name} in the netlist")
    pin = re.search(r"\.CLK\(([^)]*)\)", statement.group(1))
    if not pin:
        sys.exit(f"instance {name} has no CLK connection")
    start = statement.start(1) + pin.start(1)
    end = statement.start(1) + pin.end(1)
    netlist = netlist[:start] + "1'b1" + netlist[end:]

    with open(out_path, "w") as handle:
        handle.write(netlist)
    print(f"chain {chain}: lockup latch {name} clocked from 1'b1 in place of {pin.group(1)}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
