# deliberate test bug: takes the write clock pin of one gain macro off its net in the final DEF,
# so the clock report must find a macro clock pin that no clock domain reaches
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/colfax_dpd/final/colfax_dpd.def"
text = open(path).read()
start = text.index("\nNETS ")
match = re.compile(r" \( (\S*u_tap\.u_bank1\.u_macro) wclk \)").search(text, start)
if not match:
    sys.exit("float_write_clock: no gain macro wclk connection in %s" % path)
text = text[:match.start()] + text[match.end():]
open(path, "w").write(text)
print("float_write_clock: %s wclk left unconnected" % match.group(1))
