# deliberate test bug: swaps the positions of west_a_data[3] and west_a_data[4] in a DEF, the placed one by default,
# so the floorplan check must find band A's bus out of index order, and the final layout no longer has the pins of 1.1
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/colfax_dpd/place/5_place.def"
text = open(path).read()
places = {}
for name in ("west_a_data[3]", "west_a_data[4]"):
    match = re.search(r"- %s \+ NET .*?\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % re.escape(name), text, re.S)
    if not match:
        sys.exit("swap_west_pins: no pin %s in %s" % (name, path))
    places[name] = match
first, second = places["west_a_data[3]"], places["west_a_data[4]"]
pieces = sorted([(first.start(2), first.end(3), second.group(2) + " " + second.group(3)),
                 (second.start(2), second.end(3), first.group(2) + " " + first.group(3))], reverse=True)
for start, end, replacement in pieces:
    text = text[:start] + replacement + text[end:]
open(path, "w").write(text)
