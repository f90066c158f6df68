# deliberate test bug: the last repair round leaves two router violations, after a clean route.
import re
import sys

path = sys.argv[1]
text = open(path).read()
closing = re.compile(r"^eco: (\d+) rounds, \d+ router violations$", re.M)
match = closing.search(text)
if not match:
    sys.exit(f"{path}: no closing line of router violations")
rounds = int(match.group(1))
if rounds:
    text, count = re.subn(rf"^eco: round {rounds}, \d+ router violations$", f"eco: round {rounds}, 2 router violations",
                          text, flags=re.M)
    if count != 1:
        sys.exit(f"{path}: no line for round {rounds}")
else:
    text = text.replace(match.group(0), f"eco: round 1, 2 router violations\n{match.group(0)}")
    rounds = 1
text = closing.sub(f"eco: {rounds} rounds, 2 router violations", text)
open(path, "w").write(text)
