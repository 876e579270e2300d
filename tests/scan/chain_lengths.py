"""Chain lengths from the stitch report, one hex word a chain, for the scan testbench."""
import re
import sys

CHAINS = 16


def main(report_path, out_path):
    lengths = {}
    latches = {}
    members = {}
    lockups = {}
    chain = None
    with open(report_path) as report:
        for line in report:
            header = re.match(r"chain (\d+) clock (\S+) length (\d+) latches (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\]$",
                              line.strip())
            if header:
                chain = int(header.group(1))
                if int(header.group(5)) != chain or int(header.group(6)) != chain:
                    sys.exit(f"chain {chain} is not on scan_in[{chain}] and scan_out[{chain}]")
                lengths[chain] = int(header.group(3))
                latches[chain] = int(header.group(4))
                members[chain] = 0
                lockups[chain] = 0
            elif re.match(r"  lockup \S+$", line) and chain is not None:
                lockups[chain] += 1
            elif re.match(r"  \S+$", line) and chain is not None:
                members[chain] += 1
            elif line.strip():
                sys.exit(f"unparsed line in {report_path}: {line.rstrip()}")

    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"{report_path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    for chain in range(CHAINS):
        if members[chain] != lengths[chain]:
            sys.exit(f"chain {chain} lists {members[chain]} flops for length {lengths[chain]}")
        if lockups[chain] != latches[chain]:
            sys.exit(f"chain {chain} lists {lockups[chain]} lockup latches for {latches[chain]}")

    # Every member is a QN-only scan flop, so a chain inverts once a flop. A lockup latch
    # passes its bit on within the same clock, so it adds neither a clock nor an inversion.
    with open(out_path, "w") as out:
        for chain in range(CHAINS):
            out.write(f"{lengths[chain]:x}\n")
    print(f"{CHAINS} chains, {sum(lengths.values())} flops, {sum(latches.values())} lockup latches, "
          f"longest {max(lengths.values())}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
