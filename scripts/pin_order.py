#!/usr/bin/env python3
"""Pin order of a block, one line per signal pin, from the PINS section of its DEF.

A line holds the name, edge, layer and the pin centre's distance in um from the
south end of a west or east edge, or from the west end of a north or south edge.
Supply pins span the die and are left out.
"""

import argparse
import re
import sys

EDGES = ("west", "north", "east", "south")


def read_pins(path):
    die = None
    units = None
    pins = []
    pin = None
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "PINS":
                inside = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif inside and words[0] == "-":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                pins.append(pin)
            if pin is None:
                continue
            if "USE" in words:
                pin["use"] = words[words.index("USE") + 1]
            if "LAYER" in words:
                numbers = [float(n) for n in re.findall(r"-?\d+", line.split("LAYER", 1)[1])]
                pin["rects"].append((words[words.index("LAYER") + 1], numbers[-4:]))
            for status in ("PLACED", "FIXED"):
                if status in words:
                    numbers = re.findall(r"-?\d+", line.split(status, 1)[1])
                    pin["origin"] = (float(numbers[0]), float(numbers[1]))
    if die is None or units is None:
        sys.exit(f"pin_order: no DIEAREA or UNITS in {path}")
    return die, units, pins


def place(pin, die, units):
    if not pin["rects"] or "origin" not in pin:
        sys.exit(f"pin_order: {pin['name']} has no placed shape")
    layer, (x1, y1, x2, y2) = pin["rects"][0]
    x0, y0 = pin["origin"]
    left, bottom, right, top = x0 + min(x1, x2), y0 + min(y1, y2), x0 + max(x1, x2), y0 + max(y1, y2)
    die_left, die_bottom, die_right, die_top = die
    centre_x = (left + right) / 2 - die_left
    centre_y = (bottom + top) / 2 - die_bottom
    touching = {
        "west": left <= die_left,
        "north": top >= die_top,
        "east": right >= die_right,
        "south": bottom <= die_bottom,
    }
    edges = [edge for edge in EDGES if touching[edge]]
    if len(edges) != 1:
        sys.exit(f"pin_order: {pin['name']} touches {len(edges)} edges")
    edge = edges[0]
    position = centre_y if edge in ("west", "east") else centre_x
    return edge, layer, position / units


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    die, units, pins = read_pins(args.def_file)
    rows = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, layer, position = place(pin, die, units)
        rows.append((EDGES.index(edge), position, pin["name"], edge, layer))
    if not rows:
        sys.exit(f"pin_order: no signal pins in {args.def_file}")
    rows.sort()

    with open(args.output, "w") as out:
        for _, position, name, edge, layer in rows:
            out.write(f"{name} {edge} {layer} {position:.3f}\n")

    counts = {edge: sum(1 for row in rows if row[3] == edge) for edge in EDGES}
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES)
    print(f"pin_order: {len(rows)} pins ({summary}) on a {width:g} x {height:g} um die, in {args.output}")


if __name__ == "__main__":
    main()
