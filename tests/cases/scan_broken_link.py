"""Bad case for the scan check: a copy of the routed netlist in which one flop of chain 3
takes its scan input from the net before its predecessor, so the chain skips that flop."""
import re
import sys

from netlist_pins import pin_connection, reconnect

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


def main(netlist_path, report_path, out_path):
    with open(netlist_path) as handle:
        netlist = handle.read()
    members = chain_members(report_path, CHAIN)
    skipped = members[MEMBER - 1]
    broken = members[MEMBER]

    # Escaped names carry their backslash in the netlist
    _, _, skipped_net = pin_connection(netlist, "\\" + skipped, "SI")
    netlist, _ = reconnect(netlist, "\\" + broken, "SI", skipped_net)

    with open(out_path, "w") as handle:
        handle.write(netlist)
    print(f"chain {CHAIN}: {broken} takes SI from {skipped_net}, skipping {skipped}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3])
