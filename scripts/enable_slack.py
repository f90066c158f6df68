#!/usr/bin/env python3
"""Hold the setup slack of the paths through a change, as its layout log lists them, to a floor."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="log of the change's final step")
    parser.add_argument("--label", required=True, help="the change's label in the log")
    parser.add_argument("--pattern", required=True, help="regular expression that the endpoints must match")
    parser.add_argument("--count", type=int, required=True, help="number of such endpoints expected")
    parser.add_argument("--min", type=float, required=True, help="least setup slack, ps")
    parser.add_argument("--phrase", default="through the changed cells", help="what the log lines say the paths pass")
    args = parser.parse_args()

    line_format = re.compile(rf"^{re.escape(args.label)}: max slack (-?[0-9.]+) ps at (\S+) {re.escape(args.phrase)}$")
    total_format = re.compile(rf"^{re.escape(args.label)}: ([0-9]+) ends of max paths {re.escape(args.phrase)}$")
    slacks, total = {}, None
    try:
        lines = open(args.log).read().splitlines()
    except OSError as error:
        print(f"enable slack: FAIL ({error})")
        sys.exit(1)
    for line in lines:
        match = line_format.match(line)
        if match:
            slacks[match.group(2)] = float(match.group(1))
        elif line.startswith(f"{args.label}: max slack"):
            print(f"enable slack: FAIL (unparsed line: {line})")
            sys.exit(1)
        match = total_format.match(line)
        if match:
            total = int(match.group(1))

    failures = []
    if total is None:
        failures.append("the log has no count of the max paths")
    elif total != len(slacks):
        failures.append(f"{total} ends counted, {len(slacks)} listed")
    ends = {end: slack for end, slack in slacks.items() if re.search(args.pattern, end)}
    if len(ends) != args.count:
        failures.append(f"{len(ends)} ends match {args.pattern}, {args.count} expected")
    for end, slack in sorted(ends.items(), key=lambda item: item[1]):
        if slack < args.min:
            failures.append(f"{end}: {slack:.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    worst = min(ends.values()) if ends else float("nan")
    verdict = "FAIL" if failures else "PASS"
    print(f"enable slack: {verdict}, {len(ends)} ends, worst setup slack {worst:.1f} ps, floor {args.min:g} ps")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
