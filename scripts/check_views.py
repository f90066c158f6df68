#!/usr/bin/env python3
"""Check the hand-off views against the interface description and the final layout."""

import argparse
import pathlib
import re
import subprocess
import sys

DIRECTIONS = {"in": "input", "out": "output"}


def interface_ports(path):
    ports = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^``(\w+)``\s+(in|out)\s+(\d+)\s", line)
        if match:
            name, direction, width = match.group(1), DIRECTIONS[match.group(2)], int(match.group(3))
            ports[name] = (direction, width)
    return ports


def port_bits(ports):
    bits = {}
    for name, (direction, width) in ports.items():
        if width == 1:
            bits[name] = direction
        else:
            for index in range(width):
                bits[f"{name}[{index}]"] = direction
    return bits


def die_size(def_file):
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("UNITS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                x1, y1, x2, y2 = (float(n) for n in re.findall(r"-?\d+", line)[:4])
                return (x2 - x1) / units, (y2 - y1) / units
    sys.exit(f"check_views: no DIEAREA in {def_file}")


def read_lef(path, design):
    text = pathlib.Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        return None, {}, {}
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    pins = {}
    layers = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", pin.group(2))
        use = re.search(r"USE (\w+)", pin.group(2))
        pins[pin.group(1)] = (direction.group(1).lower() if direction else "", use.group(1) if use else "SIGNAL")
        layers[pin.group(1)] = sorted(set(re.findall(r"LAYER (\S+)", pin.group(2))))
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, layers


def verilog_ports(path, design):
    found = {}
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith(f"module {design} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = re.match(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                    found[match.group(4)] = (match.group(1), width)
    return found


def spef_header(path):
    design = None
    ports = set()
    section = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                break
            elif section == "ports" and line.strip():
                ports.add(line.split()[0])
            elif section == "ports":
                section = None
    return design, len(ports)


def gds_top(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        return [cell.name for cell in tops], None
    box = tops[0].dbbox()
    return [tops[0].name], (box.left, box.bottom, box.right, box.top)


SDC_SCRIPT = """\
foreach lib {{{libraries}}} {{
    read_liberty $lib
}}
read_verilog {netlist}
link_design {design}
puts "views_check: constraints"
read_sdc {sdc}
puts "views_check: clocks [lsort [lmap clock [all_clocks] {{get_name $clock}}]]"
"""


def read_back_sdc(sta, work, mode, sdc, libraries, netlist, design):
    script = work / f"sdc_{mode}.tcl"
    script.write_text(SDC_SCRIPT.format(libraries=" ".join(libraries), netlist=netlist, design=design, sdc=sdc))
    result = subprocess.run([sta, "-no_init", "-exit", str(script)], capture_output=True, text=True)
    (work / f"sdc_{mode}.log").write_text(result.stdout + result.stderr)
    text = result.stdout + result.stderr
    after = text.split("views_check: constraints", 1)[1] if "views_check: constraints" in text else ""
    complaints = [line for line in after.splitlines() if re.match(r"^(Warning|Error)", line)]
    clocks = re.search(r"^views_check: clocks (.*)$", text, re.M)
    return result.returncode, complaints, clocks.group(1).split() if clocks else []


def minimum_periods(path):
    periods = {}
    pin = None
    with open(path) as lines:
        for line in lines:
            match = re.match(r'^\s*pin\("([^"]+)"\)', line)
            if match:
                pin = match.group(1)
            elif "timing_type : minimum_period;" in line:
                periods[pin] = None
            elif pin in periods and periods[pin] is None and "values(" in line:
                periods[pin] = float(re.search(r'values\("([^",]+)', line).group(1))
    return periods


def wrapper(design, ports):
    lines = [f"module views_check ("]
    lines.append(",\n".join(f"  {name}" for name in ports))
    lines.append(");")
    for name, (direction, width) in ports.items():
        bus = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} {bus}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {design} u_block (\n{connections}\n  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# The clocks are propagated, so that the arcs keep the insertion delay inside the block.
STA_SCRIPT = """\
read_liberty {liberty}
foreach pin [get_lib_pins */{design}/*] {{
    puts "views_check: pin [get_name $pin] [get_property $pin direction]"
}}
read_verilog {netlist}
link_design views_check
create_clock -name {clock} -period {period} [get_ports {clock}]
set_propagated_clock [all_clocks]
set_output_delay 0 -clock {clock} [get_ports {outputs}]
set_load {load} [all_outputs]
foreach side {{max min}} {{
    set path [find_timing_paths -path_delay $side -to [get_ports {outputs}]]
    if {{[llength $path] == 0}} {{
        puts "views_check: no $side path to {outputs}"
        continue
    }}
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts "views_check: arrival $side [format %.2f $arrival] [get_full_name [get_property $path endpoint]]"
}}
"""


def run_sta(sta, work, corner, liberty, design, ports, clock, period, outputs, load):
    netlist = work / "views_check.v"
    netlist.write_text(wrapper(design, ports))
    script = work / f"views_check_{corner}.tcl"
    script.write_text(STA_SCRIPT.format(liberty=liberty, design=design, netlist=netlist, clock=clock,
                                        period=period, outputs=outputs, load=load))
    result = subprocess.run([sta, "-no_init", "-exit", str(script)], capture_output=True, text=True)
    (work / f"views_check_{corner}.log").write_text(result.stdout + result.stderr)
    pins = {}
    arrivals = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:2] == ["views_check:", "pin"]:
            pins[words[2]] = words[3]
        elif words[:2] == ["views_check:", "arrival"]:
            arrivals[words[2]] = (float(words[3]), words[4])
    return result.returncode, pins, arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die size")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="CORNER=FILE",
                        help="from the slowest corner to the fastest")
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--libraries", nargs="+", required=True, help="one corner's libraries, to read the SDCs back")
    parser.add_argument("--clock", default="clk_wb")
    parser.add_argument("--period", type=float, default=678.168)
    parser.add_argument("--outputs", default="east_*")
    parser.add_argument("--load", type=float, default=5)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    ports = interface_ports(args.interface)
    bits = port_bits(ports)
    failures = []
    report = []
    if not ports:
        failures.append(f"no ports found in {args.interface}")

    # abstract
    width, height = die_size(args.def_file)
    size, lef_pins, lef_layers = read_lef(args.lef, args.design)
    if size is None:
        failures.append(f"{args.lef}: no MACRO {args.design} with a SIZE")
    elif abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3:
        failures.append(f"LEF size {size[0]:g} x {size[1]:g} um, final die {width:g} x {height:g} um")
    absent = [bit for bit in bits if bit not in lef_pins]
    if absent:
        failures.append(f"LEF: {len(absent)} port bits missing, first {' '.join(absent[:8])}")
    for bit, direction in bits.items():
        if bit in lef_pins and lef_pins[bit][0] != direction:
            failures.append(f"LEF: {bit} is {lef_pins[bit][0]}, the interface gives {direction}")
    extra = sorted(name for name, (_, use) in lef_pins.items() if use == "SIGNAL" and name not in bits)
    if extra:
        failures.append(f"LEF: signal pins not in the interface: {' '.join(extra)}")
    supplies = sorted(name for name, (_, use) in lef_pins.items() if use in ("POWER", "GROUND"))
    if not supplies:
        failures.append("LEF: no supply pins")
    if size is not None:
        supply_layers = " ".join(name + " on " + ",".join(lef_layers[name]) for name in supplies)
        report.append(f"LEF: {size[0]:g} x {size[1]:g} um, {len(lef_pins) - len(supplies)} signal pins, "
                      f"supplies {supply_layers}")

    # pin order
    order = [line.split() for line in pathlib.Path(args.pins).read_text().splitlines() if line.strip()]
    listed = [words[0] for words in order]
    missing = sorted(set(bits) - set(listed))
    if missing or len(listed) != len(bits):
        failures.append(f"pin order: {len(listed)} lines for {len(bits)} port bits, missing {' '.join(missing[:8]) or 'none'}")
    report.append(f"pin order: {len(listed)} pins")

    # layout, netlist and wires
    tops, box = gds_top(args.gds)
    if tops != [args.design] or box is None:
        failures.append(f"GDS: top cells {' '.join(tops)}, expected {args.design} alone")
    elif abs(box[2] - box[0] - width) > 1e-3 or abs(box[3] - box[1] - height) > 1e-3:
        failures.append(f"GDS: {args.design} spans {box[2] - box[0]:g} x {box[3] - box[1]:g} um, final die {width:g} x {height:g} um")
    else:
        report.append(f"GDS: top cell {args.design}, {box[2] - box[0]:g} x {box[3] - box[1]:g} um")
    netlist_ports = verilog_ports(args.netlist, args.design)
    wrong = [name for name, (direction, width_bits) in ports.items()
             if netlist_ports.get(name) != (direction, width_bits)]
    extra = sorted(set(netlist_ports) - set(ports))
    if wrong or extra:
        failures.append(f"netlist: ports differ from the interface: {' '.join(wrong + extra)}")
    report.append(f"netlist: {len(netlist_ports)} ports of {len(ports)} in the interface")
    spef_design, spef_ports = spef_header(args.spef)
    if spef_design != args.design or spef_ports != len(bits):
        failures.append(f"SPEF: design {spef_design}, {spef_ports} ports, expected {args.design} and {len(bits)}")
    report.append(f"SPEF: design {spef_design}, {spef_ports} ports")

    # constraints, read back against the final netlist
    for entry in args.sdc:
        mode, sdc = entry.split("=", 1)
        status, complaints, clocks = read_back_sdc(args.sta, work, mode, sdc, args.libraries, args.netlist, args.design)
        if status != 0 or complaints or not clocks:
            failures.append(f"{mode} SDC: exit {status}, {len(complaints)} warnings or errors, clocks {' '.join(clocks) or 'none'}, "
                            f"see {work}/sdc_{mode}.log")
        report.append(f"{mode} SDC: read back with clocks {' '.join(clocks)}, {len(complaints)} warnings or errors")

    # timing models
    arrivals = {}
    periods = {}
    for entry in args.liberty:
        corner, liberty = entry.split("=", 1)
        status, lib_pins, found = run_sta(args.sta, work, corner, liberty, args.design, ports, args.clock,
                                          args.period, args.outputs, args.load)
        if status != 0:
            failures.append(f"{corner}: sta exited with {status}, see {work}/views_check_{corner}.log")
        absent = [bit for bit in bits if bit not in lib_pins]
        if absent:
            failures.append(f"{corner} Liberty: {len(absent)} port bits missing, first {' '.join(absent[:8])}")
        for bit, direction in bits.items():
            if bit in lib_pins and lib_pins[bit] != direction:
                failures.append(f"{corner} Liberty: {bit} is {lib_pins[bit]}, the interface gives {direction}")
        for side in ("max", "min"):
            if side not in found:
                failures.append(f"{corner}: no {side} clock-to-output from {args.clock} to {args.outputs}")
        arrivals[corner] = found
        periods[corner] = minimum_periods(liberty)
        if not periods[corner]:
            failures.append(f"{corner} Liberty: no minimum_period on any clock pin")
        figures = ", ".join(f"{side} {found[side][0]:.2f} ps at {found[side][1]}" for side in ("max", "min")
                            if side in found)
        report.append(f"{corner} Liberty: {sum(1 for bit in bits if bit in lib_pins)} of {len(bits)} port bits, "
                      f"clock to output from {args.clock}: {figures}")

    # Each corner's clock-to-output and minimum periods must be smaller than the one before it. A fast view
    # written with the slow corner loaded too can carry slow figures.
    corners = [entry.split("=", 1)[0] for entry in args.liberty]
    for slower, faster in zip(corners, corners[1:]):
        for side in ("max", "min"):
            if side in arrivals[slower] and side in arrivals[faster]:
                if not arrivals[faster][side][0] < arrivals[slower][side][0]:
                    failures.append(f"{side} clock to output at {faster} ({arrivals[faster][side][0]:.2f} ps) "
                                    f"is not below {slower} ({arrivals[slower][side][0]:.2f} ps)")
        for clock in sorted(set(periods[slower]) & set(periods[faster])):
            if not periods[faster][clock] < periods[slower][clock]:
                failures.append(f"{clock} minimum period at {faster} ({periods[faster][clock]:.2f} ps) "
                                f"is not below {slower} ({periods[slower][clock]:.2f} ps)")
    for corner in corners:
        report.append(f"{corner} minimum period: " +
                      ", ".join(f"{clock} {time:.2f} ps" for clock, time in sorted(periods[corner].items())))

    verdict = "FAIL" if failures else "PASS"
    lines = report + [f"FAIL {failure}" for failure in failures] + [f"check_views: {verdict}"]
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
