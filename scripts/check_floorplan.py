#!/usr/bin/env python3
"""Holds the flow's settings and the placed design to the floorplan and scan targets."""

import argparse
import os
import re
import sys

# release 1.1's outline, kept so that pins and macros stay where the top expects them
DIE_WIDTH = 275.40
DIE_HEIGHT = 137.70
DIE_ASPECT = 2.0
SIGNAL_LAYERS = "M2-M7"
POWER_LAYERS = "M8-M9"
# an odd number of macro pairs in the south row puts the gap up to half a pair
# and its channel away from the middle
MID_EDGE_TOLERANCE = 12.5
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def macro_count():
    """Four gain macros a tap and band, plus the shaping table and three delay lines."""
    text = open(os.path.join(ROOT, "rtl", "colfax_dpd.v")).read()
    taps = int(re.search(r"parameter\s+TAPS\s*=\s*(\d+)", text).group(1))
    return 8 * taps + 4

# DEF orientations: pins on the west edge and clock end up for N, turned as named
PINS_EAST = {"S", "FN"}
CLOCK_END_DOWN = {"S", "FS"}


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)


def read_config(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split("#")[0].strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "CLASS":
                sizes.setdefault("class:" + macro, words[1])
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"units": units, "die": die, "rows": [], "components": {}, "pins": {}, "special": {}, "tracks": {},
              "pin_centres": {}}

    for match in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        design["tracks"].setdefault((axis, layer), []).append((int(start), int(count), int(step)))

    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((float(x) / units, float(y) / units, int(count_x), int(count_y),
                               float(step_x) / units, float(step_y) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, float(x) / units, float(y) / units, orient)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        layers = set(re.findall(r"LAYER\s+(\S+)", entry))
        design["pins"][match.group(1)] = (
            (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None, layers)
        shape = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if placed and shape:
            x1, y1, x2, y2 = (int(v) for v in shape.groups())
            design["pin_centres"][match.group(1)] = (
                int(placed.group(1)) + (x1 + x2) // 2, int(placed.group(2)) + (y1 + y2) // 2, placed.group(3))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
                design["special"].setdefault(match.group(1), set()).update(layers)
    return design


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def macro_box(entry, sizes):
    master, x, y, orient = entry
    width, height = sizes[master]
    if orient in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (x, y, x + width, y + height)


def check_settings(check, settings):
    for name, value in (("DIE_WIDTH", DIE_WIDTH), ("DIE_HEIGHT", DIE_HEIGHT)):
        check.expect(float(settings.get(name, "nan")) == value, f"settings: {name} is {settings.get(name)}, not {value:.2f}")
    check.expect(settings.get("SIGNAL_LAYERS") == SIGNAL_LAYERS,
                 f"settings: SIGNAL_LAYERS is {settings.get('SIGNAL_LAYERS')}, not {SIGNAL_LAYERS}")
    check.expect(settings.get("POWER_LAYERS") == POWER_LAYERS,
                 f"settings: POWER_LAYERS is {settings.get('POWER_LAYERS')}, not {POWER_LAYERS}")
    for name in ["HALO_PIN_SIDE", "HALO_LOGIC_SIDE", "PIN_CHANNEL_MIN", "CLOCK_GAP", "CORE_MARGIN", "PIN_PITCH",
                 "PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"]:
        check.expect(name in settings, f"settings: {name} is missing")


def core_box(design, settings):
    margin = float(settings["CORE_MARGIN"])
    die = design["die"]
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def check_start(check, design, settings, sizes):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(abs(width - DIE_WIDTH) < 0.0005 and abs(height - DIE_HEIGHT) < 0.0005,
                 f"floorplan: die is {width:.3f} x {height:.3f} um, not {DIE_WIDTH:.2f} x {DIE_HEIGHT:.2f}")
    check.expect(abs(width / height - DIE_ASPECT) < 0.005, f"floorplan: die is {width:.2f} x {height:.2f} um, not 2:1")
    core = core_box(design, settings)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    for master, *_ in design["components"].values():
        if master not in sizes:
            check.expect(False, f"floorplan: no LEF size for {master}")
            continue
        if sizes.get("class:" + master) == "CORE" and master.startswith("TAPCELL"):
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / core_area
    return utilization


def check_macros(check, design, settings, sizes):
    core = core_box(design, settings)
    macros = {name: entry for name, entry in design["components"].items()
              if entry[0] in (settings["TABLE_MASTER"], settings["LINE_MASTER"])}
    expected = macro_count()
    check.expect(len(macros) == expected, f"macros: {len(macros)} found, not {expected}")
    tap_pattern = re.compile(settings["TAP_PATTERN"])
    line_pattern = re.compile(settings["LINE_PATTERN"])
    north, south = [], []
    for name, entry in macros.items():
        if entry[1] is None:
            check.expect(False, f"macros: {name} is not placed")
            continue
        box = macro_box(entry, sizes)
        tap = tap_pattern.search(name)
        line = line_pattern.search(name)
        if entry[0] == settings["TABLE_MASTER"] and tap:
            row, key = (north if tap.group(1) == "a" else south), (2, int(tap.group(2)), int(tap.group(3)))
        elif entry[0] == settings["TABLE_MASTER"]:
            row, key = north, (0, 0, 0)
        elif line and line.group(1) == "a":
            row, key = north, (1, 0, 0)
        elif line and line.group(1) in ("b", "supply"):
            row, key = south, (0 if line.group(1) == "b" else 1, 0, 0)
        else:
            check.expect(False, f"macros: {name} fits no query")
            continue
        row.append((box[0], key, name, entry, box))

    for label, row, is_north in (("north", north, True), ("south", south, False)):
        row.sort()
        keys = [item[1] for item in row]
        check.expect(keys == sorted(keys), f"macros: {label} row is not in table, delay line, tap order")
        for x, key, name, entry, box in row:
            if is_north:
                check.expect(abs(box[3] - core[3]) < 0.01, f"macros: {name} is not flush with the north core edge")
                check.expect(entry[3] in CLOCK_END_DOWN, f"macros: {name} ({entry[3]}) has its clock end away from the logic")
            else:
                check.expect(abs(box[1] - core[1]) < 0.01, f"macros: {name} is not flush with the south core edge")
                check.expect(entry[3] not in CLOCK_END_DOWN, f"macros: {name} ({entry[3]}) has its clock end away from the logic")
        # facing pairs across a pin channel
        for index in range(0, len(row) - 1, 2):
            west, east = row[index], row[index + 1]
            channel = east[4][0] - west[4][2]
            check.expect(west[3][3] in PINS_EAST and east[3][3] not in PINS_EAST,
                         f"macros: {west[2]} and {east[2]} do not face each other")
            check.expect(channel >= float(settings["PIN_CHANNEL_MIN"]) - 0.01,
                         f"macros: pin channel of {channel:.2f} um after {west[2]}")
        if not is_north:
            middle = (core[0] + core[2]) / 2
            gaps = [(row[i][4][2], row[i + 1][4][0]) for i in range(len(row) - 1)]
            gap = [g for g in gaps if g[0] - MID_EDGE_TOLERANCE <= middle <= g[1] + MID_EDGE_TOLERANCE
                   and g[1] - g[0] >= float(settings["CLOCK_GAP"]) - 0.01]
            check.expect(bool(gap) and gap[0][1] - gap[0][0] >= float(settings["CLOCK_GAP"]) - 0.01,
                         "macros: no clock gap at the middle of the south row")
    return macros


def check_keepouts(check, design, settings, sizes, macros):
    halo_x = float(settings["HALO_PIN_SIDE"])
    halo_y = float(settings["HALO_LOGIC_SIDE"])
    keepouts = []
    for name, entry in macros.items():
        if entry[1] is None:
            continue
        box = macro_box(entry, sizes)
        keepouts.append((name, (box[0] - halo_x + 0.001, box[1] - halo_y + 0.001,
                                box[2] + halo_x - 0.001, box[3] + halo_y - 0.001)))
    bad_rows = 0
    for x, y, count_x, count_y, step_x, step_y in design["rows"]:
        row_box = (x, y, x + count_x * max(step_x, 0.054), y + 0.27)
        bad_rows += any(boxes_overlap(row_box, box) for _, box in keepouts)
    check.expect(bad_rows == 0, f"keep-outs: {bad_rows} rows reach into a macro keep-out")
    bad_cells = []
    for name, entry in design["components"].items():
        master, x, y, orient = entry
        if name in macros or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (x, y, x + width, y + height)
        if any(boxes_overlap(cell, box) for _, box in keepouts):
            bad_cells.append(name)
    check.expect(not bad_cells, f"keep-outs: {len(bad_cells)} cells in a macro keep-out, e.g. {bad_cells[:3]}")


# Interfaces in their order along the edge, from its south or west end, each bus in index order.
INTERFACES = [
    ("west band A", "west", ["west_a_data[]", "west_a_valid"]),
    ("west band B", "west", ["west_b_data[]", "west_b_valid"]),
    ("east band A", "east", ["east_a_data[]", "east_a_valid"]),
    ("east supply", "east", ["east_supply[]", "east_supply_valid"]),
    ("east band B", "east", ["east_b_data[]", "east_b_valid"]),
    ("register port", "north", ["cfg_req", "cfg_write", "cfg_addr[]", "cfg_wdata[]", "cfg_ack", "cfg_rdata[]"]),
    ("clocks", "south", ["clk_wb", "clk_nb", "clk_cfg", "scan_clk"]),
    ("resets", "south", ["rst_core_n", "rst_cfg_n"]),
    ("scan", "south", ["scan_in[]", "scan_out[]", "scan_en", "scan_mode"]),
]


def interface_order(members, names):
    order = []
    for member in members:
        if member.endswith("[]"):
            bits = [(int(m.group(1)), name) for name in names
                    for m in [re.fullmatch(re.escape(member[:-2]) + r"\[(\d+)\]", name)] if m]
            order.extend(name for _, name in sorted(bits))
            if not bits:
                order.append(member)
        else:
            order.append(member)
    return order


def check_pins(check, design, settings, macros, sizes):
    die = design["die"]
    units = design["units"]
    pitch = float(settings["PIN_PITCH"])
    pins = design["pins"]
    centres = design["pin_centres"]
    signals = [name for name in pins if not re.match(r"^(VDD|VSS)(\.|$)", name)]

    def edge(position):
        x, y = position
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    def along(name):
        x, y, _ = centres[name]
        return (y if edge(pins[name][0]) in ("west", "east") else x) / units

    # logic band between the macro rows, the north row's west pair and the clock gap
    boxes = [(macro_box(entry, sizes), name) for name, entry in macros.items() if entry[1] is not None]
    middle_y = (die[1] + die[3]) / 2
    north = sorted(box for box, _ in boxes if box[1] > middle_y)
    south = sorted(box for box, _ in boxes if box[1] <= middle_y)
    if not north or not south:
        check.expect(False, "pins: no macro rows to place the pins against")
        return
    halo = float(settings["HALO_LOGIC_SIDE"])
    band_low = max(box[3] for box in south) + halo
    band_high = min(box[1] for box in north) - halo
    band_middle = (band_low + band_high) / 2
    west_pair = (north[0][0], north[1][2])
    gaps = [(south[i][2], south[i + 1][0]) for i in range(len(south) - 1)]
    gap = max(gaps, key=lambda g: g[1] - g[0])

    spans = {}
    for label, side, members in INTERFACES:
        order = interface_order(members, pins)
        missing = [name for name in order if name not in pins or pins[name][0] is None or name not in centres]
        check.expect(not missing, f"pins: {label} has no placed pin for {' '.join(missing[:4])}")
        if missing:
            continue
        layer = settings["PIN_LAYER_HORIZONTAL" if side in ("west", "east") else "PIN_LAYER_VERTICAL"]
        axis = "Y" if side in ("west", "east") else "X"
        for name in order:
            check.expect(edge(pins[name][0]) == side, f"pins: {name} is on the {edge(pins[name][0])} edge, not {side}")
            check.expect(pins[name][1] == {layer}, f"pins: {name} is on {' '.join(sorted(pins[name][1]))}, not {layer}")
            check.expect(centres[name][2] == "N", f"pins: {name} has orientation {centres[name][2]}")
            position = centres[name][1 if axis == "Y" else 0]
            tracks = design["tracks"].get((axis, layer), [])
            check.expect(any((position - start) % step == 0 and 0 <= (position - start) // step < count
                             for start, count, step in tracks),
                         f"pins: {name} at {position / units:.3f} um is off the {layer} tracks")

        placed = sorted(order, key=along)
        check.expect(placed == order, f"pins: {label} is not in index order, "
                     + next((f"{a} stands before {b}" for a, b in zip(placed, order) if a != b), ""))
        positions = [along(name) for name in placed]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        odd = [(name, step) for name, step in zip(placed[1:], steps) if abs(step - pitch) > 0.0005]
        check.expect(not odd, f"pins: {label} is not at the {pitch:g} um pitch, "
                     + ", ".join(f"{step:.3f} um before {name}" for name, step in odd[:3]))
        first, last = positions[0], positions[-1]
        strangers = [name for name in signals if name not in order and pins[name][0] is not None
                     and name in centres and edge(pins[name][0]) == side and first < along(name) < last]
        check.expect(not strangers, f"pins: {label} is split by {' '.join(strangers[:4])}")
        spans[label] = (first, last)

    def inside(label, low, high, where):
        if label in spans:
            first, last = spans[label]
            check.expect(low - 0.0005 <= first and last <= high + 0.0005,
                         f"pins: {label} at {first:.3f}-{last:.3f} um is not {where} ({low:.3f}-{high:.3f} um)")

    inside("west band A", band_middle, band_high, "on the northern half")
    inside("west band B", band_low, band_middle, "on the southern half")
    inside("east band A", band_middle, band_high, "on the northern half")
    inside("east band B", band_low, band_middle, "on the southern half")
    if all(label in spans for label in ("east band A", "east supply", "east band B")):
        check.expect(spans["east band B"][1] < spans["east supply"][0] and spans["east supply"][1] < spans["east band A"][0],
                     "pins: east supply does not stand between band B and band A")
    inside("register port", *west_pair, "over the north row's west pair")
    for label in ("clocks", "resets", "scan"):
        inside(label, *gap, "in the south clock gap")
    check.expect(gap[1] - gap[0] >= float(settings["CLOCK_GAP"]) - 0.01, "pins: the south row has no clock gap")
    if all(label in spans for label in ("clocks", "resets", "scan")):
        reach = 3 * pitch + 0.0005
        check.expect(0 < spans["clocks"][0] - spans["resets"][1] <= reach, "pins: resets do not stand beside the clocks")
        check.expect(0 < spans["scan"][0] - spans["clocks"][1] <= reach, "pins: scan does not stand beside the clocks")

    listed = {name for _, _, members in INTERFACES for name in interface_order(members, pins)}
    others = [name for name in signals if name not in listed]
    check.expect(not others, f"pins: {' '.join(others[:4])} belong to no interface")


def check_scan(check, design):
    # lockup latches between clock trees are the only latches allowed
    plain = [name for name, entry in design["components"].items()
             if re.match(r"^(DFF|DHL|DLL|SDFL)", entry[0])
             and not (entry[0].startswith("DLL") and name.startswith("scan_lockup_"))]
    scan = [name for name, entry in design["components"].items() if entry[0].startswith("SDFH")]
    check.expect(not plain, f"scan: {len(plain)} flip-flops without scan, e.g. {plain[:3]}")
    check.expect(len(scan) > 0, "scan: no scan flip-flops")
    return len(scan)


def check_power(check, design):
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        check.expect({"M8", "M9"} <= layers, f"power: {net} has no straps on both M8 and M9")
        pin_layers = set()
        for name, (position, layers) in design["pins"].items():
            if name == net or name.startswith(net + "."):
                pin_layers |= layers
        check.expect(pin_layers == {"M9"}, f"power: {net} block pins on {sorted(pin_layers)}, not M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    missing = [path for path in [args.config, args.floorplan, args.placed, *args.lef] if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"check_floorplan: missing input {path}", file=sys.stderr)
        return 2

    check = Check()
    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    check_settings(check, settings)
    if check.failures:
        for failure in check.failures:
            print(f"FAIL {failure}")
        return 1

    start = read_def(args.floorplan)
    placed = read_def(args.placed)
    utilization = check_start(check, start, settings, sizes)
    macros = check_macros(check, placed, settings, sizes)
    check_keepouts(check, placed, settings, sizes, macros)
    check_pins(check, placed, settings, macros, sizes)
    scan_flops = check_scan(check, placed)
    check_power(check, placed)

    for failure in check.failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if check.failures else "PASS"
    print(f"check_floorplan: {verdict}, {check.passes} checks passed, {len(check.failures)} failed, "
          f"starting utilization {utilization:.2f}%, {len(macros)} macros, {scan_flops} scan flip-flops")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
