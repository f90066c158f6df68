#!/usr/bin/env python3
"""Fold the flow's copies of a clock gate back into the gate that they copy, for the equivalence check.

A copy passes only if it is the original's cell and its enable, test-enable and clock inputs reach the nets of the
original's through buffers and inverter pairs alone. The folded netlist gives every load of a copy
to the original's gated net and drops the copy.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = {"cell": cell, "pins": pins, "span": match.span()}
    return text, instances


def root_of(net, drivers):
    """The net behind buffers and inverters, with the number of inversions on the way modulo 2."""
    inversions = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        cell, input_net = drivers[net]
        inversions ^= cell.startswith("INV")
        net = input_net
    return None if net is None else (net, inversions)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--copies", required=True, help="regular expression of a copy's name; group 1 names its band")
    parser.add_argument("--original", required=True, help="name of the original, with {} for the band")
    parser.add_argument("--clock-pin", default="CLK")
    parser.add_argument("--gated-pin", default="GCLK")
    parser.add_argument("--same-pins", nargs="+", default=["ENA", "SE"])
    args = parser.parse_args()

    try:
        text, instances = read(args.netlist)
    except OSError as error:
        print(f"gate copies: FAIL ({error})")
        sys.exit(1)
    if not instances:
        print(f"gate copies: FAIL (no instances read from {args.netlist})")
        sys.exit(1)
    drivers = {}
    for name, instance in instances.items():
        pins = instance["pins"]
        if re.match(r"(BUF|INV)x", instance["cell"]) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (instance["cell"], pins["A"])

    failures = []
    renames = {}
    drops = []
    pattern = re.compile(args.copies)
    for name, instance in sorted(instances.items()):
        match = pattern.fullmatch(name)
        if not match:
            continue
        original_name = args.original.format(match.group(1))
        escaped = "\\" + original_name
        original = instances.get(escaped) or instances.get(original_name)
        if original is None:
            failures.append(f"{name}: no original {original_name}")
            continue
        if instance["cell"] != original["cell"]:
            failures.append(f"{name}: cell {instance['cell']}, the original is {original['cell']}")
        for pin in args.same_pins:
            copy_source = root_of(instance["pins"].get(pin), drivers)
            original_source = root_of(original["pins"].get(pin), drivers)
            if copy_source is None or copy_source != original_source:
                failures.append(f"{name}: {pin} from {copy_source}, the original's from {original_source}")
        copy_root = root_of(instance["pins"].get(args.clock_pin), drivers)
        original_root = root_of(original["pins"].get(args.clock_pin), drivers)
        if copy_root is None or copy_root != original_root:
            failures.append(f"{name}: clock from {copy_root}, the original's from {original_root}")
        renames[instance["pins"].get(args.gated_pin)] = original["pins"].get(args.gated_pin)
        drops.append(instance["span"])

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"gate copies: FAIL {len(failures)} faults")
        sys.exit(1)

    for start, end in sorted(drops, reverse=True):
        text = text[:start] + text[end:]

    def rename(match):
        net = match.group(2).strip()
        return f".{match.group(1)}({renames[net]})" if net in renames else match.group(0)

    text = PIN.sub(rename, text)
    open(args.output, "w").write(text)
    print(f"gate copies: PASS, {len(drops)} copies folded into their originals")


if __name__ == "__main__":
    main()
