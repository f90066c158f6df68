# deliberate test bug: one bank-gate enable's setup slack in the final log falls to 90 ps.
import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"^(\S+: max slack )[0-9.]+( ps at \S+u_read_gate[0-3]\S* through the (?:changed cells|bank read gate enables))$", re.M)
text, count = pattern.subn(r"\g<1>90.0\g<2>", text, count=1)
if count != 1:
    sys.exit(f"{path}: no bank-gate enable slack line")
open(path, "w").write(text)
