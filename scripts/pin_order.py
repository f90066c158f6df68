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


def bus_ranges(names):
    """Names in their order, with each run of consecutive bits of one bus as NAME[first..last]."""
    parts = []
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        bus, index = (match.group(1), int(match.group(2))) if match else (name, None)
        if parts and index is not None and parts[-1][0] == bus and parts[-1][2] is not None \
                and index - parts[-1][2] == parts[-1][3]:
            parts[-1][2] = index
        elif parts and index is not None and parts[-1][0] == bus and parts[-1][1] == parts[-1][2] \
                and abs(index - parts[-1][2]) == 1:
            parts[-1][3] = index - parts[-1][2]
            parts[-1][2] = index
        else:
            parts.append([bus, index, index, 1])
    words = []
    for bus, first, last, _ in parts:
        if first is None:
            words.append(bus)
        elif first == last:
            words.append(f"{bus}[{first}]")
        else:
            words.append(f"{bus}[{first}..{last}]")
    return words


def pin_groups(rows):
    """Runs of pins along each edge; a gap of over one and a half times the edge's least spacing starts a new run."""
    groups = []
    for edge in EDGES:
        pins = [(position, name, layer) for _, position, name, pin_edge, layer in rows if pin_edge == edge]
        if not pins:
            continue
        spacing = min((b[0] - a[0] for a, b in zip(pins, pins[1:])), default=0.0)
        run = [pins[0]]
        for previous, pin in zip(pins, pins[1:]):
            if pin[0] - previous[0] > 1.5 * spacing + 1e-6:
                groups.append((edge, run))
                run = []
            run.append(pin)
        groups.append((edge, run))
    return groups


def write_groups(path, groups):
    with open(path, "w") as out:
        for edge, run in groups:
            layers = sorted({layer for _, _, layer in run})
            steps = {round(b[0] - a[0], 3) for a, b in zip(run, run[1:])}
            pitch = f"{steps.pop():.3f}" if len(steps) == 1 else ("-" if not steps else "uneven")
            names = " ".join(bus_ranges([name for _, name, _ in run]))
            out.write(f"{edge} {','.join(layers)} {run[0][0]:.3f} {run[-1][0]:.3f} {pitch} {len(run)} {names}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--groups", help="also write each run of pins: edge, layer, first, last, pitch, count, order")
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
    if args.groups:
        groups = pin_groups(rows)
        write_groups(args.groups, groups)
        print(f"pin_order: {len(groups)} groups in {args.groups}")


if __name__ == "__main__":
    main()
