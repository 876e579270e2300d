#!/usr/bin/env python3
"""Release 1.1's own targets: routed cells, idle ratio and full-load power at SS.

These targets are the project's, set for the area and power recovery of release 1.1, and
stand beside the specification's limits, which check_power and sign-off judge. The routed
cells are counted as check_slvt counts them (taps, fill, decaps and macros left out); the
power figures come from the summary that check_power writes. A miss passes only while
signoff/pending lists its key (release_routed_cells, release_idle_ratio, release_full_load)
with a reason, and is then printed as OPEN.

With --start, the routed DEF is an ECO's on release 1.1, held to ECO 1's own targets: the
cells that it added to the start (counted alike), the idle and partial ratios and the same
full-load bound. Their keys are eco1_cells_added, eco1_idle_ratio, eco1_partial_ratio and
eco1_full_load.
"""
import argparse
import re
import sys

from check_flow_results import pending_keys
from check_slvt import threshold_counts

MAX_ROUTED_CELLS = 118000
MAX_IDLE_RATIO = 0.10
# Release 1.0's full-load standard-cell power at SS, which release 1.1 may not exceed
MAX_FULL_MW = 36.566
JUDGED_CORNER = "slow"

# ECO 1: the new logic was estimated at about 250 cells
ECO1_MAX_CELLS_ADDED = 500
ECO1_MAX_PARTIAL_RATIO = 0.60


def summary_totals(path, loads):
    totals = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 10 and parts[0] in ("full", "partial", "idle") and parts[4] == JUDGED_CORNER:
                totals[parts[0]] = float(parts[8])
    for load in loads:
        if load not in totals:
            raise ValueError(f"{path}: no {load} row at the {JUDGED_CORNER} corner")
    return totals


def standard_cells(path):
    """Names of the standard cells in the DEF's COMPONENTS section, as check_slvt counts them."""
    names = set()
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return names
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if in_components else None
            if not match:
                continue
            cell = match.group(2)
            if "TAP" in cell or "FILL" in cell or "DECAP" in cell:
                continue
            if re.search(r"_ASAP7_75t_(SL|L|R)$", cell):
                names.add(match.group(1))
    raise ValueError(f"{path}: no complete COMPONENTS section")


def power_results(totals, prefix, partial_limit):
    ratio = totals["idle"] / totals["full"]
    results = [
        (f"{prefix}_idle_ratio", ratio <= MAX_IDLE_RATIO,
         f"idle_ratio {JUDGED_CORNER} {ratio * 100:.2f}% limit {MAX_IDLE_RATIO * 100:.0f}%"),
    ]
    if partial_limit is not None:
        ratio = totals["partial"] / totals["full"]
        results.append((f"{prefix}_partial_ratio", ratio <= partial_limit,
                        f"partial_ratio {JUDGED_CORNER} {ratio * 100:.2f}% limit {partial_limit * 100:.0f}%"))
    results.append((f"{prefix}_full_load", totals["full"] <= MAX_FULL_MW,
                    f"full_load {JUDGED_CORNER} {totals['full']:.3f} mW limit {MAX_FULL_MW:.3f} mW"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("summary", help="power summary written by check_power")
    parser.add_argument("--start", help="routed DEF of release 1.1, which the ECO's DEF is compared with")
    args = parser.parse_args()

    try:
        if args.start:
            start = standard_cells(args.start)
            added = len(standard_cells(args.def_file) - start)
            totals = summary_totals(args.summary, ("full", "partial", "idle"))
        else:
            cells = sum(threshold_counts(args.def_file).values())
            totals = summary_totals(args.summary, ("full", "idle"))
    except (OSError, ValueError) as error:
        print(f"check_release: FAIL {error}")
        return 1

    if args.start:
        results = [("eco1_cells_added", added <= ECO1_MAX_CELLS_ADDED,
                    f"cells_added {added} to {len(start)} start cells limit {ECO1_MAX_CELLS_ADDED}")]
        results += power_results(totals, "eco1", ECO1_MAX_PARTIAL_RATIO)
    else:
        results = [("release_routed_cells", cells <= MAX_ROUTED_CELLS, f"routed_cells {cells} limit {MAX_ROUTED_CELLS}")]
        results += power_results(totals, "release", None)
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
