# deliberate test bug: a copy of band A's clock gate takes band B's enable in the final netlist, so the fold of the
# copies before the equivalence check must refuse it
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/colfax_dpd/final/colfax_dpd.v"
text = open(path).read()
band_b = re.search(r"\\u_gate_band_b\.u_icg\s+\(\.ENA\(([^)]+)\)", text)
copy = re.search(r"(clkgate_band_a_r[0-9]+\s+\(\.ENA\()([^)]+)(\))", text)
if not band_b or not copy:
    sys.exit("gate_copy_enable: no band B gate or band A copy in " + path)
text = text[:copy.start(2)] + band_b.group(1) + text[copy.end(2):]
open(path, "w").write(text)
