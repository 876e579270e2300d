#!/usr/bin/env python3
"""An ECO's scan chains against those of the layout it started from.

Exits nonzero unless the ECO keeps 16 chains on the same clocks, keeps every start flop on a
chain, puts every new flop of its netlist on one, and grows the longest clk chain by no more
than the new flops on it.
"""
import re
import sys

CHAINS = 16
FLOP = re.compile(r"^\s*((?:SDF|DFF)\w*)\s+(\\\S+|\S+)\s*\(", re.M)


def read_chains(path):
    chains = {}
    chain = None
    with open(path) as report:
        for line in report:
            header = re.match(r"chain (\d+) clock (\S+) length (\d+) latches (\d+) in \S+ out \S+$", line.strip())
            if header:
                chain = int(header.group(1))
                chains[chain] = {"clock": header.group(2), "length": int(header.group(3)), "members": []}
            elif re.match(r"  lockup \S+$", line) and chain is not None:
                continue
            elif re.match(r"  \S+$", line) and chain is not None:
                chains[chain]["members"].append(line.strip().replace("\\", ""))
            elif line.strip():
                sys.exit(f"unparsed line in {path}: {line.rstrip()}")
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for number, chain in chains.items():
        if len(chain["members"]) != chain["length"]:
            sys.exit(f"{path}: chain {number} lists {len(chain['members'])} flops for length {chain['length']}")
    return chains


def netlist_flops(path):
    with open(path) as handle:
        return {name.replace("\\", "") for _, name in FLOP.findall(handle.read())}


def main(start_path, eco_path, netlist_path):
    start = read_chains(start_path)
    eco = read_chains(eco_path)
    flops = netlist_flops(netlist_path)
    start_members = {name for chain in start.values() for name in chain["members"]}
    chain_of = {name: number for number, chain in eco.items() for name in chain["members"]}
    failures = []

    # Clocks and members
    moved = [n for n in range(CHAINS) if eco[n]["clock"] != start[n]["clock"]]
    if moved:
        failures.append(f"chains {moved} changed clock")
    lost = sorted(start_members - set(chain_of))
    if lost:
        failures.append(f"{len(lost)} start flops on no chain, such as {lost[0]}")
    stale = sorted(set(chain_of) - flops)
    if stale:
        failures.append(f"{len(stale)} chain members not in the netlist, such as {stale[0]}")
    new_flops = flops - start_members
    unchained = sorted(new_flops - set(chain_of))
    if unchained:
        failures.append(f"{len(unchained)} new flops on no chain, such as {unchained[0]}")

    # Growth of the longest clk chain
    new_on = {n: sum(1 for name in eco[n]["members"] if name in new_flops) for n in range(CHAINS)}
    clk_chains = [n for n in range(CHAINS) if eco[n]["clock"] == "clk"]
    start_longest = max(start[n]["length"] for n in clk_chains)
    eco_longest = max(eco[n]["length"] for n in clk_chains)
    for n in clk_chains:
        if eco[n]["length"] == eco_longest:
            grown = eco_longest - start_longest
            print(f"longest clk chain {n}: {eco_longest} flops against {start_longest}, grown {grown}, "
                  f"{new_on[n]} new flops on it")
            if grown > new_on[n]:
                failures.append(f"chain {n} grew by {grown} with {new_on[n]} new flops")

    for n in range(CHAINS):
        if new_on[n]:
            print(f"chain {n:2d} {eco[n]['clock']}: {start[n]['length']} -> {eco[n]['length']} flops, "
                  f"{new_on[n]} new")
    print(f"{len(new_flops)} new flops, {sum(new_on.values())} on chains; "
          f"{len(flops)} flops in {CHAINS} chains")
    for failure in failures:
        print(f"SCAN FAIL: {failure}")
    if failures:
        return 1
    print("SCAN PASS: chains against the start")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: chain_growth.py START_CHAINS ECO_CHAINS ECO_NETLIST")
    sys.exit(main(*sys.argv[1:]))
