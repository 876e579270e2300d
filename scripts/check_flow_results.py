#!/usr/bin/env python3
"""Fails when the routed layout has router markers, antenna violations, negative slack or pins over
their slew and load limits.

Each figure comes from the flow's stage summaries in the reports folder (build/flow/reports unless
another is given): markers and antennas from detailed routing, functional slack and the pins over
their limits, scan enable tree included, from the leakage recovery that follows it on the same
wires, and scan shift slack from the shift timing of each routed stage. A miss passes only while
signoff/pending lists its key (flow_setup, flow_hold, flow_shift_setup, flow_shift_hold,
flow_limits, flow_router_markers, flow_antenna) with a reason.
"""
import math
import pathlib
import sys

PENDING = pathlib.Path("signoff/pending")
ROUTED_STAGES = ("13_detail_route", "13_1_clock_leaves", "14_recover_power")
SLACK = ("slow_setup_wns_ps", "fast_setup_wns_ps", "slow_hold_wns_ps", "fast_hold_wns_ps")


def figures(path, names):
    if not path.is_file():
        sys.exit(f"{path} is missing: the flow did not reach that stage or its timing")
    values = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        words = line.split()
        try:
            if len(words) != 2 or not math.isfinite(float(words[1])):
                raise ValueError
            values[words[0]] = float(words[1])
        except ValueError:
            sys.exit(f"{path}: cannot read the line '{line}'")
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"{path} lacks {', '.join(missing)}")
    return values


def pending_keys():
    if not PENDING.is_file():
        return set()
    keys = set()
    for line in PENDING.read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.add(line.split()[0])
    return keys


def shift_check(shift, check):
    """Worst slack of one check over the routed stages and both corners, and the figures."""
    worst = min(min(values[f"{corner}_{check}_wns_ps"] for corner in ("slow", "fast")) for values in shift.values())
    stages = ", ".join(f"{stage} {values[f'slow_{check}_wns_ps']}/{values[f'fast_{check}_wns_ps']}"
                       for stage, values in shift.items())
    return worst >= 0, f"shift {check} WNS {worst} ps (slow/fast: {stages})"


def main():
    reports = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else pathlib.Path("build/flow/reports")
    routed = figures(reports / "13_detail_route.summary.rpt", ("router_markers", "antenna_violations"))
    recovered = figures(reports / "14_recover_power.summary.rpt", SLACK + ("limit_violations",))
    shift = {stage: figures(reports / f"{stage}_shift.summary.rpt", SLACK) for stage in ROUTED_STAGES}

    checks = [
        ("flow_setup", min(recovered["slow_setup_wns_ps"], recovered["fast_setup_wns_ps"]) >= 0,
         f"setup WNS {recovered['slow_setup_wns_ps']} ps slow, {recovered['fast_setup_wns_ps']} ps fast"),
        ("flow_hold", min(recovered["slow_hold_wns_ps"], recovered["fast_hold_wns_ps"]) >= 0,
         f"hold WNS {recovered['slow_hold_wns_ps']} ps slow, {recovered['fast_hold_wns_ps']} ps fast"),
        ("flow_shift_setup", *shift_check(shift, "setup")),
        ("flow_shift_hold", *shift_check(shift, "hold")),
        ("flow_limits", recovered["limit_violations"] == 0,
         f"{recovered['limit_violations']:.0f} pins over their slew or load limits"),
        ("flow_router_markers", routed["router_markers"] == 0, f"{routed['router_markers']:.0f} router markers"),
        ("flow_antenna", routed["antenna_violations"] == 0, f"{routed['antenna_violations']:.0f} antenna violations"),
    ]
    listed = pending_keys()
    failed = 0
    for key, met, text in checks:
        if met:
            state = "PASS"
        elif key in listed:
            state = "OPEN"
        else:
            state = "FAIL"
            failed += 1
        print(f"{state}  {key}: {text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
