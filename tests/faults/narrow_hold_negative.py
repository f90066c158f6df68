# deliberate test bug: the final layout misses hold by 3 ps in mode narrow at the fast corner.
import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"^(final: narrow ff setup WNS -?[0-9.]+ ps, TNS -?[0-9.]+ ps, hold WNS )-?[0-9.]+( ps.*)$", re.M)
text, count = pattern.subn(r"\g<1>-3.0\g<2>", text, count=1)
if count != 1:
    sys.exit(f"{path}: no narrow fast-corner slack line")
open(path, "w").write(text)
