#!/usr/bin/env python3
"""Holds the flow's final figures to zero, except where signoff/pending lists the miss."""

import argparse
import re
import sys

# figure: (pending key that may excuse it, or None when nothing may)
STRICT = {
    "unplaced_instances": None,
    "instances_outside_die": None,
    "illegal_placement": None,
    "unconnected_supply_pins": None,
    "power_grid_errors_VDD": None,
    "power_grid_errors_VSS": None,
    "unrouted_nets": None,
}


def pending_checks(path):
    checks = set()
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        parts = key.split(":")
        if len(parts) >= 2:
            checks.add(parts[1])
    return checks


# modes and corners whose slack the final log must give, on extracted wires
SLACK_LINE = re.compile(r"^final: (?:(narrow|shift) )?(ss|ff) setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, "
                        r"hold WNS (-?[\d.]+) ps", re.M)
MODES = ("wide", "narrow", "shift")
CORNERS = ("ss", "ff")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gate", required=True, help="figures written by flow_gate.tcl")
    parser.add_argument("--repair-log", required=True, help="log of the stage whose layout reaches final")
    parser.add_argument("--final-log", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        gate = dict(line.split() for line in open(args.gate) if line.strip())
        repair_text = open(args.repair_log).read()
        final_text = open(args.final_log).read()
        pending = pending_checks(args.pending)
    except (OSError, ValueError) as error:
        print(f"flow gate: FAIL, cannot read an input: {error}")
        return 2

    failures = []
    for figure in STRICT:
        if figure not in gate:
            failures.append(f"{figure} missing from {args.gate}")
        elif int(gate[figure]) != 0:
            failures.append(f"{figure} {gate[figure]}")

    # the repair stage's closing line counts the violations of its last detailed route, or of the route
    # stage's when no round ran
    violations = re.findall(r"^eco: (\d+) rounds, (\d+) router violations$", repair_text, re.M)
    if len(violations) != 1:
        failures.append(f"{len(violations)} closing lines of router violations in {args.repair_log}, one expected")
        left = None
    else:
        left = int(violations[0][1])
        if left and "routing" not in pending:
            failures.append(f"router violations {left} after the last detailed route, not listed as pending")

    basis = re.findall(r"^final: timing on (.+)$", final_text, re.M)
    if basis != ["extracted parasitics"] and "slack" not in pending:
        failures.append(f"final timing on {', '.join(basis) or 'nothing stated'}, not on extracted parasitics")

    slacks = {}
    for mode, corner, setup, _, hold in SLACK_LINE.findall(final_text):
        key = (mode or "wide", corner)
        if key in slacks:
            failures.append(f"two slack lines for {key[0]} {key[1]} in the final log")
        slacks[key] = (float(setup), float(hold))
    for mode in MODES:
        for corner in CORNERS:
            if (mode, corner) not in slacks:
                failures.append(f"no slack line for {mode} {corner} in the final log")
                continue
            setup, hold = slacks[(mode, corner)]
            print(f"flow gate: {mode} {corner} setup WNS {setup} ps, hold WNS {hold} ps")
            if (setup < 0 or hold < 0) and "slack" not in pending:
                failures.append(f"{mode} {corner} setup {setup} ps, hold {hold} ps, not listed as pending")

    print(f"flow gate: router violations {left if left is not None else 'unknown'}, "
          + ", ".join(f"{figure} {gate.get(figure, '?')}" for figure in STRICT))
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        print("flow gate: FAIL")
        return 1
    print("flow gate: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
