# deliberate test bug: extraction refused the final layout, so its timing rests on global-route estimates.
import sys

path = sys.argv[1]
text = open(path).read()
line = "final: timing on extracted parasitics"
if text.count(line) != 1:
    sys.exit(f"{path}: no line '{line}'")
open(path, "w").write(text.replace(line, "final: timing on global-route estimates"))
