"""Bad case for the scan check: a copy of the routed netlist in which one flop of chain 3
takes its scan input from the net before its predecessor, so the chain skips that flop."""
import re
import sys

CHAIN = 3
MEMBER = 800


def chain_members(report_path, wanted):
    members = []
    chain = None
    with open(report_path) as report:
        for line in report:
            header = re.match(r"chain (\d+) ", line)
            if header:
                chain = int(header.group(1))
            elif chain == wanted and line.strip() and not line.startswith("  lockup "):
                members.append(line.strip().replace("\\", ""))
    return members


def scan_input(netlist, name):
    # Escaped names end with a space in Verilog
    statement = re.search(r"\\" + re.escape(name) + r" +\((.*?)\);", netlist, re.S)
    if not statement:
        sys.exit(f"no instance {name} in the netlist")
    pin = re.search(r"\.SI\(([^)]*)\)", statement.group(1))
    if not pin:
        sys.exit(f"instance {name} has no SI connection")
    return statement, pin


def main(netlist_path, report_path, out_path):
    with open(netlist_path) as handle:
        netlist = handle.read()
    members = chain_members(report_path, CHAIN)
    skipped = members[MEMBER - 1]
    broken = members[MEMBER]

    _, skipped_pin = scan_input(netlist, skipped)
    statement, pin = scan_input(netlist, broken)
    start = statement.start(1) + pin.start(1)
    end = statement.start(1) + pin.end(1)
    netlist = netlist[:start] + skipped_pin.group(1) + netlist[end:]

    with open(out_path, "w") as handle:
        handle.write(netlist)
    print(f"chain {CHAIN}: {broken} takes SI from {skipped_pin.group(1)}, skipping {skipped}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
