# deliberate test bug: the latest datapath arrival of one clock report is moved by 2.5 ps.
import sys

path = sys.argv[1]
lines = open(path).read().splitlines()
header = lines[0].split()
column = header.index("max_ps")
for number, line in enumerate(lines[1:], 1):
    words = line.split()
    if words[2] == "datapath":
        words[column] = f"{float(words[column]) + 2.5:.1f}"
        lines[number] = " ".join(words)
        break
else:
    sys.exit(f"{path}: no datapath row")
open(path, "w").write("\n".join(lines) + "\n")
