#!/usr/bin/env python3
"""Verdict on the clock slew reports of every mode and corner."""

import argparse
import pathlib
import re
import sys

VERDICT = re.compile(r"^clock slew (\S+) (\S+): (PASS|FAIL)\b(.*)$")
ROW = re.compile(r"^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S+)\s+(\S+)\s+(\S+)$")


class ReportError(Exception):
    pass


def read_report(path, mode, corner):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path} is empty")
    verdict = VERDICT.match(lines[-1])
    if not verdict:
        raise ReportError(f"{path} is short, it ends without a verdict")
    if verdict.group(1, 2) != (mode, corner):
        raise ReportError(f"{path} is the report of {verdict.group(1)} {verdict.group(2)}")
    if len(lines) == 1:
        raise ReportError(lines[0])

    report = {"limits": {}, "tables": {}, "verdict": verdict.group(3), "line": lines[-1]}
    table = None
    for number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if line.startswith("  "):
            if table is None:
                raise ReportError(f"{path}:{number}: row outside a table: {line}")
            if words[0] == "slew_ps":
                continue
            row = ROW.match(line)
            if not row:
                raise ReportError(f"{path}:{number}: unparsed row: {line}")
            report["tables"][table].append((float(row.group(1)), float(row.group(2)), row.group(3)))
        elif len(words) == 2 and words[0] in ("worst", "over") and words[1].isdigit():
            table = words[0]
            report["tables"][table] = []
            report[f"{table}_count"] = int(words[1])
        elif len(words) == 3 and words[0] == "limit":
            report["limits"][words[1]] = float(words[2])
        elif len(words) == 2 and words[0] in ("mode", "corner", "layout", "spef"):
            report[words[0]] = words[1]
        elif len(words) == 2 and words[0] in ("pins", "nets", "register_and_macro_clock_pins", "pins_without_clock"):
            report[words[0]] = int(words[1])
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")

    for key in ("mode", "corner", "pins", "register_and_macro_clock_pins", "worst", "over"):
        if key not in report and key not in report["tables"]:
            raise ReportError(f"{path} has no {key}")
    if (report["mode"], report["corner"]) != (mode, corner):
        raise ReportError(f"{path} holds mode {report['mode']} corner {report['corner']}")
    if not report["limits"]:
        raise ReportError(f"{path} names no limit")
    for table in ("worst", "over"):
        if len(report["tables"][table]) != report[f"{table}_count"]:
            raise ReportError(f"{path}: table {table} has {len(report['tables'][table])} rows, "
                              f"not {report[f'{table}_count']}")
    if report["pins"] == 0 or not report["tables"]["worst"]:
        raise ReportError(f"{path} lists no clock pin")
    if report["register_and_macro_clock_pins"] == 0:
        raise ReportError(f"{path} counts no register or macro clock pin")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the reports, MODE_CORNER.txt")
    parser.add_argument("--modes", nargs="+", default=["wide", "narrow", "shift"])
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    args = parser.parse_args()

    failures = []
    for mode in args.modes:
        for corner in args.corners:
            path = pathlib.Path(args.dir) / f"{mode}_{corner}.txt"
            try:
                report = read_report(path, mode, corner)
            except ReportError as error:
                failures.append(f"{mode} {corner}: {error}")
                continue
            print(report["line"])

            # the session's verdict is read again from its own rows
            over = [row for row in report["tables"]["worst"] + report["tables"]["over"] if row[0] > row[1]]
            if report["verdict"] == "PASS" and over:
                failures.append(f"{mode} {corner}: verdict PASS, but {over[0][2]} is at {over[0][0]} ps over "
                                f"{over[0][1]} ps")
            elif report["verdict"] == "FAIL":
                worst = report["tables"]["over"][0] if report["tables"]["over"] else report["tables"]["worst"][0]
                failures.append(f"{mode} {corner}: {report['over_count']} pins over the limit, worst {worst[2]} "
                                f"at {worst[0]} ps against {worst[1]} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    cases = len(args.modes) * len(args.corners)
    if failures:
        print(f"clock slew: FAIL {len(failures)} of {cases} reports")
        return 1
    print(f"clock slew: PASS {cases} reports, every clock pin within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
