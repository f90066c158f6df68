#!/usr/bin/env python3
"""Tables of a sign-off timing run from its folder: slack by mode and corner, layout figures and the worst paths."""

import argparse
import json
import pathlib
import re
import sys

from pin_order import pin_groups, read_pins, place

MODES = ("wide", "narrow", "shift")
CORNERS = ("SS", "TT", "FF")
MACRO = re.compile(r"u_macro$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
PHRASES = {"input external delay", "output external delay", "max_delay", "min_delay", "clock source latency",
           "clock uncertainty", "clock reconvergence pessimism", "data arrival time", "data required time",
           "library setup time", "library hold time", "clock network delay (propagated)"}


class ReportError(Exception):
    pass


def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise ReportError(f"no {path}")
    report = json.loads(path.read_text())
    slack = report.get("checks", {}).get("slack")
    if slack is None:
        raise ReportError(f"{path} has no slack check")
    figures = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in ("setup", "hold"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                if key not in report.get("figures", {}):
                    raise ReportError(f"{path} has no figure {key}")
                figures[kind, mode, corner] = report["figures"][key] * 1000.0
    return report, figures


def read_layout(folder, not_cells):
    """Routed wire length, cell count and pin groups of the DEF that the run judged."""
    path = folder / "layout" / "final.def"
    if not path.is_file():
        raise ReportError(f"no {path}")
    units = None
    length = 0
    cells = 0
    section = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    skip = re.compile(not_cells)
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and units is None:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                cells += not skip.match(words[2])
            elif section == "NETS" and words[0] in ("+", "NEW") and "RECT" not in words \
                    and (words[0] == "NEW" or words[1] == "ROUTED"):
                previous = None
                for match in point.finditer(line):
                    x, y = match.groups()
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    if previous is not None:
                        length += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
    if units is None or cells == 0 or length == 0:
        raise ReportError(f"{path}: no units, cells or routing")
    die, pin_units, pins = read_pins(path)
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            edge, layer, position = place(pin, die, pin_units)
            rows.append((0, position, pin["name"], edge, layer))
    rows.sort(key=lambda row: (row[3], row[1]))
    groups = pin_groups(rows)
    return {"wire": length / units, "cells": cells, "groups": len(groups), "buses": buses_in_order(groups)}


def buses_in_order(groups):
    """Buses whose bits stand in one group, next to each other and in index order, and all buses."""
    places = {}
    for number, (_, run) in enumerate(groups):
        for place_in_run, (_, name, _) in enumerate(run):
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            if match:
                places.setdefault(match.group(1), []).append((int(match.group(2)), number, place_in_run))
    whole = 0
    for bits in places.values():
        bits.sort()
        runs = {number for _, number, _ in bits}
        steps = [b[2] - a[2] for a, b in zip(bits, bits[1:])]
        whole += len(runs) == 1 and all(step == 1 for step in steps)
    return whole, len(places)


def parse_line(line):
    """Numbers in front, then the description: pin lines start with the edge (^ or v)."""
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(float(words.pop(0)))
    if words and words[0] in ("^", "v"):
        words.pop(0)
    text = " ".join(words)
    pin = None
    if words and text not in PHRASES:
        pin = words[0]
    return numbers, text, pin


def read_paths(path):
    if not path.is_file():
        raise ReportError(f"no {path}")
    paths = []
    block = []
    for line in path.read_text().splitlines():
        if line.startswith("Startpoint:"):
            block = [line]
        elif block:
            block.append(line)
            if re.search(r"slack \((MET|VIOLATED)\)", line):
                paths.append(read_path(block, path))
                block = []
    if block:
        raise ReportError(f"{path}: a path has no slack line")
    return paths


def read_path(block, source):
    head = "\n".join(block[:6])
    start = re.search(r"^Startpoint: (\S+)", head, re.M)
    end = re.search(r"^Endpoint: (\S+)", head, re.M)
    group = re.search(r"^Path Group: (.+)$", head, re.M)
    if not (start and end and group):
        raise ReportError(f"{source}: a path without start, end or group")
    path = {
        "start": start.group(1), "end": end.group(1), "group": group.group(1).strip(),
        "start_port": "input port" in head.split("Endpoint:")[0],
        "end_port": "output port" in head.split("Endpoint:")[1],
        "launch": 0.0, "capture": 0.0, "cells": [], "wires": [], "external": 0.0, "library": 0.0,
        "end_pin": None, "slack": None, "max_delay": None,
    }
    section = "launch"
    clock_edges = 0
    for line in block[6:]:
        numbers, text, pin = parse_line(line)
        if text.startswith("clock ") and text.endswith("edge)"):
            clock_edges += 1
            section = "launch" if clock_edges == 1 else "capture"
            continue
        if text == "data arrival time":
            section = "between"
            continue
        if text.startswith("slack ("):
            path["slack"] = numbers[0] * 1000.0
            continue
        if not numbers:
            continue
        delay, time = (numbers[-2], numbers[-1]) if len(numbers) >= 2 else (0.0, numbers[-1])
        if text == "max_delay":
            path["max_delay"] = time * 1000.0
            continue
        if section == "launch":
            if text == "input external delay":
                path["external"] += delay * 1000.0
                section = "data"
            elif pin and pin.startswith(path["start"] + "/"):
                path["launch"] = time * 1000.0
                section = "data"
            else:
                path["launch"] = time * 1000.0
        elif section == "data":
            if pin is None:
                continue
            if len(numbers) == 5:
                path["cells"].append((pin, delay * 1000.0))
            else:
                path["wires"].append(delay * 1000.0)
                path["end_pin"] = pin
        elif section == "capture":
            if text == "output external delay":
                path["external"] += abs(delay) * 1000.0
            elif text.startswith("library ") and text.endswith(" time"):
                path["library"] = delay * 1000.0
            elif text.startswith("clock network delay"):
                path["capture"] = time * 1000.0
            elif pin and pin.startswith(path["end"] + "/"):
                path["capture"] = time * 1000.0
            elif pin:
                path["capture"] = time * 1000.0
    if path["slack"] is None:
        raise ReportError(f"{source}: no slack for {path['start']} to {path['end']}")
    return path


def path_class(path):
    names = path["start"] + " " + path["end"]
    if path["start_port"] or path["end_port"]:
        return "ports"
    if (path["end_pin"] or "").endswith("/SI") or "scan_lockup" in names or re.search(r"\bscan_(in|out|en)", names):
        return "scan/shift"
    if re.search(r"u_bank\d+\.u_macro", path["start"]) or re.search(r"\.gain_(i|q|word)\b", path["end"]):
        return "gain read and bank mux"
    if "u_slew_limiter" in names:
        return "limiter recurrence"
    if "u_supply_spine" in names or "east_supply" in names:
        return "supply fan-out"
    return "other"


def limit(path, kind):
    """The largest contributor that the path's own report shows, in words."""
    cells = path["cells"]
    wire = sum(path["wires"])
    logic = sum(delay for _, delay in cells)
    skew = path["launch"] - path["capture"] if kind == "setup" else path["capture"] - path["launch"]
    if path["max_delay"] is not None:
        return f"port budget ({path['max_delay']:.0f} ps max delay)"
    if path["start_port"] or path["end_port"]:
        side = "input" if path["start_port"] else "output"
        return f"port budget ({side} delay {path['external']:.0f} ps)"
    if kind == "setup":
        if MACRO.search(path["start"]) and cells and cells[0][1] > 100:
            return f"macro clock-to-data ({cells[0][1]:.0f} ps)"
        if skew > 20:
            return f"clock skew (launch {skew:.0f} ps late)"
        if wire > 0.35 * (logic + wire):
            return f"wire ({wire:.0f} of {logic + wire:.0f} ps)"
        return f"logic depth ({len(cells)} cells, {logic + wire:.0f} ps)"
    if MACRO.search(path["end"]) and path["library"] > 20:
        return f"macro hold time ({path['library']:.0f} ps), clock skew ({skew:+.0f} ps)"
    if skew > 10:
        return f"clock skew (capture {skew:.0f} ps late)"
    return f"logic depth ({len(cells)} cells, {logic + wire:.0f} ps)"


def short(name):
    return name.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "").replace("$_SDFF_PP0_", "")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def summary_table(runs):
    """One column a run: setup at SS and hold at SS and FF in each mode, then the layout."""
    rows = []
    for mode in MODES:
        rows.append([f"setup WNS, {mode}, SS (ps)"] + [f"{run[0]['setup', mode, 'SS']:+.1f}" for run in runs])
    for corner in ("SS", "FF"):
        for mode in MODES:
            rows.append([f"hold WNS, {mode}, {corner} (ps)"] + [f"{run[0]['hold', mode, corner]:+.1f}" for run in runs])
    rows.append(["routed wire length (um)"] + [f"{run[1]['wire']:,.0f}" for run in runs])
    rows.append(["cells"] + [f"{run[1]['cells']:,}" for run in runs])
    rows.append(["pin groups"] + [f"{run[1]['groups']}" for run in runs])
    rows.append(["buses whole and in index order"] + [f"{run[1]['buses'][0]} of {run[1]['buses'][1]}" for run in runs])
    return table(["Figure"] + [run[2] for run in runs], rows)


def worst_table(folder, kind, corner, count):
    blocks = []
    for mode in MODES:
        paths = read_paths(folder / "timing" / mode / corner / f"{kind}.rpt")
        if not paths:
            raise ReportError(f"{folder}/timing/{mode}/{corner}/{kind}.rpt holds no path")
        paths.sort(key=lambda path: path["slack"])
        rows = []
        for path in paths[:count]:
            rows.append([path_class(path), short(path["start"]), short(path["end_pin"] or path["end"]),
                         f"{path['slack']:+.1f}", limit(path, kind)])
        rows.sort(key=lambda row: (row[0], float(row[3])))
        blocks.append(f"{kind.capitalize()}, mode ``{mode}`` at {corner}:\n\n"
                      + table(["Class", "Start", "End", "Slack (ps)", "Limit"], rows))
    return "\n\n".join(blocks)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="output folder of signoff run --only slack")
    parser.add_argument("--before", type=pathlib.Path, nargs="*", default=[],
                        help="earlier runs' folders, each a column ahead of this run's")
    parser.add_argument("--names", nargs="*", help="column heads, the earlier runs' first")
    parser.add_argument("--count", type=int, default=5, help="paths per mode")
    parser.add_argument("--not-cells", default=r"FILLER|TAPCELL|fakeregfile",
                        help="masters left out of the cell count, as a regular expression")
    parser.add_argument("-o", "--output", type=pathlib.Path)
    args = parser.parse_args()

    folders = [*args.before, args.folder]
    names = args.names or [str(folder) for folder in folders]
    if len(names) != len(folders):
        print(f"slack_tables: {len(names)} names for {len(folders)} runs", file=sys.stderr)
        return 1
    try:
        runs = [(read_figures(folder)[1], read_layout(folder, args.not_cells), name)
                for folder, name in zip(folders, names)]
        parts = [
            summary_table(runs),
            worst_table(args.folder, "setup", "SS", args.count),
            worst_table(args.folder, "hold", "FF", args.count),
        ]
    except ReportError as error:
        print(f"slack_tables: {error}", file=sys.stderr)
        return 1
    text = "\n\n".join(parts) + "\n"
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
