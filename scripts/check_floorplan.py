#!/usr/bin/env python3
"""Holds the flow's settings and the placed design to the floorplan and scan targets."""

import argparse
import os
import re
import sys

UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 0.5
DIE_ASPECT = 2.0
SIGNAL_LAYERS = "M2-M7"
POWER_LAYERS = "M8-M9"
CLOCK_PORTS = ["clk_wb", "clk_nb", "clk_cfg", "scan_clk"]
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
    design = {"units": units, "die": die, "rows": [], "components": {}, "pins": {}, "special": {}}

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
        placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layers = set(re.findall(r"LAYER\s+(\S+)", entry))
        design["pins"][match.group(1)] = (
            (float(placed.group(1)) / units, float(placed.group(2)) / units) if placed else None, layers)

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
    check.expect(float(settings.get("CORE_UTILIZATION", "nan")) == UTILIZATION,
                 f"settings: CORE_UTILIZATION is {settings.get('CORE_UTILIZATION')}, not {UTILIZATION:g}")
    check.expect(float(settings.get("DIE_ASPECT", "nan")) == DIE_ASPECT,
                 f"settings: DIE_ASPECT is {settings.get('DIE_ASPECT')}, not {DIE_ASPECT:g}")
    check.expect(settings.get("SIGNAL_LAYERS") == SIGNAL_LAYERS,
                 f"settings: SIGNAL_LAYERS is {settings.get('SIGNAL_LAYERS')}, not {SIGNAL_LAYERS}")
    check.expect(settings.get("POWER_LAYERS") == POWER_LAYERS,
                 f"settings: POWER_LAYERS is {settings.get('POWER_LAYERS')}, not {POWER_LAYERS}")
    for name in ["HALO_PIN_SIDE", "HALO_LOGIC_SIDE", "PIN_CHANNEL_MIN", "CLOCK_GAP", "CORE_MARGIN"]:
        check.expect(name in settings, f"settings: {name} is missing")


def core_box(design, settings):
    margin = float(settings["CORE_MARGIN"])
    die = design["die"]
    return (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)


def check_start(check, design, settings, sizes):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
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
    check.expect(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"floorplan: starting utilization {utilization:.2f}%, not {UTILIZATION:g}%")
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


def check_pins(check, design, settings):
    die = design["die"]
    core = core_box(design, settings)
    middle_x = (die[0] + die[2]) / 2
    pins = design["pins"]

    def edge(position):
        x, y = position
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    groups = {
        "west_a": ("west", r"^west_a_"), "west_b": ("west", r"^west_b_"),
        "east_a": ("east", r"^east_a_"), "east_b": ("east", r"^east_b_"),
        "east_supply": ("east", r"^east_supply"), "cfg": ("north", r"^cfg_"),
        "clock": ("south", r"^(clk_wb|clk_nb|clk_cfg|scan_clk)$"),
        "reset_scan": ("south", r"^(rst_|scan_(mode|en|in|out))"),
    }
    placed = {}
    for group, (side, pattern) in groups.items():
        names = [name for name in pins if re.match(pattern, name)]
        check.expect(bool(names), f"pins: no ports of {group}")
        for name in names:
            position, layer = pins[name]
            if position is None:
                check.expect(False, f"pins: {name} is not placed")
                continue
            check.expect(edge(position) == side, f"pins: {name} is on the {edge(position)} edge, not {side}")
            placed.setdefault(group, []).append(position)

    def ys(group):
        return [p[1] for p in placed.get(group, [])] or [float("nan")]

    band_middle = (core[1] + core[3]) / 2
    check.expect(min(ys("west_a")) >= max(ys("west_b")), "pins: west_a is not north of west_b")
    check.expect(min(ys("west_a")) >= band_middle - 0.01, "pins: west_a reaches the southern half")
    check.expect(max(ys("west_b")) <= band_middle + 0.01, "pins: west_b reaches the northern half")
    check.expect(min(ys("east_a")) >= max(ys("east_supply")), "pins: east_a is not north of east_supply")
    check.expect(min(ys("east_supply")) >= max(ys("east_b")), "pins: east_supply is not north of east_b")
    clock_x = sorted(p[0] for p in placed.get("clock", []))
    check.expect(len(clock_x) == len(CLOCK_PORTS), "pins: clock pins missing")
    if clock_x:
        check.expect(clock_x[-1] - clock_x[0] <= float(settings["CLOCK_GAP"]),
                     "pins: clock pins are not together")
        check.expect(abs((clock_x[0] + clock_x[-1]) / 2 - middle_x) <= MID_EDGE_TOLERANCE,
                     "pins: clock pins are not at mid-edge")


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
    check_pins(check, placed, settings)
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
