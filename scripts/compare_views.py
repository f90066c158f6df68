#!/usr/bin/env python3
"""Compare the hand-off views of two releases of the same layout.

The abstract and the pin list must be identical (where obstructions differ, the area that each release covers
alone is given), and every value of the timing models must agree
within 1% or 0.5 ps unless the allowances name its pin or arc with a reason.
"""

import argparse
import pathlib
import re
import sys
from collections import Counter

MODELS = ("wide_ss", "wide_tt", "wide_ff", "narrow_ss", "narrow_tt", "narrow_ff", "shift_ss", "shift_ff")
SHARE = 0.01
TIME_PS = 0.5
SHOWN = 20

# The abstract writer stamps its version and input on this comment line, so it may differ between runs.
LEF_STAMP = "# generated-by:"

LABELS = ["before", "after"]

TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}


class ViewError(Exception):
    pass


# liberty reading

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text, path):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"{path}: unreadable text at offset {position}: {text[position:position + 40]!r}")
        word = match.group(0)
        position = match.end()
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        found.append(word)
    return found


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.groups = []

    def attribute(self, name):
        for key, value in self.attributes:
            if key == name:
                return value
        return None


def parse_liberty(path):
    words = tokens(pathlib.Path(path).read_text(), path)
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(words) or words[index] != word:
            raise ViewError(f"{path}: '{word}' expected near token {index} "
                            f"({' '.join(words[max(0, index - 4):index + 4])})")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        found, current = [], []
        while index < len(words) and words[index] != ")":
            if words[index] == ",":
                found.append(" ".join(current))
                current = []
            else:
                current.append(unquote(words[index]))
            index += 1
        expect(")")
        if current or found:
            found.append(" ".join(current))
        return found

    def body(group):
        nonlocal index
        while index < len(words) and words[index] != "}":
            name = words[index]
            index += 1
            if index >= len(words):
                raise ViewError(f"{path}: text ends inside {group.kind}")
            if words[index] == ":":
                index += 1
                value = []
                while index < len(words) and words[index] != ";":
                    value.append(unquote(words[index]))
                    index += 1
                expect(";")
                group.attributes.append((name, " ".join(value)))
            elif words[index] == "(":
                values = arguments()
                if index < len(words) and words[index] == "{":
                    index += 1
                    child = Group(name, values)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if index < len(words) and words[index] == ";":
                        index += 1
                    group.attributes.append((name, ",".join(values)))
            else:
                raise ViewError(f"{path}: attribute {name} not followed by ':' or '('")

    name = words[index] if words else ""
    if name != "library":
        raise ViewError(f"{path}: does not start with a library group")
    index += 1
    library = Group("library", arguments())
    expect("{")
    body(library)
    expect("}")
    if index != len(words):
        raise ViewError(f"{path}: text after the library group")
    return library


def numbers(text):
    try:
        return [float(word) for word in re.split(r"[,\s]+", text.strip()) if word]
    except ValueError:
        return None


class Model:
    """A Liberty model flattened into named entries, tables resolved against their templates."""

    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        self.unit = TIME_UNITS.get(library.attribute("time_unit") or "")
        if self.unit is None:
            raise ViewError(f"{path}: time_unit {library.attribute('time_unit')} not known")
        self.templates = {group.arguments[0]: group for group in library.groups if group.kind == "lu_table_template"}
        self.entries = {}
        self.pins = []
        self.walk(library, (), "library")

    def add(self, key, value):
        if key in self.entries:
            raise ViewError(f"{self.path}: {' '.join(key)} appears twice")
        self.entries[key] = value

    def walk(self, group, key, subject):
        repeats = {}
        for name, value in group.attributes:
            repeats[name] = repeats.get(name, 0) + 1
            label = name if repeats[name] == 1 else f"{name}#{repeats[name]}"
            self.add(key + (label,), ("attribute", subject, value))
        seen = {}
        for child in group.groups:
            if child.kind == "lu_table_template":
                continue
            if child.attribute("values") is not None:
                self.add(key + (child.kind,), self.table(child, subject))
                continue
            if child.kind == "timing":
                arc = [child.attribute("related_pin") or "", child.attribute("timing_type") or "combinational"]
                extra = [f"{name}={child.attribute(name)}" for name in ("timing_sense", "sdf_cond", "when")
                         if child.attribute(name) is not None]
                label = "/".join(arc) + ("[" + " ".join(extra) + "]" if extra else "")
                seen[label] = seen.get(label, 0) + 1
                if seen[label] > 1:
                    label += f"#{seen[label]}"
                self.walk(child, key + ("timing " + label,), subject + "/" + "/".join(arc))
                continue
            name = child.arguments[0] if child.arguments else ""
            if child.kind in ("pin", "bus"):
                if child.kind == "pin":
                    self.pins.append(name)
                self.walk(child, key + (f"{child.kind} {name}",), name)
            elif child.kind == "cell":
                self.walk(child, key + (f"cell {name}",), "cell")
            else:
                self.walk(child, key + (f"{child.kind} {name}",), subject if subject != "library" else f"library {child.kind}")

    def table(self, group, subject):
        template = self.templates.get(group.arguments[0]) if group.arguments else None
        axes = []
        for number in (1, 2, 3):
            index = group.attribute(f"index_{number}")
            if index is None and template is not None:
                index = template.attribute(f"index_{number}")
            if index is None:
                break
            variable = template.attribute(f"variable_{number}") if template is not None else None
            values = numbers(index)
            if values is None:
                raise ViewError(f"{self.path}: index_{number} of {group.kind} under {subject} not read")
            axes.append((variable or "", values))
        values = numbers(group.attribute("values"))
        if values is None:
            raise ViewError(f"{self.path}: values of {group.kind} under {subject} not read")
        expected = 1
        for variable, index in axes:
            expected *= len(index)
        if len(values) != expected:
            raise ViewError(f"{self.path}: {group.kind} under {subject} has {len(values)} values for a "
                            f"{'x'.join(str(len(index)) for variable, index in axes) or 'scalar'} table")
        return ("table", subject, axes, values)


# comparison

class Difference:
    def __init__(self, model, key, subject, what, before, after, limit):
        self.model = model
        self.key = key
        self.subject = subject
        self.what = what
        self.before = before
        self.after = after
        self.limit = limit
        self.reason = None

    def excess(self):
        if self.limit is None or self.before is None or self.after is None:
            return float("inf")
        return abs(self.after - self.before) / self.limit

    def within(self):
        return self.excess() <= 1.0


def time_limit(value, unit):
    return max(TIME_PS / unit, SHARE * abs(value))


def compare_models(name, before, after, differences, counts):
    if before.pins != after.pins:
        moved = next(i for i, (a, b) in enumerate(zip(before.pins + [""], after.pins + [""])) if a != b)
        differences.append(Difference(name, ("pin order",), "pin order", f"pin order differs from position {moved}",
                                      None, None, None))
    groups = [{key[:length] for key in model.entries for length in range(1, len(key))} for model in (before, after)]
    absent = set()
    for key in sorted(set(before.entries) | set(after.entries)):
        old = before.entries.get(key)
        new = after.entries.get(key)
        label = " ".join(part for part in key if not part.startswith("cell "))
        if old is None or new is None:
            # a missing group is named once, at its outermost level
            other = groups[0] if old is None else groups[1]
            length = next((length for length in range(1, len(key)) if key[:length] not in other), len(key))
            if key[:length] in absent:
                continue
            absent.add(key[:length])
            label = " ".join(part for part in key[:length] if not part.startswith("cell "))
            differences.append(Difference(name, key, (old or new)[1], f"{label}: only in {LABELS[1] if old is None else LABELS[0]}",
                                          None, None, None))
            continue
        subject = old[1]
        if old[0] != new[0]:
            differences.append(Difference(name, key, subject, f"{label}: table against attribute", None, None, None))
        elif old[0] == "attribute":
            counts["attributes"] += 1
            if old[2] == new[2]:
                continue
            first, second = numbers(old[2]), numbers(new[2])
            if first and second and len(first) == len(second):
                for position, (a, b) in enumerate(zip(first, second)):
                    if a != b:
                        suffix = f"[{position}]" if len(first) > 1 else ""
                        differences.append(Difference(name, key, subject, label + suffix, a, b,
                                                      max(SHARE * abs(a), 1e-9)))
            else:
                differences.append(Difference(name, key, subject, f"{label}: '{old[2]}' against '{new[2]}'",
                                              None, None, None))
        else:
            old_axes, new_axes = old[2], new[2]
            if [variable for variable, index in old_axes] != [variable for variable, index in new_axes] or \
                    [len(index) for variable, index in old_axes] != [len(index) for variable, index in new_axes]:
                differences.append(Difference(name, key, subject, f"{label}: table axes differ", None, None, None))
                continue
            for number, ((variable, first), (_, second)) in enumerate(zip(old_axes, new_axes), 1):
                for position, (a, b) in enumerate(zip(first, second)):
                    counts["index entries"] += 1
                    if a != b:
                        limit = time_limit(a, before.unit) if "transition" in variable else max(SHARE * abs(a), 1e-9)
                        differences.append(Difference(name, key, subject, f"{label} index_{number}[{position}]",
                                                      a, b, limit))
            columns = len(old_axes[1][1]) if len(old_axes) > 1 else 1
            for position, (a, b) in enumerate(zip(old[3], new[3])):
                counts["table entries"] += 1
                if a != b:
                    place = f"({position // columns},{position % columns})" if len(old_axes) > 1 else f"({position})"
                    differences.append(Difference(name, key, subject, f"{label} {place}", a, b,
                                                  time_limit(a, before.unit)))


# allowances

def read_allowances(path):
    allowances = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) < 2 or len(fields[1].strip()) < 3:
            raise ViewError(f"{path}:{number}: a pin or arc must be followed by its reason: {line}")
        pattern = re.escape(fields[0]).replace(r"\*", "[^/]*")
        allowances.append({"text": fields[0], "pattern": re.compile(pattern + "(/.*)?"), "reason": fields[1].strip(),
                           "used": 0, "line": number})
    return allowances


def allow(differences, allowances):
    for difference in differences:
        if difference.within():
            continue
        for allowance in allowances:
            if allowance["pattern"].fullmatch(difference.subject):
                difference.reason = allowance["reason"]
                allowance["used"] += 1
                break


# abstract and pins

def lef_sections(lines):
    """Lines of each pin and of each obstruction layer, and the rest, in the order written."""
    sections, name = {}, "header"
    for number, line in lines:
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            name = f"pin {words[1]}"
        elif words[:1] == ["OBS"]:
            name = "obstruction"
        elif name.startswith("obstruction") and words[:1] == ["LAYER"]:
            name = f"obstruction {words[1]}"
        sections.setdefault(name, []).append(line.strip())
        if words[:1] == ["END"] and (name.startswith("pin") and words[1:] == [name.split()[1]]
                                     or name.startswith("obstruction") and len(words) == 1):
            name = "macro"
    return sections


def compare_lef(before, after, failures, notes, new_layout=False):
    first, second = pathlib.Path(before).read_bytes(), pathlib.Path(after).read_bytes()
    if first == second:
        notes.append(f"LEF: identical ({len(first)} bytes)")
        return
    lines = [[(number, line) for number, line in enumerate(data.decode(errors="replace").splitlines(), 1)
              if not line.startswith(LEF_STAMP)] for data in (first, second)]
    if [line for number, line in lines[0]] == [line for number, line in lines[1]]:
        notes.append(f"LEF: identical apart from the '{LEF_STAMP}' comment line")
        return
    first_difference = None
    for (number, a), (_, b) in zip(lines[0] + [(0, "")] * len(lines[1]), lines[1] + [(0, "")] * len(lines[0])):
        if a != b:
            first_difference = f"LEF: first difference at line {number}: {LABELS[0]} '{a.strip()}', {LABELS[1]} '{b.strip()}'"
            break

    # where the abstracts differ, by section, as lines found in one and not the other
    # A new layout may change its obstructions, but never its size, header or pins.
    old, new = lef_sections(lines[0]), lef_sections(lines[1])
    differing = []
    for name in sorted(set(old) | set(new)):
        first_lines, second_lines = Counter(old.get(name, [])), Counter(new.get(name, []))
        found = notes if new_layout and name.startswith("obstruction") else failures
        if first_lines == second_lines:
            if old.get(name) != new.get(name):
                found.append(f"LEF {name}: same lines in another order")
                differing.append(found)
            continue
        differing.append(found)
        found.append(f"LEF {name}: {sum((first_lines - second_lines).values())} lines only in {LABELS[0]}, "
                        f"{sum((second_lines - first_lines).values())} only in {LABELS[1]}")
        if name.startswith("obstruction "):
            covered_area(name, old.get(name, []), new.get(name, []), found)
    if any(found is failures for found in differing):
        failures.append(first_difference)
    elif differing:
        notes.append("LEF: size, header and every pin identical, obstructions differ")


def covered_area(name, old_lines, new_lines, failures):
    """Where two abstracts' obstructions on a layer differ, the area that each covers and the other does not.

    Shapes covered only by the later abstract need it at the top; shapes only in the earlier one leave that one valid.
    """
    try:
        import klayout.db as kdb
    except ImportError:
        failures.append(f"LEF {name}: areas not measured, the klayout module is missing")
        return
    regions = []
    for lines in (old_lines, new_lines):
        region = kdb.Region()
        for line in lines:
            words = line.split()
            if words[:1] == ["RECT"]:
                region.insert(kdb.Box(*(round(float(value) * 1000) for value in words[1:5])))
        regions.append(region.merged())
    only_old = (regions[0] - regions[1]).area() / 1e6
    only_new = (regions[1] - regions[0]).area() / 1e6
    failures.append(f"LEF {name}: {only_old:.4f} um2 covered only by {LABELS[0]}, {only_new:.4f} um2 only by {LABELS[1]}")


def compare_pins(before, after, failures, notes):
    first, second = pathlib.Path(before).read_text().splitlines(), pathlib.Path(after).read_text().splitlines()
    if first == second:
        notes.append(f"pins: identical ({len(first)} pins in the same order and places)")
        return
    for number, (a, b) in enumerate(zip(first, second), 1):
        if a != b:
            failures.append(f"pins line {number}: {LABELS[0]} '{a}', {LABELS[1]} '{b}'")
            break
    failures.append(f"pins: differ ({len(first)} lines in {LABELS[0]}, {len(second)} in {LABELS[1]})")


# the layout's own port timing, which check-views writes beside the views, summed up by interface

INTERFACES = ("west_a", "west_b", "east_a", "east_b", "east_supply", "cfg_ack", "cfg_rdata", "cfg", "scan_out", "scan",
              "rst")


def port_timing(path):
    figures = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 3 and words[0] == "period":
            figures[("period", words[1])] = float(words[2])
        elif len(words) == 4 and words[0] in ("setup", "hold", "output_max", "output_min"):
            figures[(words[0], words[1], words[2])] = float(words[3])
        else:
            raise ViewError(f"{path}:{number}: unread line: {line}")
    return figures


def compare_port_timing(before, after, models, notes):
    """Each port figure's change by model, kind and interface; the figures are the layout's own, as the models give them."""
    print(f"{'model':<10} {'figure':<11} {'ports':<12} {'count':>5} {'least':>9} {'most':>9} {'mean':>9}")
    for model in models:
        first = port_timing(before / "work" / f"layout_{model}.txt")
        second = port_timing(after / "work" / f"layout_{model}.txt")
        for key in sorted(set(first) ^ set(second)):
            notes.append(f"{model}: {' '.join(key)} only in {LABELS[0] if key in first else LABELS[1]}")
        changes = {}
        for key in sorted(set(first) & set(second)):
            if key[0] == "period":
                print(f"{model:<10} {'period':<11} {key[1]:<12} {1:>5} {first[key]:>9.1f} {second[key]:>9.1f}")
                continue
            interface = next((name for name in INTERFACES if key[1].startswith(name)), key[1])
            changes.setdefault((key[0], interface), []).append(second[key] - first[key])
        for (kind, interface), values in sorted(changes.items()):
            print(f"{model:<10} {kind:<11} {interface:<12} {len(values):>5} {min(values):>+9.1f} {max(values):>+9.1f} "
                  f"{sum(values) / len(values):>+9.1f}")


def show(value):
    return "-" if value is None else f"{value:.4g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="views of the earlier release")
    parser.add_argument("--after", required=True, help="views of the later release")
    parser.add_argument("--design", default="colfax_dpd")
    parser.add_argument("--models", nargs="+", default=list(MODELS))
    parser.add_argument("--allowances", help="pins or arcs allowed to change, each with its reason")
    parser.add_argument("--shown", type=int, default=SHOWN, help="rows of the table of largest differences")
    parser.add_argument("--labels", nargs=2, default=list(LABELS), help="names of the two releases")
    parser.add_argument("--new-layout", action="store_true",
                        help="the later views come from a new layout, so the abstract's obstructions may differ")
    parser.add_argument("--port-timing", action="store_true",
                        help="also tabulate the change of the layouts' own port timing by interface (ps; periods as read)")
    args = parser.parse_args()
    LABELS[:] = args.labels

    failures, notes = [], []
    before, after = pathlib.Path(args.before), pathlib.Path(args.after)
    compare_lef(before / f"{args.design}.lef", after / f"{args.design}.lef", failures, notes, args.new_layout)
    compare_pins(before / f"{args.design}.pins", after / f"{args.design}.pins", failures, notes)

    if args.port_timing:
        compare_port_timing(before, after, args.models, notes)

    allowances = read_allowances(args.allowances) if args.allowances else []
    differences = []
    counts = {"attributes": 0, "index entries": 0, "table entries": 0}
    for name in args.models:
        first = Model(before / f"{args.design}_{name}.lib")
        second = Model(after / f"{args.design}_{name}.lib")
        if first.unit != second.unit:
            failures.append(f"{name}: time unit differs")
        if not first.pins:
            failures.append(f"{name}: no pins read")
        compare_models(name, first, second, differences, counts)
    allow(differences, allowances)
    notes.append(f"Liberty: {len(args.models)} models, {counts['table entries']} table entries, "
                 f"{counts['index entries']} index entries and {counts['attributes']} attributes compared")

    changed = [difference for difference in differences if not difference.within()]
    refused = [difference for difference in changed if difference.reason is None]
    allowed = [difference for difference in changed if difference.reason is not None]
    within = [difference for difference in differences if difference.within()]
    notes.append(f"Liberty: {len(within)} values differ within {SHARE:.0%} or {TIME_PS} ps, {len(allowed)} beyond "
                 f"it by allowance, {len(refused)} beyond it without one")

    # the largest changes of value first, then the entries that the two models do not share
    numeric = [difference for difference in differences if difference.limit is not None]
    ranked = sorted(numeric, key=lambda d: (-d.excess(), d.model, d.what))[:args.shown]
    if ranked:
        print(f"{'model':<10} {'entry':<80} {LABELS[0]:>10} {LABELS[1]:>10} {'change':>10} {'limit':>8}  verdict")
        for difference in ranked:
            verdict = "within" if difference.within() else ("allowed: " + difference.reason if difference.reason else "FAIL")
            print(f"{difference.model:<10} {difference.what[:80]:<80} {show(difference.before):>10} "
                  f"{show(difference.after):>10} {show(difference.after - difference.before):>10} "
                  f"{show(difference.limit):>8}  {verdict}")
    structural = [difference for difference in differences if difference.limit is None]
    for difference in structural[:args.shown]:
        verdict = "allowed: " + difference.reason if difference.reason else "FAIL"
        print(f"{difference.model:<10} {difference.what}  {verdict}")
    if len(structural) > args.shown:
        print(f"and {len(structural) - args.shown} more entries not shared by both models")
    for allowance in allowances:
        if not allowance["used"]:
            notes.append(f"allowance line {allowance['line']} ({allowance['text']}) matched no difference")
    failures += [f"{d.model}: {d.what}" for d in refused[:10]]
    if len(refused) > 10:
        failures.append(f"and {len(refused) - 10} more Liberty differences without an allowance")

    for note in notes:
        print(note)
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"compare_views: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    try:
        main()
    except (OSError, ViewError, UnicodeDecodeError) as error:
        print(f"FAIL {error}")
        print("compare_views: FAIL")
        sys.exit(1)
