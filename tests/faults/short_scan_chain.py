# deliberate test bug: states chain 4 one flip-flop shorter in the stitching report,
# so the scan shift simulation must see its pattern arrive a cycle late
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/colfax_dpd/place/scan_chains.rpt"
lines = open(path).read().split("\n")
for index, line in enumerate(lines):
    fields = line.split()
    if len(fields) >= 3 and fields[0] == "4" and fields[1].isdigit():
        lines[index] = line.replace(fields[1], str(int(fields[1]) - 1), 1)
        break
else:
    sys.exit("short_scan_chain: no chain 4 in " + path)
open(path, "w").write("\n".join(lines))
