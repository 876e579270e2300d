#!/usr/bin/env python3
"""Share of SLVT cells in a placed or routed DEF, against the specification's 32%.

Counts standard cells of the three thresholds; taps, fill and macros are left out.
"""
import re
import sys

LIMIT_PCT = 32.0


def threshold_counts(path):
    """Standard cells of each threshold in the DEF's COMPONENTS section."""
    counts = {"SL": 0, "L": 0, "R": 0}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line) if in_components else None
            if not match:
                continue
            cell = match.group(1)
            if "TAP" in cell or "FILL" in cell or "DECAP" in cell:
                continue
            flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
            if flavour:
                counts[flavour.group(1)] += 1
    raise ValueError(f"{path}: no complete COMPONENTS section")


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
    try:
        counts = threshold_counts(path)
    except (OSError, ValueError) as error:
        sys.exit(f"check_slvt: FAIL {error}")
    total = sum(counts.values())
    if total == 0:
        sys.exit(f"{path}: no standard cell found")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  slvt_share: {share:.1f}% of {total} cells (SLVT {counts['SL']}, LVT {counts['L']}, "
          f"RVT {counts['R']}), limit {LIMIT_PCT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
