#!/usr/bin/env python3
"""Copy a flat gate-level netlist with some output ports taken off the top.

The named ports leave the port list and their output declaration becomes a wire
of the same range, so the cells that drive them stay in the copy.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to take off")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_output_ports: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(1).split(",")]

    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    for name in args.port:
        if name not in ports:
            sys.exit(f"drop_output_ports: {args.top} has no port {name}")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{name};", body)
        if count != 1:
            sys.exit(f"drop_output_ports: {name} is not declared once as an output of {args.top}")

    port_list = ",\n    ".join(ports)
    text = text[:header.start()] + f"module {args.top} ({port_list});" + body + text[body_end:]
    with open(args.output, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
