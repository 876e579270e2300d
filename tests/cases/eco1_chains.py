"""Bad cases for the ECO's chain comparison: a copy of the ECO's chain report with its first new
flop left off its chain (drop), or with the last two flops of another clk chain moved onto the
longest one, so that it grows by more than its new flops (grow)."""
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().splitlines()


def members(lines):
    found = set()
    for line in lines:
        if line.startswith("  ") and not line.startswith("  lockup "):
            found.add(line.strip())
    return found


def headers(lines):
    """Line index, chain, clock and length of each chain header."""
    found = []
    for index, line in enumerate(lines):
        match = re.match(r"chain (\d+) clock (\S+) length (\d+) ", line)
        if match:
            found.append((index, int(match.group(1)), match.group(2), int(match.group(3))))
    return found


def set_length(lines, index, length):
    lines[index] = re.sub(r" length \d+ ", f" length {length} ", lines[index])


def drop(lines, start):
    old = members(start)
    chain = None
    for index, line in enumerate(lines):
        if line.startswith("chain "):
            chain = index
        elif line.startswith("  ") and not line.startswith("  lockup ") and line.strip() not in old:
            del lines[index]
            length = int(re.search(r" length (\d+) ", lines[chain]).group(1))
            set_length(lines, chain, length - 1)
            return f"{line.strip()} left off the chain of line {chain + 1}"
    sys.exit("no new flop in the report")


def grow(lines):
    clk = [header for header in headers(lines) if header[2] == "clk"]
    longest = max(clk, key=lambda header: header[3])
    donor = next(header for header in clk if header[1] != longest[1])
    donor_end = next((header[0] for header in headers(lines) if header[0] > donor[0]), len(lines))
    moved = [index for index in range(donor[0] + 1, donor_end)
             if lines[index].startswith("  ") and not lines[index].startswith("  lockup ")][-2:]
    flops = [lines[index] for index in moved]
    for index in reversed(moved):
        del lines[index]
    set_length(lines, donor[0], donor[3] - 2)
    target = next(header for header in headers(lines) if header[1] == longest[1])
    target_end = next((header[0] for header in headers(lines) if header[0] > target[0]), len(lines))
    lines[target_end:target_end] = flops
    set_length(lines, target[0], target[3] + 2)
    return f"{', '.join(flop.strip() for flop in flops)} moved from chain {donor[1]} to chain {longest[1]}"


def main(mode, start_path, eco_path, out_path):
    lines = read_lines(eco_path)
    if mode == "drop":
        change = drop(lines, read_lines(start_path))
    elif mode == "grow":
        change = grow(lines)
    else:
        sys.exit(f"unknown case {mode}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(change)


if __name__ == "__main__":
    main(*sys.argv[1:])
