# deliberate test bug: the buffer that drives east_b_data[0] becomes an inverter in the final netlist,
# so the equivalence check must find that output different from the RTL
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/colfax_dpd/final/colfax_dpd.v"
text = open(path).read()
match = re.search(r"\b(BUF\w*?)_ASAP7_75t_(\w+)( \S+ \(\.A\([^)]*\),\s*\.Y\(east_b_data\[0\]\)\);)", text)
if not match:
    sys.exit("invert_output: no buffer drives east_b_data[0] in " + path)
text = text[:match.start()] + "INVx2_ASAP7_75t_" + match.group(2) + match.group(3) + text[match.end():]
open(path, "w").write(text)
