"""Pin connections on an instance of a flat netlist, for the bad cases that edit a copy of the
routed netlist. An instance is named as the netlist spells it: an escaped name keeps its
backslash."""
import re
import sys


def pin_connection(netlist, name, pin):
    """The start and end of the net on PIN of instance NAME, and the net itself; exits if the
    instance or the pin is missing."""
    statement = re.search(r"\s" + re.escape(name) + r" +\((.*?)\);", netlist, re.S)
    if not statement:
        sys.exit(f"no instance {name} in the netlist")
    connection = re.search(r"\." + re.escape(pin) + r"\(([^)]*)\)", statement.group(1))
    if not connection:
        sys.exit(f"instance {name} has no {pin} connection")
    offset = statement.start(1)
    return offset + connection.start(1), offset + connection.end(1), connection.group(1)


def reconnect(netlist, name, pin, net):
    """The netlist with PIN of instance NAME on NET, and the net that it was on."""
    start, end, old = pin_connection(netlist, name, pin)
    return netlist[:start] + net + netlist[end:], old
