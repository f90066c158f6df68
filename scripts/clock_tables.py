#!/usr/bin/env python3
"""Tables of clock latency per mode and corner, and of the scan chains, for the integration notes."""

import argparse
import pathlib
import re
import sys

CORNERS = ("ss", "tt", "ff")


def read_latency(path, mode, corner):
    rows = {}
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("mode "):
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 8 or (words[0], words[1]) != (mode, corner):
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        rows[(words[2], words[3])] = (int(words[4]), float(words[5]), float(words[6]))
    if not rows:
        raise ValueError(f"{path}: no trees")
    return rows


def read_traced_chains(path):
    chains = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 9 or words[0] != "chain":
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        chains[int(words[1])] = {"scan_in": words[2], "scan_out": words[3], "length": int(words[4]),
                                 "lockups": int(words[5]), "trees": words[6].split(","), "first": words[7],
                                 "last": words[8]}
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def read_stitched_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if match := re.match(r"^(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$", line):
            chains[int(match.group(1))] = {"length": int(match.group(2)), "lockups": int(match.group(3)),
                                           "first": match.group(4), "last": match.group(5)}
    if not chains:
        raise ValueError(f"{path}: no chain lines")
    return chains


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell!s:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--latency", nargs="+", required=True, metavar="MODE_CORNER=FILE")
    parser.add_argument("--modes", nargs="+", required=True, help="in the order of the table")
    parser.add_argument("--traced-chains", required=True, help="chains traced in the final netlist")
    parser.add_argument("--stitched-chains", required=True, help="the scan stitch report of placement")
    parser.add_argument("--latency-table", required=True)
    parser.add_argument("--chain-table", required=True)
    args = parser.parse_args()

    failures = []
    latencies = {}
    for entry in args.latency:
        name, path = entry.split("=", 1)
        mode, corner = name.split("_", 1)
        try:
            latencies[(mode, corner)] = read_latency(path, mode, corner)
        except (OSError, ValueError) as error:
            failures.append(str(error))
    for mode in args.modes:
        for corner in CORNERS:
            if (mode, corner) not in latencies:
                failures.append(f"no latency of mode {mode} at {corner.upper()}")

    # one row per mode, clock and tree, with the sinks counted alike at every corner
    rows = []
    for mode in args.modes:
        keys = list(dict.fromkeys(key for corner in CORNERS for key in latencies.get((mode, corner), {})))
        for clock, tree in keys:
            counts = {latencies[(mode, corner)][(clock, tree)][0] for corner in CORNERS
                      if (clock, tree) in latencies.get((mode, corner), {})}
            if len(counts) != 1:
                failures.append(f"{mode} {clock} {tree}: sinks differ between the corners ({sorted(counts)})")
            row = [mode, clock, tree, max(counts)]
            for corner in CORNERS:
                found = latencies.get((mode, corner), {}).get((clock, tree))
                row.append(f"{found[1]:.1f} to {found[2]:.1f}" if found else "--")
            rows.append(row)
    header = ["Mode", "Clock", "Tree", "Sinks"] + [f"{corner.upper()} (ps)" for corner in CORNERS]

    # chains in the final netlist against the stitch report of placement
    chain_rows = []
    try:
        traced = read_traced_chains(args.traced_chains)
        stitched = read_stitched_chains(args.stitched_chains)
    except (OSError, ValueError) as error:
        failures.append(str(error))
        traced, stitched = {}, {}
    if stitched and sorted(traced) != sorted(stitched):
        failures.append(f"chains traced {sorted(traced)}, stitched {sorted(stitched)}")
    for index, chain in sorted(traced.items()):
        if index in stitched:
            for key in ("length", "lockups", "first", "last"):
                if chain[key] != stitched[index][key]:
                    failures.append(f"chain {index}: {key} {chain[key]} in the final netlist, "
                                    f"{stitched[index][key]} when stitched")
        if chain["scan_in"] != f"scan_in[{index}]":
            failures.append(f"chain {index} starts at {chain['scan_in']}")
        if chain["lockups"] != len(chain["trees"]) - 1:
            failures.append(f"chain {index}: {chain['lockups']} lockup latches for {len(chain['trees'])} trees")
        chain_rows.append([index, chain["scan_in"], chain["scan_out"], chain["length"], chain["lockups"],
                           ", ".join(chain["trees"])])
    chain_header = ["Chain", "Scan in", "Scan out", "Length", "Lockups", "Trees, in shift order"]

    for failure in failures:
        print(f"clock_tables: FAIL {failure}")
    if failures:
        sys.exit(1)
    pathlib.Path(args.latency_table).write_text(table(header, rows))
    pathlib.Path(args.chain_table).write_text(table(chain_header, chain_rows))
    print(pathlib.Path(args.latency_table).read_text() + "\n" + pathlib.Path(args.chain_table).read_text(), end="")
    print(f"clock_tables: {len(rows)} trees, {len(chain_rows)} chains, in {args.latency_table} and {args.chain_table}")


if __name__ == "__main__":
    main()
