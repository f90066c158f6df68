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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gate", required=True, help="figures written by flow_gate.tcl")
    parser.add_argument("--route-log", required=True)
    parser.add_argument("--final-log", required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        gate = dict(line.split() for line in open(args.gate) if line.strip())
        route_text = open(args.route_log).read()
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

    violations = re.findall(r"^route: (\d+) router violations", route_text, re.M)
    if not violations:
        failures.append("no router violation count in the route log")
    elif int(violations[-1]) and "routing" not in pending:
        failures.append(f"router violations {violations[-1]}, not listed as pending")

    slacks = re.findall(r"^final: (ss|ff) setup WNS (-?[\d.]+) ps, TNS (-?[\d.]+) ps, hold WNS (-?[\d.]+) ps", final_text, re.M)
    if len(slacks) < 2:
        failures.append("no slack lines for both corners in the final log")
    for corner, setup, _, hold in slacks:
        if (float(setup) < 0 or float(hold) < 0) and "slack" not in pending:
            failures.append(f"{corner} setup {setup} ps, hold {hold} ps, not listed as pending")

    for corner, setup, _, hold in slacks:
        print(f"flow gate: {corner} setup WNS {setup} ps, hold WNS {hold} ps")
    print(f"flow gate: router violations {violations[-1] if violations else 'unknown'}, "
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
