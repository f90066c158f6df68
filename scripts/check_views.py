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


# corner conditions of the cell libraries, volts and degrees
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}

# the clock that each interface's ports must be timed against in a mode, by port name prefix
MODE_CLOCKS = {
    "wide": {"west_": "clk_wb", "east_": "clk_wb", "cfg_": "clk_cfg"},
    "narrow": {"west_": "clk_nb", "east_": "clk_nb", "cfg_": "clk_cfg"},
    "shift": {"west_": "scan_clk", "east_": "scan_clk", "cfg_": "scan_clk", "scan_in": "scan_clk",
              "scan_out": "scan_clk"},
}
MAIN_CLOCKS = {"wide": "clk_wb", "narrow": "clk_nb", "shift": "scan_clk"}

# A model's figure must lie within the larger of these of the layout's own.
TOLERANCE_PS = 3.0
TOLERANCE_SHARE = 0.02

PORT_ARCS = ("setup_rising", "hold_rising", "rising_edge")
INPUT_FIGURES = ("setup", "hold")
OUTPUT_FIGURES = ("output_max", "output_min")


def read_liberty(path):
    """Library name and conditions, cell name, and each pin's direction, arcs and minimum period."""
    model = {"library": None, "voltage": None, "temperature": None, "cell": None, "pins": {}, "periods": {}}
    pin = None
    related = None
    in_period = False
    with open(path) as lines:
        for line in lines:
            if match := re.match(r"^library\s*\(\s*\"?([^\")]+)\"?\s*\)", line):
                model["library"] = match.group(1)
            elif match := re.match(r"^\s*nom_(voltage|temperature)\s*:\s*([-0-9.]+)\s*;", line):
                model[match.group(1)] = float(match.group(2))
            elif match := re.match(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line):
                model["cell"] = match.group(1)
            elif re.match(r'^\s*bus\s*\(', line):
                pin = None
            elif match := re.match(r'^\s*pin\("([^"]+)"\)', line):
                pin = match.group(1)
                model["pins"][pin] = {"direction": None, "arcs": set()}
            elif pin and (match := re.match(r"^\s*direction\s*:\s*(\w+)\s*;", line)):
                model["pins"][pin]["direction"] = match.group(1)
            elif pin and re.match(r"^\s*timing\s*\(\s*\)", line):
                related = None
            elif pin and (match := re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)):
                related = match.group(1)
            elif pin and (match := re.match(r"^\s*timing_type\s*:\s*(\w+)\s*;", line)):
                model["pins"][pin]["arcs"].add((related, match.group(1)))
                in_period = match.group(1) == "minimum_period"
            elif pin and in_period and "values(" in line:
                model["periods"][pin] = float(re.search(r'values\("([^",]+)', line).group(1))
                in_period = False
    return model


def expected_clock(mode, bit):
    for prefix, clock in MODE_CLOCKS[mode].items():
        if bit.startswith(prefix):
            return clock
    return None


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


# Each port is given a zero delay against the clocks of its arcs, with no input slew, so that the figures read
# back are the model's own arcs, in the terms of the layout's figures.
STA_SCRIPT = """\
read_liberty {liberty}
foreach pin [get_lib_pins */{design}/*] {{
    puts "views_check: pin [get_name $pin] [get_property $pin direction]"
}}
read_verilog {netlist}
link_design views_check
{clocks}
set_propagated_clock [all_clocks]
set_load {load} [all_outputs]
{delays}

proc port_figure {{side kind port}} {{
    set path [lindex [find_timing_paths -path_delay $side $kind [get_ports $port] -sort_by_slack] 0]
    if {{[llength $path] == 0 || [get_property $path startpoint_clock] eq ""}} {{
        return {{}}
    }}
    set launch [get_property $path startpoint_clock]
    if {{$kind eq "-to"}} {{
        return [list output_$side [get_name $launch] [get_property [lindex [get_property $path points] end] arrival]]
    }}
    set path [lindex [find_timing_paths -path_delay $side -from [get_ports $port] -to $launch -sort_by_slack] 0]
    if {{[llength $path] == 0}} {{
        return {{}}
    }}
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set slack [get_property $path slack]
    if {{$side eq "max"}} {{
        return [list setup [get_name $launch] [expr {{[get_property $launch period] - $start - $slack}}]]
    }}
    return [list hold [get_name $launch] [expr {{$start - $slack}}]]
}}

foreach {{kind ports}} {{-from {{{inputs}}} -to {{{outputs}}}}} {{
    foreach port $ports {{
        foreach side {{max min}} {{
            set figure [port_figure $side $kind $port]
            if {{[llength $figure]}} {{
                puts "views_check: figure [lindex $figure 0] $port [lindex $figure 1] [format %.2f [lindex $figure 2]]"
            }}
        }}
    }}
}}
puts "views_check: done"
"""


def read_model_back(sta, work, name, liberty, model, design, ports, load):
    netlist = work / "views_check.v"
    netlist.write_text(wrapper(design, ports))
    clocks = sorted({related for pin in model["pins"].values() for related, kind in pin["arcs"]
                     if related and kind in PORT_ARCS})
    inputs, outputs, delays = [], [], []
    for bit, pin in sorted(model["pins"].items()):
        related = sorted({related for related, kind in pin["arcs"] if kind in PORT_ARCS})
        if bit in clocks or not related:
            continue
        command = "set_input_delay" if pin["direction"] == "input" else "set_output_delay"
        delays += [f"{command} 0 -clock {clock} -add_delay [get_ports {{{bit}}}]" for clock in related]
        (inputs if pin["direction"] == "input" else outputs).append(bit)
    script = work / f"model_{name}.tcl"
    script.write_text(STA_SCRIPT.format(
        liberty=liberty, design=design, netlist=netlist, load=load,
        clocks="\n".join(f"create_clock -name {clock} -period 10000 [get_ports {clock}]" for clock in clocks),
        delays="\n".join(delays), inputs=" ".join(f"{{{bit}}}" for bit in inputs),
        outputs=" ".join(f"{{{bit}}}" for bit in outputs)))
    result = subprocess.run([sta, "-no_init", "-exit", str(script)], capture_output=True, text=True)
    (work / f"model_{name}.log").write_text(result.stdout + result.stderr)
    pins, figures = {}, {}
    done = False
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:2] == ["views_check:", "pin"] and len(words) == 4:
            pins[words[2]] = words[3]
        elif words[:2] == ["views_check:", "figure"] and len(words) == 6:
            figures[(words[2], words[3])] = (words[4], float(words[5]))
        elif words == ["views_check:", "done"]:
            done = True
    return result.returncode if done else max(result.returncode, 1), pins, figures


def read_layout_timing(path):
    periods, figures = {}, {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "period":
            periods[words[1]] = float(words[2])
        elif len(words) == 4 and words[0] in INPUT_FIGURES + OUTPUT_FIGURES:
            figures[(words[0], words[1])] = (words[2], float(words[3]))
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if not periods or not figures:
        raise ValueError(f"{path}: no periods or no port figures")
    return periods, figures


def allowed(reference):
    return max(TOLERANCE_PS, TOLERANCE_SHARE * abs(reference))


def first(items, count=4):
    items = sorted(items)
    return " ".join(items[:count]) + (f" and {len(items) - count} more" if len(items) > count else "")


def check_model(name, liberty, layout_file, args, ports, bits, work, failures, report):
    """Checks one model against the interface, its mode's clocks and the layout's own timing; returns its figures."""
    mode, corner = name.split("_", 1)
    if mode not in MODE_CLOCKS or corner not in CORNERS:
        failures.append(f"{name}: not a known mode and corner ({' '.join(MODE_CLOCKS)}; {' '.join(CORNERS)})")
        return None
    try:
        model = read_liberty(liberty)
    except OSError as error:
        failures.append(f"{name} Liberty: can't be read: {error}")
        return None
    try:
        layout_periods, layout_figures = read_layout_timing(layout_file)
    except (OSError, ValueError) as error:
        failures.append(f"{name} layout timing: {error}")
        return None

    # names and conditions
    library = f"{args.design}_{name}"
    if model["library"] != library or model["cell"] != args.design:
        failures.append(f"{name} Liberty: library {model['library']} cell {model['cell']}, "
                        f"expected library {library} cell {args.design}")
    voltage, temperature = CORNERS[corner]
    if model["voltage"] is None or model["temperature"] is None or \
            abs(model["voltage"] - voltage) > 1e-3 or abs(model["temperature"] - temperature) > 1e-3:
        failures.append(f"{name} Liberty: written at {model['voltage']} V {model['temperature']:g} C, "
                        f"the {corner.upper()} libraries are at {voltage} V {temperature:g} C")

    # ports and their arcs
    status, lib_pins, model_figures = read_model_back(args.sta, work, name, liberty, model, args.design, ports,
                                                      args.load)
    if status != 0:
        failures.append(f"{name}: sta exited with {status} or stopped early, see {work}/model_{name}.log")
    absent = [bit for bit in bits if bit not in lib_pins]
    if absent:
        failures.append(f"{name} Liberty: {len(absent)} port bits missing, first {' '.join(absent[:8])}")
    for bit, direction in bits.items():
        if bit in lib_pins and lib_pins[bit] != direction:
            failures.append(f"{name} Liberty: {bit} is {lib_pins[bit]}, the interface gives {direction}")
    wrong_clock, no_arcs = {}, []
    checked_arcs = 0
    for bit, direction in bits.items():
        clock = expected_clock(mode, bit)
        if clock is None or bit not in model["pins"]:
            continue
        arcs = {(related, kind) for related, kind in model["pins"][bit]["arcs"] if kind in PORT_ARCS}
        wanted = {"setup_rising", "hold_rising"} if direction == "input" else {"rising_edge"}
        if not wanted <= {kind for related, kind in arcs if related == clock}:
            no_arcs.append(bit)
        for related, _ in arcs:
            if related != clock:
                wrong_clock.setdefault((related, clock), set()).add(bit)
        checked_arcs += len(arcs)
    for (related, clock), wrong in sorted(wrong_clock.items()):
        failures.append(f"{name} Liberty: {len(wrong)} port bits have arcs from {related}, expected {clock} only: "
                        f"{first(wrong)}")
    if no_arcs:
        failures.append(f"{name} Liberty: {len(no_arcs)} port bits lack their arcs from the {mode} clock: "
                        f"{first(no_arcs)}")

    # figures against the layout
    compared, gaps, missing = 0, [], []
    largest = (0.0, "")
    for bit, direction in bits.items():
        if expected_clock(mode, bit) is None:
            continue
        for kind in (INPUT_FIGURES if direction == "input" else OUTPUT_FIGURES):
            reference = layout_figures.get((kind, bit))
            found = model_figures.get((kind, bit))
            if reference is None or found is None:
                missing.append(f"{kind}:{bit}:{'model' if reference else 'layout'}")
                continue
            compared += 1
            gap = abs(found[1] - reference[1])
            if found[0] != reference[0] or gap > allowed(reference[1]):
                gaps.append((gap if found[0] == reference[0] else float("inf"), kind, bit, found, reference))
            elif gap >= largest[0]:
                largest = (gap, f"{kind} {bit}")
    if missing:
        failures.append(f"{name}: {len(missing)} port figures missing, first {first(missing)}")
    if gaps:
        gaps.sort(key=lambda gap: (-gap[0], gap[2]))
        examples = "; ".join(f"{kind} {bit} {found[1]:.2f} ps from {found[0]}, layout {reference[1]:.2f} ps from "
                             f"{reference[0]}" for _, kind, bit, found, reference in gaps[:3])
        failures.append(f"{name}: {len(gaps)} of {compared} port figures differ from the layout by more than "
                        f"{TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%}: {examples}")

    # minimum periods against the layout
    main = MAIN_CLOCKS[mode]
    if main not in model["periods"] or layout_periods.get(main, 0) <= 0:
        failures.append(f"{name}: no minimum period of {main} in the model ({model['periods'].get(main)}) "
                        f"or the layout ({layout_periods.get(main)})")
    period_text = []
    for clock in sorted(model["periods"]):
        reference = layout_periods.get(clock)
        if reference is None or reference <= 0:
            continue
        value = model["periods"][clock]
        period_text.append(f"{clock} {value:.2f} ps (layout {reference:.2f})")
        if abs(value - reference) > allowed(reference):
            failures.append(f"{name}: minimum period of {clock} {value:.2f} ps, layout {reference:.2f} ps")

    report.append(f"{name} Liberty: library {model['library']} at {model['voltage']} V {model['temperature']:g} C, "
                  f"{sum(1 for bit in bits if bit in lib_pins)} of {len(bits)} port bits, {checked_arcs} arcs "
                  f"checked for their clock, {compared - len(gaps)} of {compared} port figures within "
                  f"{TOLERANCE_PS:g} ps or {TOLERANCE_SHARE:.0%} of the layout (largest gap {largest[0]:.2f} ps, "
                  f"{largest[1] or 'none'}), minimum period {', '.join(period_text) or 'none'}")
    outputs = [figure[1] for (kind, bit), figure in model_figures.items()
               if kind == "output_max" and expected_clock(mode, bit) == MAIN_CLOCKS[mode]]
    return {"output_max": max(outputs) if outputs else None, "period": model["periods"].get(main)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die size")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, metavar="MODE_CORNER=FILE",
                        help="timing models, such as wide_ss=colfax_dpd_wide_ss.lib")
    parser.add_argument("--layout-timing", nargs="+", required=True, metavar="MODE_CORNER=FILE",
                        help="the layout's own figures at each model's mode and corner")
    parser.add_argument("--pins", required=True, help="pin order file")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, metavar="MODE=FILE")
    parser.add_argument("--libraries", nargs="+", required=True, help="one corner's libraries, to read the SDCs back")
    parser.add_argument("--load", type=float, default=5, help="on every output, in fF, as in the constraints")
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

    # timing models, each against the layout's own timing at its mode and corner
    layouts = dict(entry.split("=", 1) for entry in args.layout_timing)
    summaries = {}
    for entry in args.liberty:
        name, liberty = entry.split("=", 1)
        if name not in layouts:
            failures.append(f"{name}: no layout timing given")
            continue
        summaries[name] = check_model(name, liberty, layouts[name], args, ports, bits, work, failures, report)
    absent = sorted(set(layouts) - {entry.split("=", 1)[0] for entry in args.liberty})
    if absent:
        failures.append(f"layout timing without a model: {' '.join(absent)}")

    # Within a mode each corner must be faster than the one before it. A fast view written with the slow corner
    # loaded too can carry slow figures.
    for mode in MODE_CLOCKS:
        named = [f"{mode}_{corner}" for corner in CORNERS if summaries.get(f"{mode}_{corner}")]
        for slower, faster in zip(named, named[1:]):
            for figure in ("output_max", "period"):
                slow, fast = summaries[slower][figure], summaries[faster][figure]
                if slow is None or fast is None or not fast < slow:
                    failures.append(f"{figure} of {faster} ({fast}) is not below {slower} ({slow})")

    verdict = "FAIL" if failures else "PASS"
    lines = report + [f"FAIL {failure}" for failure in failures] + [f"check_views: {verdict}"]
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"check_views: FAIL {error}")
        sys.exit(1)
