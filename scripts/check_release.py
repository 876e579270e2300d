#!/usr/bin/env python3
"""Release 1.1's own targets: routed cells, idle ratio and full-load power at SS.

These targets are the project's, set for the area and power recovery of release 1.1, and
stand beside the specification's limits, which check_power and sign-off judge. The routed
cells are counted as check_slvt counts them (taps, fill, decaps and macros left out); the
power figures come from the summary that check_power writes. A miss passes only while
signoff/pending lists its key (release_routed_cells, release_idle_ratio, release_full_load)
with a reason, and is then printed as OPEN.
"""
import argparse
import sys

from check_flow_results import pending_keys
from check_slvt import threshold_counts

MAX_ROUTED_CELLS = 118000
MAX_IDLE_RATIO = 0.10
# Release 1.0's full-load standard-cell power at SS, which release 1.1 may not exceed
MAX_FULL_MW = 36.566
JUDGED_CORNER = "slow"


def summary_totals(path):
    totals = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 10 and parts[0] in ("full", "partial", "idle") and parts[4] == JUDGED_CORNER:
                totals[parts[0]] = float(parts[8])
    for load in ("full", "idle"):
        if load not in totals:
            raise ValueError(f"{path}: no {load} row at the {JUDGED_CORNER} corner")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("summary", help="power summary written by check_power")
    args = parser.parse_args()

    try:
        cells = sum(threshold_counts(args.def_file).values())
        totals = summary_totals(args.summary)
    except (OSError, ValueError) as error:
        print(f"check_release: FAIL {error}")
        return 1

    ratio = totals["idle"] / totals["full"]
    results = [
        ("release_routed_cells", cells <= MAX_ROUTED_CELLS, f"routed_cells {cells} limit {MAX_ROUTED_CELLS}"),
        ("release_idle_ratio", ratio <= MAX_IDLE_RATIO,
         f"idle_ratio {JUDGED_CORNER} {ratio * 100:.2f}% limit {MAX_IDLE_RATIO * 100:.0f}%"),
        ("release_full_load", totals["full"] <= MAX_FULL_MW,
         f"full_load {JUDGED_CORNER} {totals['full']:.3f} mW limit {MAX_FULL_MW:.3f} mW"),
    ]
    listed = pending_keys()
    failed = False
    for key, passed, text in results:
        if passed:
            verdict = "PASS"
        elif key in listed:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed = True
        print(f"{verdict} {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
