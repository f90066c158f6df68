#!/usr/bin/env python3
"""Floorplan view of a layout, read from its DEF: outline, core, pins, pin order and macro places."""

import argparse
import sys

EDGES = ("west", "north", "east", "south")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
SUPPLY_USES = ("POWER", "GROUND")
READ_SECTIONS = ("COMPONENTS", "PINS")

# Pin shapes turned by the pin orientation. FW and FE are refused, since the flow never writes them.
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
}


class LayoutError(Exception):
    pass


def integer(word, where):
    try:
        return int(word)
    except ValueError:
        raise LayoutError(f"{where}: '{word}' is not an integer") from None


def point(words, where):
    if len(words) != 4 or words[0] != "(" or words[3] != ")":
        raise LayoutError(f"{where}: '{' '.join(words)}' is not a point")
    return integer(words[1], where), integer(words[2], where)


def statements(lines):
    """Statements of a DEF, each as its words up to the closing semicolon; an END line stands alone."""
    words = []
    for line in lines:
        line_words = line.split()
        if line_words[:1] == ["END"] and not words:
            yield line_words
            continue
        words.extend(line_words)
        if words and words[-1] == ";":
            yield words
            words = []
    if words:
        raise LayoutError(f"statement '{' '.join(words[:6])}' has no closing semicolon")


def split_options(words):
    groups = []
    for word in words:
        if word == "+":
            groups.append([])
        elif not groups:
            raise LayoutError(f"'{word}' stands before the first option")
        else:
            groups[-1].append(word)
    return groups


def read_placement(words, where):
    if len(words) != 5 or words[0] != "(" or words[3] != ")":
        raise LayoutError(f"{where}: placement '{' '.join(words)}' is not ( X Y ) ORIENT")
    x, y = point(words[:4], where)
    return x, y, words[4]


def read_component(words, masters):
    if len(words) < 4 or words[0] != "-":
        raise LayoutError(f"component '{' '.join(words[:6])}' is not - NAME MASTER ...")
    name, master = words[1], words[2]
    if master not in masters:
        return None
    placement = None
    for group in split_options(words[3:-1]):
        if group and group[0] in PLACEMENTS:
            placement = (group[0],) + read_placement(group[1:], f"macro {name}")
    if placement is None:
        raise LayoutError(f"macro {name} ({master}) is not placed")
    return name, (master,) + placement


def read_pin(words):
    if len(words) < 3 or words[0] != "-":
        raise LayoutError(f"pin '{' '.join(words[:6])}' is not - NAME ...")
    name = words[1]
    pin = {"name": name, "direction": "-", "use": "SIGNAL", "ports": []}

    def port():
        if not pin["ports"]:
            pin["ports"].append({"placement": None, "shapes": []})
        return pin["ports"][-1]

    for group in split_options(words[2:-1]):
        key, arguments = group[0] if group else "", group[1:]
        if key in ("NET", "SPECIAL"):
            continue
        if key in ("DIRECTION", "USE") and len(arguments) == 1:
            pin[key.lower()] = arguments[0]
        elif key == "PORT" and not arguments:
            pin["ports"].append({"placement": None, "shapes": []})
        elif key == "LAYER" and len(arguments) == 9:
            first = point(arguments[1:5], f"pin {name}")
            second = point(arguments[5:9], f"pin {name}")
            port()["shapes"].append((arguments[0], min(first[0], second[0]), min(first[1], second[1]),
                                     max(first[0], second[0]), max(first[1], second[1])))
        elif key in PLACEMENTS and port()["placement"] is None:
            port()["placement"] = (key,) + read_placement(arguments, f"pin {name}")
        else:
            raise LayoutError(f"pin {name}: cannot read '+ {' '.join(group)}'")

    if not pin["ports"]:
        raise LayoutError(f"pin {name} has no shape and no place")
    for entry in pin["ports"]:
        if entry["placement"] is None:
            raise LayoutError(f"pin {name} is not placed")
    return pin


def read_section(statements_left, header, masters):
    if len(header) != 3 or not header[1].isdigit():
        raise LayoutError(f"section header '{' '.join(header)}' has no count")
    kind, count = header[0], int(header[1])
    entries = []
    for words in statements_left:
        if words[:2] == ["END", kind]:
            break
        if kind == "COMPONENTS":
            entries.append(read_component(words, masters))
        else:
            entries.append(read_pin(words))
    else:
        raise LayoutError(f"no END {kind}")
    if len(entries) != count:
        raise LayoutError(f"{kind} says {count} entries and holds {len(entries)}")
    return entries


def wanted_lines(lines):
    """Lines outside the sections that the view leaves out, such as the nets, which can hold millions of lines."""
    skipped = None
    for line in lines:
        words = line.split()
        if skipped:
            if words[:2] == ["END", skipped]:
                skipped = None
        elif words[:2] == ["END", "DESIGN"]:
            return
        elif words[:1] == ["PROPERTYDEFINITIONS"] or (
                len(words) == 3 and words[1].isdigit() and words[2] == ";" and words[0] not in READ_SECTIONS):
            skipped = words[0]
        else:
            yield line


def read_row(words):
    if len(words) < 7:
        raise LayoutError(f"row '{' '.join(words)}' is too short")
    x, y = integer(words[3], "ROW"), integer(words[4], "ROW")
    count_x, count_y, step_x, step_y = 1, 1, 0, 0
    rest = words[6:-1]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY":
            raise LayoutError(f"row '{' '.join(words)}' has no DO X BY Y")
        count_x, count_y = integer(rest[1], "ROW"), integer(rest[3], "ROW")
        rest = rest[4:]
    if rest[:1] == ["STEP"] and len(rest) >= 3:
        step_x, step_y = integer(rest[1], "ROW"), integer(rest[2], "ROW")
        rest = rest[3:]
    if rest and rest[0] != "+":
        raise LayoutError(f"row '{' '.join(words)}' cannot be read")
    return x, y, count_x, count_y, step_x, step_y


def read_def(path, masters):
    layout = {"design": None, "units": None, "die": None, "rows": [], "pins": None, "macros": None}
    try:
        lines = open(path)
    except OSError as error:
        raise LayoutError(f"cannot open {path}: {error.strerror}") from None

    with lines:
        flat = statements(wanted_lines(lines))
        for words in flat:
            keyword = words[0]
            if keyword == "DESIGN" and len(words) == 3:
                layout["design"] = words[1]
            elif keyword == "UNITS" and len(words) == 5 and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["units"] = integer(words[3], "UNITS")
            elif keyword == "DIEAREA":
                body = words[1:-1]
                if len(body) % 4 or len(body) < 8:
                    raise LayoutError(f"DIEAREA '{' '.join(body)}' is not a list of points")
                layout["die"] = [point(body[i:i + 4], "DIEAREA") for i in range(0, len(body), 4)]
            elif keyword == "ROW":
                layout["rows"].append(read_row(words))
            elif keyword in READ_SECTIONS:
                entries = read_section(flat, words[:3], masters)
                if keyword == "COMPONENTS":
                    layout["macros"] = dict(entry for entry in entries if entry)
                else:
                    layout["pins"] = entries
                if layout["pins"] is not None and layout["macros"] is not None:
                    break

    for key, label in (("design", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA"),
                       ("pins", "PINS section"), ("macros", "COMPONENTS section")):
        if layout[key] is None:
            raise LayoutError(f"{path} has no {label}")
    if masters and not layout["macros"]:
        raise LayoutError(f"{path} places no instance of {' '.join(sorted(masters))}")
    return layout


def micron(value, units):
    nanometres, rest = divmod(value * 1000, units)
    if rest:
        raise LayoutError(f"{value} DEF units is off the 1 nm grid")
    return f"{nanometres / 1000:.3f}"


def core_box(rows):
    """Extent of the rows. The DEF gives no row height, so the closest pitch between rows stands in for it."""
    heights = sorted({y for _, y, *_ in rows})
    height = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    left = min(x for x, *_ in rows)
    bottom = min(y for _, y, *_ in rows)
    right = max(x + count_x * step_x for x, _, count_x, _, step_x, _ in rows)
    top = max(y + max(count_y - 1, 0) * step_y + height for _, y, _, count_y, _, step_y in rows)
    return left, bottom, right, top


def pin_order(layout):
    die = layout["die"]
    die_left, die_bottom = min(p[0] for p in die), min(p[1] for p in die)
    die_right, die_top = max(p[0] for p in die), max(p[1] for p in die)
    order = []
    for pin in layout["pins"]:
        if pin["use"] in SUPPLY_USES:
            continue
        port = pin["ports"][0]
        if not port["shapes"]:
            raise LayoutError(f"pin {pin['name']} has no shape")
        status, x0, y0, orient = port["placement"]
        if orient not in TURNS:
            raise LayoutError(f"pin {pin['name']} has orientation {orient}")
        layer, x1, y1, x2, y2 = port["shapes"][0]
        corners = [TURNS[orient](x, y) for x, y in ((x1, y1), (x2, y2))]
        left, right = x0 + min(c[0] for c in corners), x0 + max(c[0] for c in corners)
        bottom, top = y0 + min(c[1] for c in corners), y0 + max(c[1] for c in corners)
        touching = {"west": left <= die_left, "north": top >= die_top,
                    "east": right >= die_right, "south": bottom <= die_bottom}
        edges = [edge for edge in EDGES if touching[edge]]

        # A pin off the edges or on a corner is kept under edge none, so that a changed die shows as such.
        if len(edges) != 1:
            order.append((len(EDGES), 0.0, pin["name"], "none", layer))
            continue
        edge = edges[0]
        if edge in ("west", "east"):
            position = (bottom + top) / 2 - die_bottom
        else:
            position = (left + right) / 2 - die_left
        order.append((EDGES.index(edge), position, pin["name"], edge, layer))
    return sorted(order)


def render(layout, source, masters):
    units = layout["units"]

    def um(*values):
        return " ".join(micron(value, units) for value in values)

    lines = [f"# generated by scripts/floorplan_view.py --macro-masters {' '.join(masters)} from {source}; do not edit",
             f"design {layout['design']}",
             "die " + " ".join(um(*p) for p in layout["die"])]
    if layout["rows"]:
        lines.append("core " + um(*core_box(layout["rows"])))
        lines.append(f"rows {len(layout['rows'])}")

    for pin in layout["pins"]:
        name = pin["name"]
        for port in pin["ports"]:
            status, x, y, orient = port["placement"]
            lines.append(f"pin {name} {pin['direction']} {pin['use']} {status} {um(x, y)} {orient}")
            for layer, *box in sorted(port["shapes"]):
                lines.append(f"shape {name} {layer} {um(*box)}")

    for _, position, name, edge, layer in pin_order(layout):
        lines.append(f"order {name} {edge} {layer} {position / units:.3f}")

    for name, (master, status, x, y, orient) in sorted(layout["macros"].items()):
        lines.append(f"macro {name} {master} {status} {um(x, y)} {orient}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--macro-masters", nargs="+", required=True, help="masters whose instances are macros")
    parser.add_argument("--source", help="what the first line names as the input (default: the DEF path)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        layout = read_def(args.def_file, set(args.macro_masters))
        lines = render(layout, args.source or args.def_file, args.macro_masters)
    except LayoutError as error:
        print(f"floorplan_view: {error}", file=sys.stderr)
        return 1
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    pins = sum(1 for line in lines if line.startswith("pin "))
    print(f"floorplan_view: {pins} pins, {len(layout['macros'])} macros, {len(lines)} lines in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
