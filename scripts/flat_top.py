#!/usr/bin/env python3
"""Test top for flat timing of the block, and the comparison of its flat and model sessions."""

import argparse
import json
import pathlib
import re
import sys

# interfaces with a kit flip-flop on every bit, and the clock of the datapath ports in each mode
FLOPPED = ("west_", "east_", "cfg_")
DATAPATH_CLOCKS = {"wide": "clk_wb", "narrow": "clk_nb"}
CLOCK_PORTS = ("clk_wb", "clk_nb", "clk_cfg", "scan_clk")
SIDES = ("setup", "hold")
SHORT = {"input": "in", "output": "out"}


def block_ports(netlist, design):
    ports = {}
    inside = False
    with open(netlist) as lines:
        for line in lines:
            if line.startswith(f"module {design} "):
                inside = True
            elif inside and (line.startswith(" wire") or line.startswith("endmodule")):
                break
            elif inside:
                match = re.match(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
                if match:
                    width = abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
                    ports[match.group(4)] = (match.group(1), width)
    if not ports:
        raise ValueError(f"{netlist}: no ports of module {design}")
    return ports


def flop_clock(name, mode):
    if name.startswith("cfg_"):
        return "clk_cfg"
    if name.startswith(FLOPPED):
        return DATAPATH_CLOCKS[mode]
    return None


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


def write_top(args):
    ports = block_ports(args.netlist, args.design)
    missing = [clock for clock in CLOCK_PORTS if ports.get(clock, ("",))[0] != "input"]
    if missing:
        raise ValueError(f"{args.netlist}: no clock input {' '.join(missing)}")

    declarations, wires, flops, connections, listing = [], [], [], [], []
    for name, (direction, width) in ports.items():
        bus = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} {bus}{name};")
        clock = flop_clock(name, args.mode)
        if clock is None:
            connections.append(f"    .{name}({name})")
            continue
        wires.append(f"  wire {bus}block_{name};")
        connections.append(f"    .{name}(block_{name})")
        for index, bit in enumerate(bits(name, width)):
            suffix = f"[{index}]" if width > 1 else ""
            instance = f"{'launch' if direction == 'input' else 'capture'}_{name}_{index}"
            if direction == "input":
                pins = f".CLK({clock}), .D({name}{suffix}), .QN(block_{name}{suffix})"
            else:
                pins = f".CLK({clock}), .D(block_{name}{suffix}), .QN({name}{suffix})"
            flops.append(f"  {args.flop} {instance} ({pins});")
            listing.append(f"{bit} {direction} {instance} {clock}")

    module = f"{args.design}_flat_top"
    text = [f"module {module} (", ",\n".join(f"  {name}" for name in ports) + ");"]
    text += declarations + [""] + wires + [""] + flops + [""]
    text += [f"  {args.design} u_block (", ",\n".join(connections), "  );", "endmodule", ""]
    pathlib.Path(args.output).write_text("\n".join(text))
    pathlib.Path(args.flops).write_text("\n".join(listing) + "\n")
    print(f"flat top: {module} with {len(listing)} flip-flops ({args.flop}) around u_block, mode {args.mode}")


def read_session(folder, session, flops):
    """Slack of each side of each flopped bit, and the internal hold of a flat session."""
    log = (folder / f"{session}.log").read_text()
    stopped = re.search(r"^flat_top: FAIL (.*)$", log, re.M)
    if stopped:
        raise ValueError(f"the {session} session failed: {stopped.group(1)}")
    if "flat_top: constraints read" not in log:
        raise ValueError(f"{folder}/{session}.log: the session stopped before its constraints were read")
    during = log.split("flat_top: constraints\n", 1)[-1].split("flat_top: constraints read", 1)[0]
    complaints = [line for line in during.splitlines() if re.match(r"^\[(WARNING|ERROR)", line)]
    if complaints:
        raise ValueError(f"{folder}/{session}.log: the top's constraints gave {complaints[0]}")

    path = folder / f"{session}.txt"
    slacks, internal, done = {}, None, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        number_given = len(words) == 3 and re.fullmatch(r"-?\d+\.\d+", words[2])
        if number_given and words[0] in SIDES and words[1] in flops:
            slacks[(words[0], words[1])] = float(words[2])
        elif number_given and words[:2] == ["internal", "hold"]:
            internal = float(words[2])
        elif words == ["done"]:
            done = True
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if not done:
        raise ValueError(f"{path}: the session stopped before its last line")
    return slacks, internal


def signoff_hold(path, mode, corner):
    figures = json.loads(pathlib.Path(path).read_text())["figures"]
    key = f"hold_slack_{mode}_{corner.upper()}_ns"
    if key not in figures:
        raise ValueError(f"{path}: no figure {key}")
    return 1000 * figures[key]


def compare_case(case, folder, args):
    """Report lines and failures of one mode and corner."""
    flops = {}
    for line in (folder / "flops.txt").read_text().splitlines():
        bit, direction, instance, clock = line.split()
        flops[bit] = (direction, clock)
    absent = [prefix for prefix in FLOPPED if not any(bit.startswith(prefix) for bit in flops)]
    if absent:
        raise ValueError(f"no flopped port bits {' '.join(absent)}* in {folder}/flops.txt")
    flat, internal = read_session(folder, "flat", flops)
    view, _ = read_session(folder, "view", flops)
    if internal is None:
        raise ValueError(f"{folder}/flat.txt: no internal hold")

    # every flopped bit, both sides, in both sessions
    failures, missing, gaps, rows = [], [], [], {}
    for bit, (direction, clock) in flops.items():
        port = bit.split("[")[0]
        row = rows.setdefault(port, {"direction": SHORT[direction], "clock": clock, "bits": 0, "gap": 0.0})
        row["bits"] += 1
        for side in SIDES:
            pair = (flat.get((side, bit)), view.get((side, bit)))
            if None in pair:
                missing.append(f"{side}:{bit}:{'flat' if pair[0] is None else 'view'}")
                continue
            for session, slack in zip(("flat", "view"), pair):
                row[(session, side)] = min(slack, row.get((session, side), slack))
            gap = abs(pair[1] - pair[0])
            row["gap"] = max(row["gap"], gap)
            gaps.append((gap, side, bit, *pair))
    if missing:
        failures.append(f"{case}: {len(missing)} of {2 * len(flops)} port slacks missing, first "
                        f"{' '.join(sorted(missing)[:4])}")
    beyond = sorted((gap for gap in gaps if gap[0] > args.tolerance), key=lambda gap: (-gap[0], gap[2]))
    if beyond:
        examples = "; ".join(f"{side} {bit} flat {flat_slack:.2f} ps, view {view_slack:.2f} ps"
                             for _, side, bit, flat_slack, view_slack in beyond[:3])
        failures.append(f"{case}: {len(beyond)} of {len(gaps)} port slacks differ by more than "
                        f"{args.tolerance:g} ps: {examples}")

    largest = max(gaps, default=None)
    lines = [f"{case}: model {args.models.get(case, 'not named')}, {len(flops)} port bits, "
             f"{len(gaps) - len(beyond)} of {len(gaps)} slacks within {args.tolerance:g} ps, largest difference "
             + (f"{largest[0]:.2f} ps ({largest[1]} {largest[2]})" if largest else "none")]
    for side in SIDES:
        on_side = [gap for gap in gaps if gap[1] == side]
        if on_side:
            flat_worst = min(on_side, key=lambda gap: gap[3])
            view_worst = min(on_side, key=lambda gap: gap[4])
            lines.append(f"{case}: worst boundary {side} flat {flat_worst[3]:.2f} ps ({flat_worst[2]}), "
                         f"view {view_worst[4]:.2f} ps ({view_worst[2]})")
    text = f"{case}: internal hold flat {internal:.2f} ps"
    if args.signoff:
        text += f", block alone at sign-off {signoff_hold(args.signoff, *case.split('_', 1)):.2f} ps"
    else:
        text += ", no sign-off report given"
    lines.append(text)

    # worst slack of each port over its bits, and each bit's figures beside the sessions
    lines.append(f"{'port':<18} {'dir':<4} {'clock':<8} {'bits':>4} {'setup flat':>11} {'view':>9} "
                 f"{'hold flat':>11} {'view':>9} {'largest difference':>19}")
    for port, row in sorted(rows.items()):
        figures = " ".join(f"{row[key]:>{width}.2f}" if key in row else f"{'-':>{width}}"
                           for side in SIDES for key, width in ((("flat", side), 11), (("view", side), 9)))
        lines.append(f"{port:<18} {row['direction']:<4} {row['clock']:<8} {row['bits']:>4} {figures} {row['gap']:>19.2f}")
    (folder / "compare.txt").write_text("".join(f"{bit} {side} {flat_slack:.2f} {view_slack:.2f} {gap:.2f}\n"
                                                for gap, side, bit, flat_slack, view_slack in gaps))
    return lines, failures


def check(args):
    args.models = dict(entry.split("=", 1) for entry in args.model)
    report, failures = [], []
    if not args.cases:
        failures.append("no mode and corner given")
    for case in args.cases:
        try:
            lines, found = compare_case(case, pathlib.Path(args.work) / case, args)
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"{case}: {error}")
            continue
        report += lines + [""]
        failures += found

    verdict = f"FAIL {failures[0]}" if failures else "PASS"
    lines = report + [f"FAIL {failure}" for failure in failures] + [f"flat top: {verdict}"]
    pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    top = commands.add_parser("top", help="write the test top of one mode")
    top.add_argument("--design", required=True)
    top.add_argument("--netlist", required=True, help="the block's routed netlist, for its ports")
    top.add_argument("--mode", required=True, choices=sorted(DATAPATH_CLOCKS))
    top.add_argument("--flop", required=True, help="kit flip-flop with pins CLK, D and QN")
    top.add_argument("--output", required=True)
    top.add_argument("--flops", required=True, help="list of the flopped port bits")

    compare = commands.add_parser("check", help="compare the flat and model sessions of each mode and corner")
    compare.add_argument("--work", required=True, help="one folder a mode and corner, such as wide_ss")
    compare.add_argument("--cases", nargs="*", default=[])
    compare.add_argument("--tolerance", type=float, required=True, help="in ps")
    compare.add_argument("--model", action="append", default=[], metavar="MODE_CORNER=FILE",
                         help="the timing model of each mode and corner, for the report")
    compare.add_argument("--signoff", help="the sign-off report, for the block's own hold slack")
    compare.add_argument("--report", required=True)

    args = parser.parse_args()
    if args.command == "top":
        write_top(args)
        return 0
    return check(args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"flat top: FAIL {error}")
        sys.exit(1)
