"""Bad case for the ECO's equivalence check: a copy of the ECO's routed netlist in which the read
term of STATUS.REVISION takes the old data net in place of the STATUS decode, so that bit 8 of a
STATUS read stays 0.

A left-out term of a RESCUED bit would show only once the counter has reached that bit, far
deeper than the checker searches, and it then gives no answer (exit 2) rather than a difference.
The revision term shows at the first STATUS read after reset."""
import sys

from netlist_pins import pin_connection, reconnect

TERM = "eco1_read_data_8"


def main(netlist_path, out_path):
    with open(netlist_path) as handle:
        netlist = handle.read()
    _, _, old_data = pin_connection(netlist, TERM, "B")
    netlist, status = reconnect(netlist, TERM, "C", old_data)

    with open(out_path, "w") as handle:
        handle.write(netlist)
    print(f"{TERM}: C from {old_data} in place of {status}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
