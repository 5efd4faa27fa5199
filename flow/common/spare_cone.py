import argparse
import gzip
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL_SUFFIX = "_ASAP7_75t_L"


class PatchError(Exception):
    pass


# tcl lists

def tcl_split(text):
    words = []
    index = 0
    size = len(text)
    while True:
        while index < size and text[index].isspace():
            index += 1
        if index >= size:
            return words
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < size and depth:
                if text[index] == "\\":
                    index += 2
                    continue
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            if depth:
                raise PatchError(f"unbalanced braces in: {text}")
            words.append(text[start:index - 1])
        elif text[index] == '"':
            index += 1
            word = []
            while index < size and text[index] != '"':
                if text[index] == "\\" and index + 1 < size:
                    index += 1
                word.append(text[index])
                index += 1
            if index >= size:
                raise PatchError(f"unclosed quote in: {text}")
            index += 1
            words.append("".join(word))
        else:
            word = []
            while index < size and not text[index].isspace():
                if text[index] == "\\" and index + 1 < size:
                    index += 1
                word.append(text[index])
                index += 1
            words.append("".join(word))


def tcl_word(word):
    if word and not re.search(r'[\s{}\[\]$\\";]', word):
        return word
    depth = 0
    for character in word:
        depth += {"{": 1, "}": -1}.get(character, 0)
        if depth < 0:
            break
    if depth == 0 and not word.endswith("\\"):
        return "{" + word + "}"
    return "".join("\\" + c if c in '{}[]$\\"; ' else c for c in word)


def tcl_line(words):
    return " ".join(tcl_word(word) for word in words)


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False
        self.dont_use = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


LIBERTY_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{'
    r'|\b(direction|function|dont_use)\s*:\s*("[^"]*"|[^;\s]+)\s*;'
    r'|([{}])',
    re.S,
)


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        stack = []
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            group, name, attribute, value, brace = match.groups()
            if group:
                stack.append(group)
                if group == "cell" and len(stack) == 2:
                    # of two cells with one name the first counts
                    cell = Cell(name)
                    if name not in cells:
                        cells[name] = cell
                elif group == "pin" and cell is not None and len(stack) == 3:
                    pin = name
                elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                    cell.sequential = True
            elif attribute:
                value = value.strip('"')
                if cell is None:
                    continue
                if attribute == "dont_use" and len(stack) == 2:
                    cell.dont_use = value == "true"
                elif pin is not None and len(stack) == 3:
                    if attribute == "direction":
                        cell.directions[pin] = value
                    elif attribute == "function":
                        cell.functions[pin] = value
            elif brace == "{":
                stack.append("")
            elif brace == "}":
                if not stack:
                    raise PatchError(f"{path}: unbalanced brace")
                closed = stack.pop()
                if closed == "pin" and len(stack) == 2:
                    pin = None
                elif closed == "cell" and len(stack) == 1:
                    cell = None
        if stack:
            raise PatchError(f"{path}: {len(stack)} groups left open")
    if not cells:
        raise PatchError("no cell in the Liberty files")
    return cells


# liberty functions to verilog

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def function_tokens(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol:
            if symbol not in "!'*&+|^()":
                raise PatchError(f"unknown operator {symbol!r} in function {text!r}")
            tokens.append(("op", symbol))
    return tokens


def function_verilog(text, pins):
    tokens = function_tokens(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def parse_or():
        terms = [parse_and()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and():
        factors = [parse_xor()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                factors.append(parse_xor())
            elif token[0] in ("name", "const") or token in (("op", "("), ("op", "!")):
                factors.append(parse_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor():
        factors = [parse_not()]
        while peek() == ("op", "^"):
            take()
            factors.append(parse_not())
        return factors[0] if len(factors) == 1 else "(" + " ^ ".join(factors) + ")"

    def parse_not():
        if peek() == ("op", "!"):
            take()
            return "(~" + parse_not() + ")"
        value = parse_primary()
        while peek() == ("op", "'"):
            take()
            value = "(~" + value + ")"
        return value

    def parse_primary():
        kind, value = take()
        if kind == "name":
            if value not in pins:
                raise PatchError(f"function {text!r} names pin {value}, which is not connected")
            return pins[value]
        if kind == "const":
            return "1'b" + value
        if (kind, value) == ("op", "("):
            inner = parse_or()
            if take() != ("op", ")"):
                raise PatchError(f"unbalanced parentheses in function {text!r}")
            return inner
        raise PatchError(f"unexpected {value!r} in function {text!r}")

    result = parse_or()
    if position != len(tokens):
        raise PatchError(f"trailing text in function {text!r}")
    return result


# verilog names

VERILOG_KEYWORDS = {
    "always", "and", "assign", "begin", "buf", "case", "default", "else", "end", "endcase", "endmodule",
    "for", "function", "if", "initial", "inout", "input", "integer", "module", "nand", "nor", "not",
    "or", "output", "reg", "supply0", "supply1", "tri", "wire", "xnor", "xor",
}


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) and name not in VERILOG_KEYWORDS:
        return name
    if re.search(r"\s", name):
        raise PatchError(f"net name with white space: {name!r}")
    return "\\" + name + " "


# patch

class Patch:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.additions = {}
        self.connections = defaultdict(dict)
        self.removals = set()
        self.rewires = []
        self.net_kinds = {}
        self.gates = {}
        self.drivers = {}
        self.port_nets = {}
        for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
            words = tcl_split(raw)
            self.lines.append((raw, words))
            if not words:
                continue
            kind = words[0]
            if kind == "add":
                self.additions[words[1]] = words[2]
            elif kind == "connect":
                self.connections[words[1]][words[2]] = words[3]
            elif kind == "remove":
                self.removals.add(words[1])
            elif kind == "rewire":
                self.rewires.append(words[1:])
            elif kind in ("port", "base", "new"):
                self.net_kinds[words[1]] = words
            elif kind == "gate":
                self.gates[words[1]] = (words[2], dict(zip(*[iter(tcl_split(words[3]))] * 2)))
            elif kind == "driver":
                self.drivers[words[1]] = (words[2], words[3])
            elif kind == "port_net":
                self.port_nets[words[1]] = words[2]
            else:
                raise PatchError(f"{path}:{number}: unknown patch line: {raw}")
        for name in self.connections:
            if name not in self.additions:
                raise PatchError(f"{path}: connect names {name}, which no add line adds")


class Cone:
    def __init__(self, patch, cells):
        self.patch = patch
        self.cells = cells
        self.logic = []
        self.flops = []
        for name, master in patch.additions.items():
            if master not in cells:
                raise PatchError(f"{patch.path}: {name} is a {master}, which no Liberty file holds")
            (self.flops if cells[master].sequential else self.logic).append(name)

        self.driven = {}
        self.read = defaultdict(list)
        for name in self.logic:
            cell = cells[self.patch.additions[name]]
            for pin, net in patch.connections[name].items():
                direction = cell.directions.get(pin)
                if direction == "output":
                    if net in self.driven:
                        raise PatchError(f"net {net} has two drivers, {self.driven[net][0]} and {name}")
                    self.driven[net] = (name, pin)
                elif direction == "input":
                    self.read[net].append((name, pin))
                else:
                    raise PatchError(f"{name}: pin {pin} of {cell.name} has no direction")

        flop_reads = set()
        for name in self.flops:
            cell = cells[self.patch.additions[name]]
            for pin, net in patch.connections[name].items():
                if cell.directions.get(pin) == "input":
                    flop_reads.add(net)
                elif cell.directions.get(pin) == "output" and net in self.driven:
                    raise PatchError(f"flop {name} drives {net}, which {self.driven[net][0]} drives too")

        rewired = {words[3] for words in patch.rewires}
        self.inputs = sorted(net for net in self.read if net not in self.driven)
        self.outputs = sorted(
            net for net in self.driven
            if net in flop_reads or net in rewired or patch.net_kinds.get(net, [""])[0] in ("base", "port")
        )
        outputs = set(self.outputs)
        self.wires = sorted(net for net in self.driven if net not in outputs and net in self.read)
        self.unread = sorted(net for net in self.driven if net not in outputs and net not in self.read)
        for net in self.inputs:
            if net not in patch.net_kinds:
                raise PatchError(f"cone input {net} has no port, base or new line in the patch")

    def write(self, path):
        lines = ["module spare_cone ("]
        ports = self.inputs + self.outputs
        lines.append(",\n".join("  " + verilog_name(net) for net in ports))
        lines.append(");")
        lines += [f"  input {verilog_name(net)};" for net in self.inputs]
        lines += [f"  output {verilog_name(net)};" for net in self.outputs]
        lines += [f"  wire {verilog_name(net)};" for net in self.wires + self.unread]
        lines.append("")
        for name in self.logic:
            cell = self.cells[self.patch.additions[name]]
            pins = {pin: verilog_name(net) for pin, net in self.patch.connections[name].items()}
            for pin in cell.outputs():
                if pin not in pins:
                    continue
                if pin not in cell.functions:
                    raise PatchError(f"{cell.name}: output {pin} has no function")
                lines.append(f"  assign {pins[pin]} = {function_verilog(cell.functions[pin], pins)};")
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")

    def write_cells(self, path):
        # the same cone in the patch's own cells, against which the functions
        # above are proved
        lines = ["module spare_cone ("]
        lines.append(",\n".join("  " + verilog_name(net) for net in self.inputs + self.outputs))
        lines.append(");")
        lines += [f"  input {verilog_name(net)};" for net in self.inputs]
        lines += [f"  output {verilog_name(net)};" for net in self.outputs]
        lines += [f"  wire {verilog_name(net)};" for net in self.wires + self.unread]
        lines.append("")
        for name in self.logic:
            pins = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in self.patch.connections[name].items())
            lines.append(f"  {self.patch.additions[name]} {verilog_name(name)} ({pins});")
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")

    def summary(self):
        return (f"{len(self.logic)} logic cells, {len(self.flops)} flops cut, {len(self.inputs)} inputs, "
                f"{len(self.outputs)} outputs, {len(self.wires)} inner nets, {len(self.unread)} unread")


# structural netlist of the spare synthesis

NETLIST_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)", re.S)


class Netlist:
    def __init__(self, path):
        tokens = []
        for match in NETLIST_TOKEN.finditer(Path(path).read_text()):
            escaped, name, number, symbol = match.groups()
            if escaped:
                tokens.append(("name", escaped[1:]))
            elif name:
                tokens.append(("name", name))
            elif number:
                tokens.append(("number", number))
            elif symbol:
                tokens.append(("symbol", symbol))
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []
        self.module = None
        position = 0

        def take():
            nonlocal position
            token = tokens[position]
            position += 1
            return token

        def expect(value):
            token = take()
            if token[1] != value:
                raise PatchError(f"{path}: expected {value!r}, found {token[1]!r}")

        def net():
            kind, value = take()
            if kind == "number":
                return "const:" + value
            if kind != "name":
                raise PatchError(f"{path}: expected a net, found {value!r}")
            if position < len(tokens) and tokens[position] == ("symbol", "["):
                take()
                index = take()[1]
                expect("]")
                return f"{value}[{index}]"
            return value

        while position < len(tokens):
            kind, value = take()
            if value == "module":
                self.module = take()[1]
                while take()[1] != ";":
                    pass
            elif value in ("input", "output", "wire"):
                names = []
                while True:
                    token = take()
                    if token[1] == ";":
                        break
                    if token[1] == "[":
                        raise PatchError(f"{path}: bus declarations are not expected in the spare netlist")
                    if token[0] == "name":
                        names.append(token[1])
                if value == "input":
                    self.inputs += names
                elif value == "output":
                    self.outputs += names
            elif value == "assign":
                left = net()
                expect("=")
                right = net()
                expect(";")
                self.assigns.append((left, right))
            elif value == "endmodule":
                break
            elif kind == "name":
                master = value
                instance = take()[1]
                expect("(")
                pins = {}
                while True:
                    token = take()
                    if token[1] == ")":
                        break
                    if token[1] == ",":
                        continue
                    if token[1] != ".":
                        raise PatchError(f"{path}: instance {instance} has connections by order")
                    pin = take()[1]
                    expect("(")
                    if tokens[position][1] == ")":
                        take()
                        continue
                    pins[pin] = net()
                    expect(")")
                expect(";")
                self.instances.append((instance, master, pins))
            elif value == "(" and kind == "symbol":
                raise PatchError(f"{path}: attribute or text that is not understood near token {position}")
            else:
                raise PatchError(f"{path}: unexpected {value!r}")
        if self.module is None:
            raise PatchError(f"{path}: no module")


# merge

def merge(patch, cone, netlist, cells, prefix, out):
    cone_inputs = set(cone.inputs)
    cone_outputs = set(cone.outputs)
    ports = set(netlist.inputs) | set(netlist.outputs)
    if set(netlist.inputs) - cone_inputs:
        raise PatchError(f"spare netlist inputs that the cone lacks: {sorted(set(netlist.inputs) - cone_inputs)[:5]}")
    if set(netlist.outputs) != cone_outputs:
        missing = sorted(cone_outputs - set(netlist.outputs))[:5]
        extra = sorted(set(netlist.outputs) - cone_outputs)[:5]
        raise PatchError(f"spare netlist outputs differ from the cone's: missing {missing}, extra {extra}")
    if netlist.assigns:
        raise PatchError(f"spare netlist joins nets without a cell: {netlist.assigns[:5]}")

    known = set(patch.net_kinds) | set(patch.drivers)
    for _, (_, pins) in patch.gates.items():
        known.update(pins.values())
    renamed = {}
    names = []
    lines = []
    driven = set()
    reads = set()
    for number, (instance, master, pins) in enumerate(netlist.instances, 1):
        if master not in cells:
            raise PatchError(f"spare netlist cell {instance} is a {master}, which no Liberty file holds")
        cell = cells[master]
        name = f"{prefix}{number}"
        if name in patch.additions or name in patch.gates:
            raise PatchError(f"cell name {name} is taken")
        names.append(name)
        lines.append(["add", name, master])
        for pin, net in pins.items():
            if net.startswith("const:"):
                raise PatchError(f"{instance}: pin {pin} is tied to a constant, not to a tie cell")
            if net not in ports:
                if net not in renamed:
                    renamed[net] = f"{prefix}net{len(renamed) + 1}"
                    if renamed[net] in known:
                        raise PatchError(f"net name {renamed[net]} is taken")
                net = renamed[net]
            direction = cell.directions.get(pin)
            if direction == "output":
                if net in driven:
                    raise PatchError(f"net {net} has two drivers in the spare netlist")
                driven.add(net)
            elif direction == "input":
                reads.add(net)
                if net in cone_inputs and net not in patch.net_kinds:
                    raise PatchError(f"cone input {net} is not in the patch")
            else:
                raise PatchError(f"{instance}: pin {pin} of {master} has no direction")
            lines.append(["connect", name, pin, net])
    undriven = sorted(cone_outputs - driven)
    if undriven:
        raise PatchError(f"cone outputs that no spare cell drives: {undriven[:5]} ({len(undriven)} in all)")
    for net in reads:
        if net not in driven and net not in cone_inputs:
            raise PatchError(f"spare netlist reads {net}, which nothing drives")

    logic = set(cone.logic)
    referenced = set(patch.port_nets)
    for raw, words in patch.lines:
        if words and words[0] == "connect" and words[1] not in logic:
            referenced.add(words[3])
        elif words and words[0] == "rewire":
            referenced.update(word for word in words[3:5] if word)
    referenced.update(word[3] for word in lines if word[0] == "connect")

    output = []
    placed = False
    dropped_nets = 0
    last_net_line = max(index for index, (_, words) in enumerate(patch.lines) if words and words[0] in ("port", "base", "new"))
    for index, (raw, words) in enumerate(patch.lines):
        if words and words[0] in ("add", "connect") and words[1] in logic:
            if not placed:
                output += [tcl_line(words) for words in lines]
                placed = True
            continue
        if words and words[0] == "new" and words[1] not in referenced:
            dropped_nets += 1
        else:
            output.append(raw)
        if index == last_net_line:
            output += [tcl_line(["new", net]) for net in sorted(renamed.values(), key=lambda net: int(net[len(prefix) + 3:]))]
    if not placed:
        raise PatchError("the patch adds no logic cell")
    Path(out).write_text("\n".join(output) + "\n")
    return len(names), len(renamed), dropped_nets


# the directed pool

SCAN_FLOP = "SDFHx1" + CELL_SUFFIX
SPARE_BUFFER = "BUFx2" + CELL_SUFFIX
COLUMNS = 16
COST_REGISTER = re.compile(r"(^|\.)u_cost\.cost\\\[\d+\\\]\$|^u_tree\.leaf_cost\\\[\d+\\\]\$")
COLUMN = re.compile(r"^g_cost\\\[(\d+)\\\]\.")
LEAF_MARK = re.compile(r"^u_tree\.leaf_mark\\\[\d+\\\]\$")
COLUMN_MARK = re.compile(r"^g_cost\\\[(\d+)\\\]\.g_column\.u_cost\.newest_mark\$")
GROUPS = ("tree", "columns", "fences", "flag")


def family(master):
    match = re.fullmatch(r"([A-Z0-9]+?)(x\d+|xp\d+)" + CELL_SUFFIX, master)
    if not match:
        raise PatchError(f"cell type {master} is not of the form FAMILYxN{CELL_SUFFIX}")
    return match.group(1), match.group(2)


def short(master):
    return master.replace(CELL_SUFFIX, "")


def read_lef_areas(path):
    areas = {}
    name = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            areas[name] = float(words[1]) * float(words[3])
        elif name and len(words) == 2 and words[0] == "END" and words[1] == name:
            name = None
    if not areas:
        raise PatchError(f"{path}: no macro sizes")
    return areas


def read_figures(path, keys):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    values = {}
    for key in keys:
        if key not in figures:
            raise PatchError(f"{path}: no figure {key}")
        try:
            values[key] = float(figures[key])
        except ValueError:
            raise PatchError(f"{path}: {key} is no number: {figures[key]}")
    return values


def def_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise PatchError(f"{path}: no COMPONENTS section")
    return dict(re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M))


def cell_function(master):
    return re.sub(r"x[0-9p]+(f)?_ASAP7_75t_\w+$", "", master)


def resized_cells(base_def, eco_def):
    # as the ECO stage counts them: same name and function, other size
    base = def_components(base_def)
    eco = def_components(eco_def)
    resized = []
    for name, master in base.items():
        if name not in eco or re.match(r"(FILLER|DECAP|TAPCELL|fake)", master):
            continue
        if eco[name] != master and cell_function(eco[name]) == cell_function(master):
            resized.append((name, master, eco[name]))
    return resized


# a merged patch as a graph: spare gates, added flops and the base netlist
# around them
class MetalPatch:

    def __init__(self, patch, cells, prefix):
        self.patch = patch
        self.cells = cells
        self.gates = [name for name in patch.additions if name.startswith(prefix)]
        self.flops = [name for name in patch.additions if cells[patch.additions[name]].sequential]
        if not self.gates:
            raise PatchError(f"{patch.path}: no cell named {prefix}*; is it a merged patch?")
        self.driver = {}
        self.loads = defaultdict(list)
        for name in self.gates:
            cell = cells[patch.additions[name]]
            for pin, net in patch.connections[name].items():
                if cell.directions[pin] == "output":
                    self.driver[net] = name
                else:
                    self.loads[net].append(name)
        self.flop_inputs = {}
        for name in self.flops:
            cell = cells[patch.additions[name]]
            for pin, net in patch.connections[name].items():
                if cell.directions[pin] == "input" and pin != "CLK":
                    self.flop_inputs.setdefault(net, []).append(name)
        self.rewired = {words[3] for words in patch.rewires}
        self.base_reach = {}

    def base_reaches_cost(self, net):
        stack = [net]
        order = []
        while stack:
            current = stack.pop()
            if current in self.base_reach:
                continue
            driver = self.patch.drivers.get(current)
            if driver is None:
                self.base_reach[current] = False
                continue
            gate = driver[0]
            if COST_REGISTER.search(gate):
                self.base_reach[current] = True
                continue
            master, pins = self.patch.gates[gate]
            cell = self.cells.get(master)
            if cell is None or cell.sequential:
                self.base_reach[current] = False
                continue
            inputs = [pins[pin] for pin in cell.inputs() if pin in pins]
            pending = [net for net in inputs if net not in self.base_reach]
            if pending:
                stack.append(current)
                stack += pending
                if (current, len(pending)) in order:
                    raise PatchError(f"loop in the base netlist at {current}")
                order.append((current, len(pending)))
                continue
            self.base_reach[current] = any(self.base_reach[net] for net in inputs)
        return self.base_reach[net]

    def gate_inputs(self, name):
        cell = self.cells[self.patch.additions[name]]
        return [net for pin, net in self.patch.connections[name].items() if cell.directions[pin] == "input"]

    def gate_output(self, name):
        cell = self.cells[self.patch.additions[name]]
        return [net for pin, net in self.patch.connections[name].items() if cell.directions[pin] == "output"]

    def comparison_fanin(self):
        # a gate reads the comparison if a cost register lies behind one of
        # its inputs, through spare gates or base logic
        reach = {}

        def visit(name):
            if name in reach:
                return reach[name]
            reach[name] = False
            for net in self.gate_inputs(name):
                if net in self.driver:
                    if visit(self.driver[net]):
                        reach[name] = True
                elif net in self.patch.drivers and self.base_reaches_cost(net):
                    reach[name] = True
            return reach[name]

        for name in self.gates:
            visit(name)
        return reach

    def fanout_ends(self):
        # the ends that a gate's output reaches through spare gates: wins
        # rewires, leaf and column mark registers, base nets
        ends = {}

        def visit(name):
            if name in ends:
                return ends[name]
            ends[name] = set()
            found = set()
            for net in self.gate_output(name):
                if net in self.rewired:
                    found.add("rewire")
                for flop in self.flop_inputs.get(net, []):
                    if LEAF_MARK.search(flop):
                        found.add("leaf_mark")
                    elif COLUMN_MARK.search(flop):
                        found.add("column_mark:" + COLUMN_MARK.search(flop).group(1))
                    else:
                        found.add("flop:" + flop)
                # a base net driven anew ends the comparison path if its
                # base driver read a cost register
                if self.patch.net_kinds.get(net, [""])[0] == "base":
                    found.add("base_comparison" if self.base_reaches_cost(net) else "base")
                elif self.patch.net_kinds.get(net, [""])[0] == "port":
                    found.add("port")
                for load in self.loads.get(net, []):
                    found |= visit(load)
            ends[name] = found
            return found

        for name in self.gates:
            visit(name)
        return ends

    def columns_read(self, name):
        # columns whose cost registers drive the gate's inputs directly, with
        # base inverters and buffers in between
        columns = set()
        other = False
        for net in self.gate_inputs(name):
            if net in self.driver:
                other = True
                continue
            current = net
            for _ in range(16):
                driver = self.patch.drivers.get(current)
                if driver is None:
                    break
                master = self.patch.gates[driver[0]][0]
                if re.match(r"(INV|BUF|HB)", master):
                    current = self.patch.gates[driver[0]][1].get("A")
                    continue
                break
            driver = self.patch.drivers.get(current)
            match = COLUMN.search(driver[0]) if driver and COST_REGISTER.search(driver[0]) else None
            if match:
                columns.add(int(match.group(1)))
            else:
                other = True
        return columns, other


def quarter_more(count):
    return math.ceil(count * 1.25)


def pool(args):
    types = args.types
    drives = defaultdict(list)
    for spare in types:
        name, drive = family(spare)
        drives[name].append(drive)
    cells = read_liberty(args.liberty)
    areas = read_lef_areas(args.lef)
    for spare in types:
        if spare not in areas:
            raise PatchError(f"spare type {spare} has no size in {args.lef}")
        if spare not in cells:
            raise PatchError(f"spare type {spare} is in no Liberty file")
        if cells[spare].dont_use:
            raise PatchError(f"spare type {spare} is barred by its Liberty file")
    tie_break = MetalPatch(Patch(args.tie_break), cells, args.prefix)
    loss_flag = MetalPatch(Patch(args.loss_flag), cells, args.prefix)
    for metal in (tie_break, loss_flag):
        for name in metal.gates:
            if metal.patch.additions[name] not in types:
                raise PatchError(f"{metal.patch.path}: {name} is a {metal.patch.additions[name]}, no spare type")

    def offered(master):
        name, _ = family(master)
        return [name + drive + CELL_SUFFIX for drive in drives[name]]

    # a tie-break gate is on the comparison path if a cost register lies
    # behind it and it reaches a wins rewire, a leaf mark register or a base
    # net that the comparison drove; the others are the marks' next state and
    # the mark and eligibility terms of the wins, which take one drive
    fanin = tie_break.comparison_fanin()
    ends = tie_break.fanout_ends()
    path_gates = [name for name in tie_break.gates if fanin[name] and ends[name] & {"rewire", "leaf_mark", "base_comparison"}]
    other_gates = [name for name in tie_break.gates if name not in set(path_gates)]

    per_column = [defaultdict(int) for _ in range(COLUMNS)]
    tree = defaultdict(int)
    tree_path_gates = 0
    for name in path_gates:
        columns, other = tie_break.columns_read(name)
        where = per_column[next(iter(columns))] if len(columns) == 1 and not other else tree
        tree_path_gates += where is tree
        for spare in offered(tie_break.patch.additions[name]):
            where[spare] += 1
    tree_other_gates = 0
    for name in other_gates:
        marks = {end.split(":")[1] for end in ends[name] if end.startswith("column_mark:")}
        if len(marks) == 1:
            per_column[int(next(iter(marks)))][tie_break.patch.additions[name]] += 1
        else:
            tree[tie_break.patch.additions[name]] += 1
            tree_other_gates += 1

    # a buffer for each driver that the all-layer change resized, by the
    # cell's place: a cost unit's column or the tree
    figures = read_figures(args.eco_figures, ["cells_resized"])
    resized = resized_cells(args.base_def, args.eco_def)
    if len(resized) != int(figures["cells_resized"]):
        raise PatchError(f"{len(resized)} cells resized between the layouts, {int(figures['cells_resized'])} by {args.eco_figures}")
    column_buffers = [0] * COLUMNS
    for name, _, _ in resized:
        match = COLUMN.search(name)
        if match:
            column_buffers[int(match.group(1))] += 1
        else:
            tree[SPARE_BUFFER] += 1
    for column in range(COLUMNS):
        if column_buffers[column]:
            per_column[column][SPARE_BUFFER] += column_buffers[column]
    upsized = sum(1 for _, old, new in resized if drive_strength(new) > drive_strength(old))

    # flops
    column_marks = defaultdict(int)
    leaf_marks = 0
    for name in tie_break.flops:
        match = COLUMN_MARK.search(name)
        if match:
            column_marks[int(match.group(1))] += 1
        elif LEAF_MARK.search(name):
            leaf_marks += 1
        else:
            raise PatchError(f"tie-break flop {name} is neither a column's nor a leaf's mark")
    if sorted(column_marks) != list(range(COLUMNS)) or set(column_marks.values()) != {1}:
        raise PatchError(f"expected one mark flop in each of {COLUMNS} columns, found {dict(column_marks)}")
    tree[SCAN_FLOP] += leaf_marks

    flag = defaultdict(int)
    for name in loss_flag.gates:
        flag[loss_flag.patch.additions[name]] += 1
    flag[SCAN_FLOP] += len(loss_flag.flops)

    # every column's gates hold the largest need of any column, and its fence
    # the column's mark flop, which the quarter makes two
    columns = defaultdict(int)
    for need in per_column:
        for spare, count in need.items():
            columns[spare] = max(columns[spare], count)
    needs = {"tree": tree, "columns": columns, "fences": {SCAN_FLOP: 1}, "flag": flag}
    copies = {"tree": 1, "columns": COLUMNS, "fences": COLUMNS, "flag": 1}
    groups = {group: {spare: quarter_more(count) for spare, count in need.items() if count} for group, need in needs.items()}

    base = read_figures(args.figures, ["cell_area_um2", "macro_area_um2", "core_area_um2"])
    filled = base["cell_area_um2"] + base["macro_area_um2"]
    core = base["core_area_um2"]
    budget = core * args.utilization_top / 100.0 - filled
    total = sum(copies[group] * count * areas[spare] for group, counts in groups.items() for spare, count in counts.items())
    utilization = 100.0 * (filled + total) / core
    spares = sorted({spare for counts in groups.values() for spare in counts}, key=lambda spare: types.index(spare))

    # pool for the layout
    tcl = ["# generated by flow/common/spare_cone.py pool (make spare-pool-first) from the spare netlists of both changes", "set spare_pool {"]
    for group in GROUPS:
        counts = groups[group]
        tcl.append(f"    {group} {{" + " ".join(f"{spare} {counts[spare]}" for spare in spares if spare in counts) + "}")
    tcl.append("}")
    Path(args.tcl).write_text("\n".join(tcl) + "\n")

    # derivation
    path_count = defaultdict(int)
    path_drives = defaultdict(int)
    for name in path_gates:
        path_count[tie_break.patch.additions[name]] += 1
        for spare in offered(tie_break.patch.additions[name]):
            path_drives[spare] += 1
    mark_count = defaultdict(int)
    for name in other_gates:
        mark_count[tie_break.patch.additions[name]] += 1
    flop_count = {SCAN_FLOP: leaf_marks + COLUMNS}
    flag_count = dict(flag)
    rows = []
    sums = [0] * 7
    for spare in types:
        counts = [path_count.get(spare, 0), path_drives.get(spare, 0), mark_count.get(spare, 0), flag_count.get(spare, 0),
                  len(resized) if spare == SPARE_BUFFER else 0, flop_count.get(spare, 0)]
        pooled = sum(copies[group] * groups[group].get(spare, 0) for group in GROUPS)
        if not any(counts) and not pooled:
            continue
        counts.append(pooled)
        sums = [total_count + count for total_count, count in zip(sums, counts)]
        rows.append([short(spare), *map(str, counts)])
    rows.append(["Total", *map(str, sums)])
    derivation = rst_table(["Type", "Comparison path", "Counted per drive", "Other tie-break", "Loss flag",
                            "Resized drivers", "Flops", "Pool"], rows)

    rows = []
    cells_all = 0
    for spare in spares:
        counts = [groups[group].get(spare, 0) for group in GROUPS]
        count = sum(copies[group] * groups[group].get(spare, 0) for group in GROUPS)
        cells_all += count
        rows.append([short(spare), *map(str, counts), str(count), f"{areas[spare]:.4f}", f"{count * areas[spare]:.2f}"])
    rows.append(["Total", "", "", "", "", str(cells_all), "", f"{total:.2f}"])
    table = rst_table(["Type", "Tree", "Each column", "Each fence", "Flag", "Cells", "Unit um2", "Area um2"], rows)

    # area by class, before the columns' common mix and the quarter
    shares = defaultdict(float)
    for name in path_gates:
        spares_offered = offered(tie_break.patch.additions[name])
        shares["Comparison path, first drive"] += areas[spares_offered[0]]
        shares["Comparison path, further drives"] += sum(areas[spare] for spare in spares_offered[1:])
    for name in other_gates:
        shares["Other tie-break gates"] += areas[tie_break.patch.additions[name]]
    for name in loss_flag.gates:
        shares["Loss flag gates"] += areas[loss_flag.patch.additions[name]]
    shares["Buffers for resized drivers"] = len(resized) * areas[SPARE_BUFFER]
    shares["Flops"] = (leaf_marks + COLUMNS + len(loss_flag.flops)) * areas[SCAN_FLOP]
    derived = sum(shares.values())
    uniform = sum(COLUMNS * count * areas[spare] for spare, count in columns.items()) \
        - sum(count * areas[spare] for need in per_column for spare, count in need.items())
    shares["Same mix in every column"] = uniform
    shares["A quarter more, rounded up"] = total - derived - uniform
    rows = [[label, f"{value:.2f}"] for label, value in shares.items()]
    rows.append(["Total", f"{total:.2f}"])
    classes = rst_table(["Share", "Area um2"], rows)

    text = [
        ".. generated by flow/common/spare_cone.py pool (make spare-pool-first)",
        "",
        ".. table:: Spare cells that the changed cones need, by share",
        "",
        *derivation,
        "",
        ".. table:: Directed spare pool of the slice",
        "",
        *table,
        "",
        ".. table:: Area of the directed pool by share",
        "",
        *classes,
        "",
        f"The directed pool holds {cells_all} cells in {total:.2f} um2. The base slice fills {filled:.1f} um2 of a "
        f"{core:.1f} um2 core, so {budget:.2f} um2 is left below {args.utilization_top:.1f}% utilization, and the "
        f"directed pool alone brings the slice to {utilization:.2f}%.",
        "",
    ]
    Path(args.rst).write_text("\n".join(text))

    print(f"pool: tie-break {len(tie_break.gates)} spare gates, {len(path_gates)} on the comparison path "
          f"({tree_path_gates} in the tree), {len(other_gates)} others ({len(other_gates) - tree_other_gates} for the column marks' next state); "
          f"loss flag {len(loss_flag.gates)} gates and {len(loss_flag.flops)} flop")
    print(f"pool: {len(resized)} drivers resized by the all-layer change ({upsized} of them upsized), "
          f"{sum(column_buffers)} in the columns, at most {max(column_buffers)} in one")
    for group in GROUPS:
        need = " ".join(f"{short(spare)} {needs[group][spare]}" for spare in spares if needs[group].get(spare))
        have = " ".join(f"{short(spare)} {groups[group][spare]}" for spare in spares if spare in groups[group])
        print(f"pool: {group} (x{copies[group]}) needs {need}; pool {have}")
    print("pool: area " + ", ".join(f"{label.lower()} {value:.2f}" for label, value in shares.items()))
    print(f"pool: {cells_all} cells, {total:.2f} um2 against {budget:.2f} um2 below {args.utilization_top:.1f}%, "
          f"utilization {utilization:.2f}%")
    if total > budget:
        print(f"pool: the directed pool is {total - budget:.2f} um2 over the budget", file=sys.stderr)
        return 3
    return 0


def inert_pool(args):
    """The directed pool of the spare base whose comparison logic is inert:
    the spare cells of each metal-only patch, the most that any revision
    needs of each type, and a quarter more, all by the update and status
    logic."""
    cells = read_liberty(args.liberty)
    areas = read_lef_areas(args.lef)
    needs = {}
    for label, path in args.patch:
        metal = MetalPatch(Patch(path), cells, args.prefix)
        need = defaultdict(int)
        for name in metal.gates:
            master = metal.patch.additions[name]
            if master not in args.types:
                raise PatchError(f"{path}: {name} is a {master}, no spare type")
            need[master] += 1
        need[SCAN_FLOP] += len(metal.flops)
        needs[label] = need
    spares = [spare for spare in args.types if any(need.get(spare) for need in needs.values())]
    pool = {spare: quarter_more(max(need.get(spare, 0) for need in needs.values())) for spare in spares}
    total = sum(count * areas[spare] for spare, count in pool.items())
    figures = read_figures(args.figures, ["cell_area_um2", "macro_area_um2", "core_area_um2"])
    filled = figures["cell_area_um2"] + figures["macro_area_um2"]
    core = figures["core_area_um2"]

    entries = " ".join(f"{spare} {pool[spare]}" for spare in spares)
    Path(args.tcl).write_text(
        "# generated by flow/common/spare_cone.py inert-pool (make spare-pool) from the metal-only patches\n"
        f"set spare_pool {{\n    flag {{{entries}}}\n}}\n")
    labels = [label for label, _ in args.patch]
    rows = [[short(spare), *[str(needs[label].get(spare, 0)) for label in labels], str(pool[spare]),
             f"{areas[spare]:.4f}", f"{pool[spare] * areas[spare]:.2f}"] for spare in spares]
    rows.append(["Total", *[str(sum(needs[label].values())) for label in labels], str(sum(pool.values())), "", f"{total:.2f}"])
    table = rst_table(["Type", *[f"Needs ({label})" for label in labels], "Pool", "Unit um2", "Area um2"], rows)
    Path(args.rst).write_text("\n".join([
        ".. generated by flow/common/spare_cone.py inert-pool (make spare-pool)",
        "",
        ".. table:: Directed spare pool of the slice, by the update and status logic",
        "",
        *table,
        "",
        f"The directed pool holds {sum(pool.values())} cells in {total:.2f} um2, against the {core:.1f} um2 core "
        f"that the base fills with {filled:.1f} um2.",
        "",
    ]))
    print(f"pool: {sum(pool.values())} cells, {total:.2f} um2: " + " ".join(f"{short(spare)} {pool[spare]}" for spare in spares))
    return 0


def drive_strength(master):
    match = re.search(r"x(\d+)(p(\d+))?f?_ASAP7", master)
    if not match:
        return 0.0
    return float(match.group(1) + "." + (match.group(3) or "0"))


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["   " + rule, "   " + "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    return lines


def main():
    parser = argparse.ArgumentParser(prog="spare_cone.py")
    commands = parser.add_subparsers(dest="command", required=True)

    cone_command = commands.add_parser("cone")
    cone_command.add_argument("patch")
    cone_command.add_argument("--liberty", nargs="+", required=True)
    cone_command.add_argument("-o", dest="out", required=True)
    cone_command.add_argument("--cells", help="the cone in the patch's own cells, for its proof")

    merge_command = commands.add_parser("merge")
    merge_command.add_argument("patch")
    merge_command.add_argument("spare_netlist")
    merge_command.add_argument("--liberty", nargs="+", required=True)
    merge_command.add_argument("--types", nargs="+", required=True)
    merge_command.add_argument("--prefix", default="metal_")
    merge_command.add_argument("-o", dest="out", required=True)

    pool_command = commands.add_parser("pool")
    pool_command.add_argument("--tie-break", required=True)
    pool_command.add_argument("--loss-flag", required=True)
    pool_command.add_argument("--types", nargs="+", required=True)
    pool_command.add_argument("--liberty", nargs="+", required=True)
    pool_command.add_argument("--lef", required=True)
    pool_command.add_argument("--figures", required=True)
    pool_command.add_argument("--eco-figures", required=True)
    pool_command.add_argument("--base-def", required=True)
    pool_command.add_argument("--eco-def", required=True)
    pool_command.add_argument("--utilization-top", type=float, default=60.0)
    pool_command.add_argument("--prefix", default="metal_")
    pool_command.add_argument("--tcl", required=True)
    pool_command.add_argument("--rst", required=True)

    inert_command = commands.add_parser("inert-pool")
    inert_command.add_argument("--patch", nargs=2, action="append", metavar=("LABEL", "PATCH"), required=True)
    inert_command.add_argument("--types", nargs="+", required=True)
    inert_command.add_argument("--liberty", nargs="+", required=True)
    inert_command.add_argument("--lef", required=True)
    inert_command.add_argument("--figures", required=True)
    inert_command.add_argument("--prefix", default="metal_")
    inert_command.add_argument("--tcl", required=True)
    inert_command.add_argument("--rst", required=True)

    args = parser.parse_args()
    try:
        if args.command == "cone":
            cells = read_liberty(args.liberty)
            cone = Cone(Patch(args.patch), cells)
            cone.write(args.out)
            if args.cells:
                cone.write_cells(args.cells)
            print(f"cone: {cone.summary()}, written to {args.out}")
            masters = defaultdict(int)
            for name in cone.logic:
                masters[cone.patch.additions[name]] += 1
            print("cone: " + " ".join(f"{master.replace(CELL_SUFFIX, '')} {count}" for master, count in sorted(masters.items(), key=lambda item: -item[1])))
            return 0
        if args.command == "merge":
            cells = read_liberty(args.liberty)
            patch = Patch(args.patch)
            cone = Cone(patch, cells)
            netlist = Netlist(args.spare_netlist)
            others = sorted({master for _, master, _ in netlist.instances if master not in args.types})
            if others:
                raise PatchError(f"the spare netlist uses cells that are no spare type: {others}")
            added, nets, dropped = merge(patch, cone, netlist, cells, args.prefix, args.out)
            masters = defaultdict(int)
            for _, master, _ in netlist.instances:
                masters[master] += 1
            print(f"merge: {len(cone.logic)} logic cells of the patch became {added} spare cells with {nets} new inner nets; "
                  f"{dropped} inner nets of the old cone dropped; written to {args.out}")
            print("merge: " + " ".join(f"{master.replace(CELL_SUFFIX, '')} {count}" for master, count in sorted(masters.items(), key=lambda item: -item[1])))
            return 0
        if args.command == "inert-pool":
            return inert_pool(args)
        return pool(args)
    except (PatchError, OSError) as error:
        print(f"spare_cone: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
