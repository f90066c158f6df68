#!/usr/bin/env python3
"""Registers of the RTL as testbench code, read from the files of design.json.

usage: rtl_registers.py list ROOT OUT.txt
       rtl_registers.py resets LIST.txt ROOT OUT.svh
       rtl_registers.py scramble ROOT INSTANCE OUT.svh
"""
import json
import re
import sys

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "always", "begin", "end",
    "if", "else", "case", "endcase", "default", "generate", "endgenerate", "for", "genvar", "localparam",
    "parameter", "posedge", "negedge", "integer", "signed", "function", "endfunction", "initial",
}
IDENT = r"[A-Za-z_][A-Za-z0-9_$]*"


class ReadError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def matching(text, start, opening, closing):
    """Index just past the bracket that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == opening:
            depth += 1
        elif text[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
    raise ReadError("unbalanced %s at offset %d" % (opening, start))


def block_end(text, start):
    """Index just past the 'end' that closes the 'begin' at start."""
    depth = 0
    for match in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return start + match.end()
    raise ReadError("unbalanced begin at offset %d" % start)


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def or_terms(expression):
    """Terms of a top-level OR, or the expression itself."""
    expression = expression.strip()
    while expression.startswith("(") and matching(expression, 0, "(", ")") == len(expression):
        expression = expression[1:-1].strip()
    terms, depth, current, index = [], 0, "", 0
    while index < len(expression):
        char = expression[index]
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "|" and depth == 0:
            terms.append(current.strip())
            current = ""
            index += 2 if expression[index:index + 2] == "||" else 1
            continue
        current += char
        index += 1
    terms.append(current.strip())
    return terms


class Module:
    def __init__(self, name, header, body):
        self.name = name
        self.body = body
        self.ports = {}
        self.registers = []
        self.assigns = {}
        self.instances = []
        self.reset_blocks = []
        self.localparams = {}
        self.generate_spans = [(m.start(), m.end()) for m in re.finditer(r"\bgenerate\b.*?\bendgenerate\b", body, re.S)]
        self.read_ports(header)
        self.read_body()

    def in_generate(self, offset):
        return any(start <= offset < end for start, end in self.generate_spans)

    def read_ports(self, header):
        direction = None
        for item in split_top(header):
            match = re.match(r"(input|output|inout)\b\s*(?:reg|wire)?\s*(?:signed)?\s*(\[[^\]]*\])?\s*(%s)$" % IDENT, item)
            if match:
                direction = match.group(1)
                self.ports[match.group(3)] = direction
                if re.match(r"output\s+reg\b", item):
                    self.registers.append(match.group(3))
            elif re.match(IDENT + "$", item) and direction:
                self.ports[item] = direction
            else:
                raise ReadError("%s: port '%s' not read" % (self.name, item))

    def read_body(self):
        body = self.body
        for match in re.finditer(r"\blocalparam\b\s*(?:\[[^\]]*\])?\s*(%s)\s*=\s*([^;,]+)" % IDENT, body):
            self.localparams[match.group(1)] = match.group(2).strip()
        for match in re.finditer(r"\breg\b\s*(?:signed)?\s*(\[[^\]]*\])?\s*([^;]+);", body):
            for name in split_top(match.group(2)):
                if not re.match(IDENT + "$", name):
                    raise ReadError("%s: register declaration '%s' not read" % (self.name, name))
                self.registers.append(name)
        for match in re.finditer(r"\bassign\s+(%s)\s*=\s*([^;]+);" % IDENT, body):
            self.assigns[match.group(1)] = match.group(2)
        for match in re.finditer(r"\bwire\b\s*(?:signed)?\s*(?:\[[^\]]*\])?\s*(%s)\s*=\s*([^;]+);" % IDENT, body):
            self.assigns[match.group(1)] = match.group(2)
        for match in re.finditer(r"\b(%s)\s*(#\s*\()?" % IDENT, body):
            kind = match.group(1)
            if kind in KEYWORDS:
                continue
            position = match.end()
            if match.group(2):
                position = matching(body, match.end() - 1, "(", ")")
            named = re.compile(r"\s*(%s)\s*\(\s*\." % IDENT).match(body, position)
            if not named:
                continue
            open_paren = body.index("(", named.start(1))
            close_paren = matching(body, open_paren, "(", ")")
            connections = {}
            for item in split_top(body[open_paren + 1:close_paren - 1]):
                port = re.match(r"\.(%s)\s*\((.*)\)$" % IDENT, item, re.S)
                if not port:
                    raise ReadError("%s: connection '%s' of %s not read" % (self.name, item, named.group(1)))
                connections[port.group(1)] = port.group(2).strip()
            self.instances.append({"kind": kind, "name": named.group(1), "connections": connections,
                                   "generate": self.in_generate(match.start())})
        for match in re.finditer(r"\balways\s*@\s*\(\s*posedge\s+(%s)\s*\)\s*begin\b" % IDENT, body):
            start = match.end() - len("begin")
            block = body[start:block_end(body, start)]
            branch = re.match(r"begin\s*if\s*\(", block)
            if not branch:
                continue
            cond_end = matching(block, branch.end() - 1, "(", ")")
            condition = block[branch.end():cond_end - 1].strip()
            rest = block[cond_end:].lstrip()
            if rest.startswith("begin"):
                statements = rest[:block_end(rest, 0)][len("begin"):-len("end")]
            else:
                statements = rest[:rest.index(";") + 1]
            self.reset_blocks.append({"clock": match.group(1), "condition": condition, "statements": statements,
                                      "generate": self.in_generate(match.start())})


def read_design(root):
    design = json.load(open("%s/design.json" % root))
    modules = {}
    for path in design["files"]:
        text = strip_comments(open("%s/%s" % (root, path)).read())
        for match in re.finditer(r"\bmodule\s+(%s)\s*(#\s*\()?" % IDENT, text):
            position = match.end()
            if match.group(2):
                position = matching(text, match.end() - 1, "(", ")")
            open_paren = text.index("(", position)
            close_paren = matching(text, open_paren, "(", ")")
            end = text.index("endmodule", close_paren)
            modules[match.group(1)] = Module(match.group(1), text[open_paren + 1:close_paren - 1], text[close_paren:end])
    if design["top"] not in modules:
        raise ReadError("top %s not found" % design["top"])
    return design["top"], modules


def elaborate(top, modules):
    """Instance path -> module, and each path's parent with its connections."""
    paths = {"": modules[top]}
    parents = {}
    looped = []
    pending = [""]
    while pending:
        path = pending.pop()
        for instance in paths[path].instances:
            if instance["kind"] not in modules:
                continue
            child = instance["name"] if not path else path + "." + instance["name"]
            if instance["generate"]:
                looped.append((path, instance))
                continue
            paths[child] = modules[instance["kind"]]
            parents[child] = (path, instance)
            pending.append(child)
    return paths, parents, looped


def subtree_has_registers(modules, kind):
    module = modules[kind]
    if module.registers:
        return True
    return any(subtree_has_registers(modules, i["kind"]) for i in module.instances if i["kind"] in modules)


class Resolver:
    """Follows a net through ports, instance outputs and OR assignments to reset synchronizers."""

    def __init__(self, paths, parents, modules):
        self.paths = paths
        self.parents = parents
        self.modules = modules
        self.seen = {}

    def resolve(self, path, name, depth=0):
        key = (path, name)
        if key in self.seen:
            return self.seen[key]
        if depth > 40:
            raise ReadError("net %s in %s not followed" % (name, path or "top"))
        self.seen[key] = set()
        module = self.paths[path]
        found = set()
        if module.ports.get(name) == "input":
            if path in self.parents:
                parent, instance = self.parents[path]
                found = self.expression(parent, instance["connections"].get(name, ""), depth)
        else:
            for instance in module.instances:
                if instance["kind"] not in self.modules or instance["generate"]:
                    continue
                child = self.modules[instance["kind"]]
                for port, net in instance["connections"].items():
                    if net != name or child.ports.get(port) != "output":
                        continue
                    child_path = instance["name"] if not path else path + "." + instance["name"]
                    if instance["kind"] == "reset_sync" and port == "rst":
                        found.add(child_path)
                    else:
                        found |= self.resolve(child_path, port, depth + 1)
            if name in module.assigns:
                found |= self.expression(path, module.assigns[name], depth)
        self.seen[key] = found
        return found

    def expression(self, path, expression, depth):
        found = set()
        for term in or_terms(expression):
            if re.match(IDENT + "$", term):
                found |= self.resolve(path, term, depth + 1)
        return found


def domain(paths, parents, sync_path):
    """Which reset the testbench expects a synchronizer to carry."""
    parent, instance = parents[sync_path]
    if paths[parent].name == "clock_switch":
        return "controller"
    clock = instance["connections"].get("clk", "")
    if "cfg" in clock:
        return "cfg"
    if "datapath" in clock or "egress" in clock:
        return "core"
    raise ReadError("reset synchronizer %s on clock '%s' belongs to no known reset" % (sync_path, clock))


def reset_value(module, expression):
    expression = expression.strip()
    fill = re.match(r"\{[^{}]+\{\s*1'b([01])\s*\}\s*\}$", expression)
    if fill:
        return "'" + fill.group(1)
    if re.match(r"\d+'[bdhoBDHO][0-9a-fA-F_xXzZ]+$", expression) or re.match(r"\d+$", expression):
        return expression
    if expression in module.localparams:
        return reset_value(module, module.localparams[expression])
    return None


def prefixed(path, expression):
    scope = "dut." + path + "." if path else "dut."

    def replace(match):
        word = match.group(0)
        return word if word in KEYWORDS else scope + word
    return re.sub(r"(?<!['\w.])" + IDENT, replace, expression)


def branch_assignments(statements):
    """Assignments made on every pass through a reset branch, and the registers it assigns only under a condition."""
    fixed, held = [], set()

    def skip(position):
        while position < len(statements) and statements[position].isspace():
            position += 1
        return position

    def statement(position, conditional):
        position = skip(position)
        word = re.match(IDENT, statements[position:])
        word = word.group(0) if word else ""
        if word == "begin":
            position += len("begin")
            while not re.match(r"end\b", statements[skip(position):]):
                if skip(position) >= len(statements):
                    raise ReadError("unbalanced begin in a reset branch")
                position = statement(position, conditional)
            return skip(position) + len("end")
        if word == "if":
            open_paren = statements.index("(", position)
            position = statement(matching(statements, open_paren, "(", ")"), True)
            if re.match(r"else\b", statements[skip(position):]):
                position = statement(skip(position) + len("else"), True)
            return position
        if word in ("case", "for", "while", "repeat"):
            raise ReadError("a reset branch holds '%s'" % word)
        end = statements.index(";", position)
        assignment = re.match(r"(%s)\s*(\[[^\]]*\])?\s*<=\s*(.+)$" % IDENT, statements[position:end].strip(), re.S)
        if not assignment:
            raise ReadError("statement '%s' of a reset branch not read" % statements[position:end].strip())
        if conditional:
            held.add(assignment.group(1))
        else:
            fixed.append(assignment.groups())
        return end + 1

    position = 0
    while skip(position) < len(statements):
        position = statement(position, False)
    both = held & {name for name, select, value in fixed}
    if both:
        raise ReadError("%s assigned both always and under a condition in a reset branch" % " ".join(sorted(both)))
    return fixed, held


def port_reaches_reset_branch(modules, kind, port, depth=0):
    """Whether a port of a module is read in a reset condition of it, or of an instance below it."""
    if kind not in modules or depth > 16:
        return kind in modules
    module = modules[kind]
    word = re.compile(r"\b%s\b" % re.escape(port))
    for block in module.reset_blocks:
        if word.search(block["condition"]):
            return True
    names = {port}
    for name, expression in module.assigns.items():
        if word.search(expression):
            names.add(name)
    for instance in module.instances:
        for inner_port, net in instance["connections"].items():
            if any(re.search(r"\b%s\b" % re.escape(name), net) for name in names):
                if port_reaches_reset_branch(modules, instance["kind"], inner_port, depth + 1):
                    return True
    for name in names - {port}:
        named = re.compile(r"\b%s\b" % re.escape(name))
        if any(named.search(block["condition"]) for block in module.reset_blocks):
            return True
    return False


def reset_registers(root):
    top, modules = read_design(root)
    paths, parents, looped = elaborate(top, modules)
    resolver = Resolver(paths, parents, modules)

    # Instances inside generate loops are not expanded, so no reset that they receive may reach a reset
    # branch. A reset that only opens a clock gate, say, is allowed.
    for path, instance in looped:
        if not subtree_has_registers(modules, instance["kind"]):
            continue
        for port, net in instance["connections"].items():
            if resolver.expression(path, net, 0) and port_reaches_reset_branch(modules, instance["kind"], port):
                raise ReadError("%s in a generate loop of %s gets a reset on %s, which this reader does not expand"
                                % (instance["name"], path or "the top", port))

    registers = []
    for path in sorted(paths):
        module = paths[path]
        for block in module.reset_blocks:
            syncs = set()
            for term in or_terms(block["condition"]):
                if re.match(IDENT + "$", term):
                    syncs |= resolver.resolve(path, term)
            if not syncs:
                continue
            if block["generate"]:
                raise ReadError("%s: a reset branch inside a generate loop is not read" % module.name)
            domains = {domain(paths, parents, sync) for sync in syncs}
            if len(domains) != 1:
                raise ReadError("%s: condition '%s' mixes resets %s" % (path, block["condition"], sorted(domains)))
            reset = domains.pop()
            # A register assigned only under a condition in its reset branch has no reset value and is left out.
            try:
                assignments, held = branch_assignments(block["statements"])
            except (ReadError, ValueError) as error:
                raise ReadError("%s: reset branch under '%s': %s" % (path, block["condition"], error))
            for name in sorted(held):
                print("reset held: %s (assigned only under a condition while '%s')"
                      % (path + "." + name if path else name, block["condition"]))
            if not assignments:
                raise ReadError("%s: reset branch under '%s' assigns nothing" % (path, block["condition"]))
            for name, select, value in assignments:
                if select:
                    raise ReadError("%s: reset of part of %s is not read" % (path, name))
                registers.append({
                    "path": path + "." + name if path else name,
                    "scope": path,
                    "name": name,
                    "clock": block["clock"],
                    "condition": block["condition"],
                    "value": reset_value(module, value) or "-",
                    "text": value.strip(),
                    "domain": reset,
                })
    return registers


FIELDS = ("path", "domain", "clock", "condition", "text", "value")


def write_list(root, out):
    registers = reset_registers(root)
    lines = ["\t".join(register[field] for field in FIELDS) for register in registers]
    open(out, "w").write("\n".join(lines) + "\n")
    print("reset list: %d registers written to %s" % (len(registers), out))


def read_list(path):
    registers = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(FIELDS):
            raise ReadError("%s:%d: %d fields, %d expected" % (path, number, len(fields), len(FIELDS)))
        register = dict(zip(FIELDS, fields))
        register["scope"] = register["path"].rpartition(".")[0]
        registers.append(register)
    if not registers:
        raise ReadError("%s lists no register" % path)
    return registers


def compare_lists(reference, current):
    """Differences between the committed list and the RTL's reset branches."""
    listed = {register["path"]: register for register in reference}
    found = {register["path"]: register for register in current}
    differences = []
    for path, register in listed.items():
        if path not in found:
            differences.append("reset lost: %s (%s under '%s')" % (path, register["text"], register["condition"]))
        elif any(found[path][field] != register[field] for field in FIELDS):
            differences.append("reset changed: %s, listed %s under '%s', RTL %s under '%s'"
                               % (path, register["text"], register["condition"], found[path]["text"],
                                  found[path]["condition"]))
    for path, register in found.items():
        if path not in listed:
            differences.append("reset not listed: %s (%s under '%s')" % (path, register["text"], register["condition"]))
    return differences


def write_resets(list_path, root, out):
    # the committed list decides what is checked, so a reset lost in the RTL keeps its check
    registers = read_list(list_path)
    differences = compare_lists(registers, reset_registers(root))
    lines = ["localparam int RESET_REGISTERS = %d;" % len(registers), ""]
    for number, register in enumerate(registers):
        target = "dut." + register["path"]
        if register["value"] == "-":
            miss = "^(%s) === 1'bx" % target
        else:
            miss = "%s !== %s" % (target, register["value"])
        lines.append("function automatic bit reset_differs_%d(); return %s; endfunction" % (number, miss))
    lines.append("")

    # one watcher a clock and condition: after an edge that took the reset branch, a constant
    # value must hold; a value taken from another register is checked only in the windows
    groups = {}
    for number, register in enumerate(registers):
        if register["value"] == "-":
            continue
        groups.setdefault((register["scope"], register["clock"], register["condition"]), []).append(number)
    for (scope, clock, condition), numbers in groups.items():
        lines.append("always @(posedge %s) begin" % prefixed(scope, clock))
        lines.append("  if ((%s) === 1'b1) begin" % prefixed(scope, condition))
        lines.append("    #(RESET_SETTLE);")
        for number in numbers:
            register = registers[number]
            lines.append("    if (reset_differs_%d()) reset_miss(\"%s\", \"%s\", %s, \"after its reset edge\");"
                         % (number, register["path"], register["text"], "dut." + register["path"]))
            lines.append("    reset_edges_checked++;")
        lines.append("  end")
        lines.append("end")
        lines.append("")

    # every register of one reset, at a time when the specification has that reset asserted
    for name in ("controller", "cfg", "core"):
        lines.append("task automatic check_%s_registers();" % name)
        for number, register in enumerate(registers):
            if register["domain"] != name:
                continue
            lines.append("  if (reset_differs_%d()) reset_miss(\"%s\", \"%s\", %s, \"while the %s reset is due\");"
                         % (number, register["path"], register["text"], "dut." + register["path"], name))
        lines.append("  %s_registers_checked += %d;"
                     % (name, sum(1 for register in registers if register["domain"] == name)))
        lines.append("endtask")
        lines.append("")
    open(out, "w").write("\n".join(lines))
    counts = {name: sum(1 for r in registers if r["domain"] == name) for name in ("controller", "cfg", "core")}
    print("reset registers: %d (controller %d, cfg %d, core %d)"
          % (len(registers), counts["controller"], counts["cfg"], counts["core"]))
    if not all(counts.values()):
        raise ReadError("a reset domain has no register")
    for difference in differences:
        print(difference)
    if differences:
        print("reset list: %d differences from the RTL; refresh %s after review" % (len(differences), list_path))
        sys.exit(3)


def write_scramble(root, instance, out):
    top, modules = read_design(root)
    paths, parents, looped = elaborate(top, modules)
    if instance not in paths:
        raise ReadError("instance %s not found" % instance)
    targets = []
    for path in sorted(paths):
        if path == instance or path.startswith(instance + "."):
            targets += ["dut.%s.%s" % (path, name) for name in paths[path].registers]
    lines = ["localparam int SCRAMBLED_REGISTERS = %d;" % len(targets), "", "task automatic scramble_registers();"]
    for target in targets:
        lines.append("  force %s = $urandom;" % target)
    lines.append("  #0;")
    for target in targets:
        lines.append("  release %s;" % target)
    lines.append("endtask")
    open(out, "w").write("\n".join(lines) + "\n")
    print("scrambled registers under %s: %d" % (instance, len(targets)))
    if not targets:
        raise ReadError("no register under %s" % instance)


def main():
    try:
        if len(sys.argv) == 4 and sys.argv[1] == "list":
            write_list(sys.argv[2], sys.argv[3])
        elif len(sys.argv) == 5 and sys.argv[1] == "resets":
            write_resets(sys.argv[2], sys.argv[3], sys.argv[4])
        elif len(sys.argv) == 5 and sys.argv[1] == "scramble":
            write_scramble(sys.argv[2], sys.argv[3], sys.argv[4])
        else:
            sys.exit(__doc__)
    except (ReadError, OSError, KeyError, ValueError) as error:
        sys.exit("rtl_registers.py: %s" % error)


if __name__ == "__main__":
    main()
