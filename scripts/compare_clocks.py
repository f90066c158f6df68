#!/usr/bin/env python3
"""Compare the clock insertion and skew reports of two releases of the same layout."""

import argparse
import pathlib
import sys

COLUMNS = ("corner", "clock", "domain", "sinks", "macros", "min_ps", "mean_ps", "max_ps", "skew_ps")
FIGURES = ("min_ps", "mean_ps", "max_ps", "skew_ps")
LIMIT_PS = 2.0


class ReportError(Exception):
    pass


def read_report(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or tuple(lines[0].split()) != COLUMNS:
        raise ReportError(f"{path}: header is not '{' '.join(COLUMNS)}'")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != len(COLUMNS):
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        key = tuple(words[:3])
        if key in rows:
            raise ReportError(f"{path}:{number}: {' '.join(key)} listed twice")
        try:
            rows[key] = {"sinks": int(words[3]), "macros": int(words[4]),
                         **{name: float(word) for name, word in zip(FIGURES, words[5:])}}
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    if not rows:
        raise ReportError(f"{path}: no clocks")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of the earlier release's clocks_MODE.txt")
    parser.add_argument("--after", required=True, help="folder of the later release's clocks_MODE.txt")
    parser.add_argument("--modes", nargs="+", default=["wide", "narrow"])
    parser.add_argument("--limit", type=float, default=LIMIT_PS, help="largest change allowed, ps")
    parser.add_argument("--labels", nargs=2, default=["before", "after"], help="names of the two releases")
    args = parser.parse_args()

    failures, notes = [], []
    print(f"{'mode':<7} {'corner':<6} {'clock':<8} {'domain':<16} {'sinks':>11} "
          + " ".join(f"{name:^16}" for name in FIGURES) + "  verdict")
    for mode in args.modes:
        before = read_report(pathlib.Path(args.before) / f"clocks_{mode}.txt")
        after = read_report(pathlib.Path(args.after) / f"clocks_{mode}.txt")
        for key in sorted(set(before) - set(after)):
            failures.append(f"{mode} {' '.join(key)}: only in {args.labels[0]}")
        for key in sorted(set(after) - set(before)):
            failures.append(f"{mode} {' '.join(key)}: only in {args.labels[1]}")
        for key in sorted(set(before) & set(after), key=lambda k: (k[0] != "ss", k)):
            old, new = before[key], after[key]
            over = [name for name in FIGURES if abs(new[name] - old[name]) > args.limit + 1e-9]
            if over:
                failures.append(f"{mode} {' '.join(key)}: {', '.join(over)} changed by more than {args.limit} ps")
            if old["macros"] != new["macros"]:
                failures.append(f"{mode} {' '.join(key)}: {old['macros']} macro clock pins in {args.labels[0]}, "
                                f"{new['macros']} in {args.labels[1]}")
            if old["sinks"] != new["sinks"]:
                notes.append(f"{mode} {' '.join(key)}: {old['sinks']} sinks in {args.labels[0]}, "
                             f"{new['sinks']} in {args.labels[1]}")
            sinks = f"{old['sinks']}>{new['sinks']}"
            figures = " ".join(f"{old[name]:>7.1f}>{new[name]:<7.1f}{'!' if name in over else ' '}" for name in FIGURES)
            print(f"{mode:<7} {key[0]:<6} {key[1]:<8} {key[2]:<16} {sinks:>11} {figures}  {'FAIL' if over else 'ok'}")

    for note in notes:
        print(f"note {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"compare_clocks: {'FAIL' if failures else 'PASS'}, insertion (min, mean, max) and skew within {args.limit} ps")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ReportError) as error:
        print(f"FAIL {error}")
        print("compare_clocks: FAIL")
        sys.exit(1)
