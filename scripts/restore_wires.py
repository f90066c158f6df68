#!/usr/bin/env python3
"""Write the wire pieces that a change's routing cut from nets that only lost loads, as router commands.

A net that loses loads in a change is cut back by the router at the pins that left it. The pieces cut away
were part of the released layout, and its abstract's obstructions rest on them. Each piece that the start
layout has and the routed change lacks is given back to its net, except pieces on M1 within the window of a
pin that left the net, so that no via reaches that pin again.
Pieces on a layer and in a box of the drop file ('NET LAYER X1 Y1 X2 Y2', where a rule check found a new
marker) are left out too. A piece is given back
only where it joins the net's routed metal, directly or through other pieces given back, at a point of the
same layer or of a via between layers, so that no metal is left apart from the net.

Input: the start and the routed DEF, the nets, and the windows 'X1 Y1 X2 Y2' in database units.
Output: a Tcl file that appends the pieces to the nets' wires with the wire encoder, one that writes the
nets' routed wiring anew (to go back to it), and a count line.
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


class DefError(Exception):
    pass


def routed_elements(path, names):
    """The path elements of each named net's ROUTED statement, as normalized text."""
    text = open(path).read()
    start = text.find("\nNETS ")
    if start < 0:
        raise DefError(f"{path}: no NETS section")
    end = text.find("END NETS", start)
    body = text[start:end]
    elements = {}
    for match in re.finditer(r"^\s*- (\S+)\s(.*?);\s*$", body, re.S | re.M):
        name = match.group(1)
        if name not in names:
            continue
        statement = match.group(2)
        if "+ ROUTED" not in statement:
            raise DefError(f"{path}: net {name} has no routing")
        routing = statement[statement.index("+ ROUTED") + len("+ ROUTED"):]
        routing = re.split(r"\+ (?!ROUTED)", routing)[0]
        pieces = [" ".join(piece.split()) for piece in re.split(r"\bNEW\b", routing)]
        elements[name] = [piece for piece in pieces if piece]
    missing = set(names) - set(elements)
    if missing:
        raise DefError(f"{path}: nets not found: {' '.join(sorted(missing))}")
    return elements


def parse(element):
    """Layer, points, via and rectangle of one path element."""
    words = element.split()
    layer = words[0]
    rest = element[len(layer):].strip()
    points = []
    while rest.startswith("("):
        match = POINT.match(rest)
        if not match:
            raise DefError(f"unread point in '{element}'")
        points.append((match.group(1), match.group(2)))
        rest = rest[match.end():].strip()
    via = rect = None
    if rest.startswith("RECT"):
        numbers = re.match(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)$", rest)
        if not numbers:
            raise DefError(f"unread rectangle in '{element}'")
        rect = tuple(int(value) for value in numbers.groups())
    elif rest:
        if not re.match(r"^[A-Za-z_][\w\[\]\.]*$", rest):
            raise DefError(f"unread element '{element}'")
        via = rest
    if not points:
        raise DefError(f"no point in '{element}'")
    resolved = []
    for x, y in points:
        x = resolved[-1][0] if x == "*" else int(x)
        y = resolved[-1][1] if y == "*" else int(y)
        resolved.append((x, y))
    return layer, resolved, via, rect


def tcl_piece(layer, points, via, rect):
    coordinates = " ".join(f"{x} {y}" for x, y in points)
    extra = f"via {via}" if via else (f"rect {{{' '.join(map(str, rect))}}}" if rect else "none {}")
    return f"{{{layer} {{{coordinates}}} {extra}}}"


def touched_layers(layer, points, via):
    """(layer, x, y) of each point of a piece, with the upper layer of a via at its last point."""
    result = {(layer, x, y) for x, y in points}
    if via:
        match = re.match(r"VIA(\d)(\d)", via)
        if not match:
            raise DefError(f"via {via}: layers not read from its name")
        x, y = points[-1]
        result.add((f"M{match.group(2)}", x, y))
        result.add((f"M{match.group(1)}", x, y))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--window", nargs=4, type=int, action="append", default=[], metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--drop", help="boxes 'NET LAYER X1 Y1 X2 Y2' whose pieces are left out")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--revert-tcl", required=True, help="Tcl that writes the nets' routed wiring anew")
    args = parser.parse_args()

    try:
        before = routed_elements(args.start, args.nets)
        after = routed_elements(args.routed, args.nets)
        drops = []
        if args.drop:
            for line in open(args.drop):
                words = line.split()
                if not words:
                    continue
                if len(words) != 6:
                    raise DefError(f"{args.drop}: unread line: {line.strip()}")
                drops.append((words[0], words[1], *map(int, words[2:])))
        lines = []
        restored = skipped = apart = dropped = 0
        for name in args.nets:
            kept = set(after[name])
            reached = set()
            for element in after[name]:
                layer, points, via, rect = parse(element)
                reached |= touched_layers(layer, points, via)
            candidates = []
            for element in before[name]:
                if element in kept:
                    continue
                layer, points, via, rect = parse(element)
                near = any(x1 <= x <= x2 and y1 <= y <= y2 for x, y in points for x1, y1, x2, y2 in args.window)
                if layer == "M1" and near:
                    skipped += 1
                    continue
                xs = [x for x, y in points]
                ys = [y for x, y in points]
                layers = {touched[0] for touched in touched_layers(layer, points, via)}
                if any(net == name and marker_layer in layers and min(xs) <= x2 and max(xs) >= x1
                       and min(ys) <= y2 and max(ys) >= y1 for net, marker_layer, x1, y1, x2, y2 in drops):
                    dropped += 1
                    continue
                candidates.append((layer, points, via, rect))
            pieces = []
            grown = True
            while grown:
                grown = False
                for piece in list(candidates):
                    layer, points, via, rect = piece
                    own = touched_layers(layer, points, via)
                    if own & reached:
                        reached |= own
                        pieces.append(piece)
                        candidates.remove(piece)
                        grown = True
            apart += len(candidates)
            if not pieces:
                continue
            lines.append(f"restore_pieces {name} {{")
            for piece in pieces:
                lines.append("    " + tcl_piece(*piece))
            lines.append("}")
            restored += len(pieces)
        revert = []
        for name in args.nets:
            revert.append(f"rewrite_pieces {name} {{")
            for element in after[name]:
                revert.append("    " + tcl_piece(*parse(element)))
            revert.append("}")
        with open(args.revert_tcl, "w") as out:
            out.write("\n".join(revert) + "\n")
        with open(args.tcl, "w") as out:
            out.write("\n".join(lines) + "\n")
        print(f"restore wires: {restored} pieces given back to {len(args.nets)} nets, {skipped} left out at the pins, "
              f"{dropped} at rule markers, {apart} apart from the routed metal")
    except (OSError, DefError) as error:
        print(f"restore wires: FAIL ({error})")
        sys.exit(1)


if __name__ == "__main__":
    main()
