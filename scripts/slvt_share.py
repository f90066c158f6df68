#!/usr/bin/env python3
"""SLVT share of the standard cells in a gate-level netlist."""
import argparse
import re
import sys

# ASAP7 cell names end in the threshold voltage: _ASAP7_75t_L, _R or _SL.
CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(L|R|SL))\s+\S+\s*\(", re.MULTILINE)
# Fill and taps carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--max", type=float, required=True, help="highest share allowed, in percent")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        print(f"slvt_share: FAIL cannot read {args.netlist}: {error}")
        return 1

    counts = {"L": 0, "R": 0, "SL": 0}
    for master, vt in CELL.findall(text):
        if not PHYSICAL.match(master):
            counts[vt] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share: FAIL no standard cells in {args.netlist}")
        return 1

    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {total} cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({share:.1f}%)")
    if share > args.max:
        print(f"slvt_share: FAIL SLVT share {share:.1f}% is over {args.max:g}%")
        return 1
    print(f"slvt_share: PASS SLVT share {share:.1f}% is at most {args.max:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
