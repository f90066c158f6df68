# deliberate test bug: the clock tree buffer that drives the most register clock pins becomes a BUFx2 of the
# same threshold voltage in the final DEF, so the clock slew check must find its clock pins over the limit
import re
import sys

TREE_BUFFER = re.compile(r"^BUF(x16f|x12|x8)_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^(SDF|DFF)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(.*)$")

path = sys.argv[1] if len(sys.argv) > 1 else "build/colfax_dpd/final/colfax_dpd.def"
lines = open(path).read().split("\n")


def section(name):
    start = next((number for number, line in enumerate(lines) if line.startswith(f"{name} ")), None)
    end = next((number for number, line in enumerate(lines) if line.startswith(f"END {name}")), None)
    if start is None or end is None:
        sys.exit(f"weak_clock_buffer: no {name} section in {path}")
    return start, end


# masters and the lines that place them
masters, places = {}, {}
start, end = section("COMPONENTS")
for number in range(start + 1, end):
    match = COMPONENT.match(lines[number])
    if match:
        masters[match.group(2)] = match.group(4)
        places[match.group(2)] = number

# register clock pins on the net of each tree buffer's output
# A net's connections stand ahead of its first '+' or its ';', and may run over several lines.
counts = {}
start, end = section("NETS")
number = start + 1
while number < end:
    if not lines[number].lstrip().startswith("- "):
        number += 1
        continue
    head = lines[number]
    number += 1
    while not re.search(r"\s\+\s|;|\s\+$", head) and number < end:
        head += " " + lines[number]
        number += 1
    head = re.split(r"\s\+\s|;|\s\+$", head)[0]
    pins = CONNECTION.findall(head)
    drivers = [inst for inst, pin in pins if pin == "Y" and TREE_BUFFER.match(masters.get(inst, ""))]
    sinks = sum(1 for inst, pin in pins if pin == "CLK" and REGISTER.match(masters.get(inst, "")))
    for driver in drivers:
        if sinks:
            counts[driver] = sinks

if not counts:
    sys.exit(f"weak_clock_buffer: no BUFx16f, BUFx12 or BUFx8 drives a register clock pin in {path}")
buffer = min(counts, key=lambda inst: (-counts[inst], inst))
old = masters[buffer]
new = "BUFx2_ASAP7_75t_" + TREE_BUFFER.match(old).group(2)
match = COMPONENT.match(lines[places[buffer]])
lines[places[buffer]] = match.group(1) + match.group(2) + match.group(3) + new + match.group(5)
open(path, "w").write("\n".join(lines))
print(f"weak_clock_buffer: {buffer} ({old}, {counts[buffer]} register clock pins) is now {new}")
