#!/usr/bin/env python3
"""Write the routing keepout that holds a change on a routed block inside its released abstract.

The abstract's obstructions on each routing layer cover the block's shapes, closed over the gaps between
them (an isolated shape keeps its own outline, so the closing is the only growth). A new wire that lies
inside those obstructions therefore leaves them, and the abstract, as they were. The keepout is the
outline less the obstructions and pins, each grown by the layer's minimum spacing, so that wires kept
that far from it stay inside the obstructions and the shapes already there stay clear of it.

Output: one line a rectangle, 'LAYER X1 Y1 X2 Y2' in database units, then a count line per layer.
--dbu gives the layout's database units per micron.
"""

import argparse
import sys

import klayout.db as kdb


class AbstractError(Exception):
    pass


def read_abstract(path, layers, dbu):
    """Obstruction and pin shapes by layer, and the outline, from a block abstract."""
    shapes = {layer: kdb.Region() for layer in layers}
    size = None
    section = None
    layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "MACRO":
                section = "macro"
            elif keyword == "SIZE" and section == "macro":
                if len(words) < 4 or words[2] != "BY":
                    raise AbstractError(f"{path}:{number}: unreadable SIZE line")
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif keyword in ("OBS", "PORT"):
                section = keyword
                layer = None
            elif keyword == "LAYER" and section in ("OBS", "PORT"):
                layer = words[1]
            elif keyword == "RECT" and section in ("OBS", "PORT"):
                if layer is None or len(words) < 5:
                    raise AbstractError(f"{path}:{number}: rectangle without a layer or corners")
                if layer in shapes:
                    x1, y1, x2, y2 = (round(float(value) * dbu) for value in words[1:5])
                    shapes[layer].insert(kdb.Box(x1, y1, x2, y2))
            elif keyword in ("POLYGON", "VIA") and section in ("OBS", "PORT") and layer in shapes:
                raise AbstractError(f"{path}:{number}: {keyword} on {layer} is not read")
            elif keyword == "END" and section in ("OBS", "PORT"):
                section = "macro"
    if size is None:
        raise AbstractError(f"{path}: no SIZE of a MACRO")
    return shapes, size


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef", help="the released abstract")
    parser.add_argument("--layer", action="append", required=True, metavar="NAME=SPACING_UM",
                        help="a routing layer and the spacing, in microns, that the router keeps from the keepout")
    parser.add_argument("--dbu", type=int, required=True, help="database units per micron of the layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    spacing = {}
    for item in args.layer:
        name, _, value = item.partition("=")
        if not name or not value:
            parser.error(f"--layer {item}: NAME=SPACING_UM expected")
        spacing[name] = round(float(value) * args.dbu)

    try:
        shapes, (width, height) = read_abstract(args.lef, list(spacing), args.dbu)
    except (AbstractError, OSError, ValueError) as error:
        print(f"abstract keepout: {error}", file=sys.stderr)
        return 1

    outline = kdb.Region(kdb.Box(0, 0, width, height))
    counts = []
    with open(args.output, "w") as output:
        for layer in spacing:
            covered = shapes[layer].merged()
            if covered.is_empty():
                print(f"abstract keepout: no obstruction on {layer}", file=sys.stderr)
                return 1
            # mode 5 grows with square corners, the growth that the spacing rules measure along each axis
            keepout = (outline - covered.sized(spacing[layer], spacing[layer], 5)).merged()
            boxes = []
            # horizontal slices, which for Manhattan shapes are rectangles
            for polygon in keepout.decompose_trapezoids_to_region(1).each():
                if polygon.num_points() != 4 or polygon.area() != polygon.bbox().area():
                    print(f"abstract keepout: a piece on {layer} is not a rectangle", file=sys.stderr)
                    return 1
                boxes.append(polygon.bbox())
            for box in boxes:
                output.write(f"{layer} {box.left} {box.bottom} {box.right} {box.top}\n")
            counts.append((layer, len(boxes), keepout.area() / args.dbu ** 2))
    for layer, count, area in counts:
        print(f"abstract keepout: {layer} {count} rectangles, {area:.1f} um2 of "
              f"{width * height / args.dbu ** 2:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
