import argparse
import re
import sys
from pathlib import Path

GATE_MODULE = "pse_clock_gate"
DIVIDER_MODULE = "pse_clock_div"


class Fault(Exception):
    pass


# rtl tokens

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\])*")
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d[\d_]*)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<operator><<<|>>>|===|!==|<=|>=|==|!=|&&|\|\||<<|>>|\+\+|--|\+=|-=|\+:|-:|::|->|\*\*|[-+*/%<>=!~&|^?:;,.#@(){}\[\]'])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Fault(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, text, source):
        self.tokens = tokens
        self.text = text
        self.source = source
        self.index = 0

    def peek(self, ahead=0):
        if self.index + ahead < len(self.tokens):
            return self.tokens[self.index + ahead][0]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise self.fault("unexpected end of file")
        token = self.tokens[self.index][0]
        if expected is not None and token != expected:
            raise self.fault(f"expected {expected!r}, found {token!r}")
        self.index += 1
        return token

    def fault(self, message):
        at = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        line = self.text.count("\n", 0, at) + 1
        return Fault(f"{self.source}:{line}: {message}")

    def skip_group(self):
        # from an opening bracket to its partner
        pairs = {"(": ")", "[": "]", "{": "}"}
        closing = [pairs[self.take()]]
        while closing:
            token = self.take()
            if token in pairs:
                closing.append(pairs[token])
            elif token in (")", "]", "}"):
                if token != closing.pop():
                    raise self.fault(f"unbalanced {token!r}")

    def skip_to_semicolon(self):
        while self.peek() != ";":
            if self.peek() in ("(", "[", "{"):
                self.skip_group()
            else:
                self.take()
        self.take(";")

    def skip_past(self, closing):
        while self.take() != closing:
            pass

    def expression_until(self, stops):
        # tokens up to a stop at bracket depth zero
        start = self.index
        depth = 0
        while True:
            token = self.peek()
            if token is None:
                raise self.fault("unexpected end of file in an expression")
            if depth == 0 and token in stops:
                return self.tokens[start:self.index]
            if token in ("(", "[", "{"):
                depth += 1
            elif token in (")", "]", "}"):
                depth -= 1
            self.take()

    def source_text(self, tokens):
        if not tokens:
            return ""
        return " ".join(self.text[tokens[0][1]:tokens[-1][2]].split())


# rtl modules

class Module:
    def __init__(self, name):
        self.name = name
        self.parameters = []
        self.values = {}
        self.items = []


PROCESSES = {"always", "always_ff", "always_comb", "always_latch", "initial", "final"}
DECLARATIONS = {"logic", "wire", "reg", "bit", "int", "integer", "byte", "shortint", "longint", "typedef",
                "genvar", "var", "tri", "wand", "wor", "supply0", "supply1", "import", "default", "defparam"}
CHECKS = {"assert", "assume", "cover", "restrict"}


def read_parameter_list(reader, module):
    reader.take("#")
    reader.take("(")
    while reader.peek() != ")":
        declaration = reader.expression_until((",", ")"))
        names = [token for token, _, _ in declaration]
        if "=" not in names:
            raise reader.fault(f"parameter of {module.name} without a default")
        equal = names.index("=")
        name = names[equal - 1]
        module.parameters.append(name)
        module.values[name] = declaration[equal + 1:]
        if reader.peek() == ",":
            reader.take()
    reader.take(")")


def read_local_parameter(reader, module):
    reader.take()
    declaration = reader.expression_until((";",))
    reader.take(";")
    names = [token for token, _, _ in declaration]
    if "=" not in names:
        raise reader.fault("local parameter without a value")
    equal = names.index("=")
    depth = 0
    for token in names[equal:]:
        depth += (token in ("(", "[", "{")) - (token in (")", "]", "}"))
        if depth == 0 and token == ",":
            raise reader.fault("several local parameters in one statement")
    module.values[names[equal - 1]] = declaration[equal + 1:]


def skip_statement(reader):
    token = reader.peek()
    if token == "begin":
        depth = 0
        while True:
            token = reader.take()
            if token in ("begin", "fork"):
                depth += 1
            elif token in ("end", "join", "join_any", "join_none"):
                depth -= 1
                if depth == 0:
                    break
        if reader.peek() == ":":
            reader.take()
            reader.take()
    elif token == "if":
        reader.take()
        reader.skip_group()
        skip_statement(reader)
        if reader.peek() == "else":
            reader.take()
            skip_statement(reader)
    elif token in ("unique", "priority", "unique0"):
        reader.take()
        skip_statement(reader)
    elif token in ("case", "casez", "casex"):
        depth = 0
        while True:
            token = reader.take()
            if token in ("case", "casez", "casex"):
                depth += 1
            elif token == "endcase":
                depth -= 1
                if depth == 0:
                    break
    elif token in ("for", "while", "repeat", "foreach"):
        reader.take()
        reader.skip_group()
        skip_statement(reader)
    elif token == "@":
        reader.take()
        if reader.peek() == "(":
            reader.skip_group()
        else:
            reader.take()
        skip_statement(reader)
    else:
        reader.skip_to_semicolon()


def read_connections(reader):
    # named connections only, as the project's rtl writes them
    connections = {}
    reader.take("(")
    while reader.peek() != ")":
        if reader.peek() != ".":
            raise reader.fault("connection by position")
        reader.take(".")
        port = reader.take()
        if port == "*":
            raise reader.fault("wildcard connection")
        if reader.peek() == "(":
            reader.take("(")
            connections[port] = reader.source_text(reader.expression_until((")",)))
            reader.take(")")
        else:
            connections[port] = port
        if reader.peek() == ",":
            reader.take()
    reader.take(")")
    return connections


def read_instance(reader):
    module_name = reader.take()
    overrides = {}
    positional = []
    if reader.peek() == "#":
        reader.take()
        reader.take("(")
        while reader.peek() != ")":
            if reader.peek() == ".":
                reader.take(".")
                name = reader.take()
                reader.take("(")
                overrides[name] = reader.expression_until((")",))
                reader.take(")")
            else:
                positional.append(reader.expression_until((",", ")")))
            if reader.peek() == ",":
                reader.take()
        reader.take(")")
    instance_name = reader.take()
    if reader.peek() == "[":
        raise reader.fault(f"array of instances {instance_name}")
    connections = read_connections(reader)
    if reader.peek() == ",":
        raise reader.fault(f"several instances in one statement after {instance_name}")
    reader.take(";")
    return ("instance", module_name, instance_name, overrides, positional, connections)


def read_block(reader, module):
    # a generate block's body, or a single item; the block must be labelled,
    # since synthesis names the unlabelled ones on its own
    if reader.peek() != "begin":
        raise reader.fault("generate item without a labelled begin")
    reader.take("begin")
    if reader.peek() != ":":
        raise reader.fault("generate block without a label")
    reader.take(":")
    label = reader.take()
    items = read_items(reader, module, "end")
    reader.take("end")
    if reader.peek() == ":":
        reader.take()
        reader.take()
    return label, items


def read_generate_for(reader, module):
    reader.take("for")
    reader.take("(")
    if reader.peek() == "genvar":
        reader.take()
    variable = reader.take()
    reader.take("=")
    first = reader.expression_until((";",))
    reader.take(";")
    condition = reader.expression_until((";",))
    reader.take(";")
    step_tokens = reader.expression_until((")",))
    reader.take(")")
    step = [token for token, _, _ in step_tokens]
    if step in ([variable, "++"], ["++", variable]):
        step = ("add", [("1", 0, 0)])
    elif step[:2] == [variable, "+="]:
        step = ("add", step_tokens[2:])
    elif step[:2] == [variable, "="]:
        step = ("set", step_tokens[2:])
    else:
        raise reader.fault(f"loop step {' '.join(step)} not understood")
    label, items = read_block(reader, module)
    return ("for", variable, first, condition, step, label, items)


def read_generate_if(reader, module):
    branches = []
    reader.take("if")
    reader.take("(")
    condition = reader.expression_until((")",))
    reader.take(")")
    branches.append((condition,) + read_block(reader, module))
    while reader.peek() == "else":
        reader.take()
        if reader.peek() == "if":
            reader.take()
            reader.take("(")
            condition = reader.expression_until((")",))
            reader.take(")")
            branches.append((condition,) + read_block(reader, module))
        else:
            branches.append((None,) + read_block(reader, module))
            break
    return ("if", branches)


def read_items(reader, module, closing):
    items = []
    while reader.peek() != closing:
        token = reader.peek()
        if token is None:
            raise reader.fault(f"missing {closing}")
        if token in ("generate", "endgenerate"):
            reader.take()
        elif token == "for":
            items.append(read_generate_for(reader, module))
        elif token == "if":
            items.append(read_generate_if(reader, module))
        elif token in ("case", "begin"):
            raise reader.fault(f"generate {token} not supported")
        elif token in ("localparam", "parameter"):
            read_local_parameter(reader, module)
        elif token in PROCESSES:
            reader.take()
            skip_statement(reader)
        elif token in ("function", "task"):
            reader.skip_past("end" + token)
            if reader.peek() == ":":
                reader.take()
                reader.take()
        elif token in ("property", "sequence"):
            reader.skip_past("end" + token)
        elif token == "assign" or token in DECLARATIONS or token in CHECKS or token == ";":
            reader.skip_to_semicolon()
        elif re.match(r"[A-Za-z_\\]", token) and (reader.peek(1) == "#" or reader.peek(2) == "("):
            items.append(read_instance(reader))
        else:
            reader.skip_to_semicolon()
    return items


def read_rtl(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        reader = Reader(tokenize(text, path), text, path)
        while reader.peek() is not None:
            if reader.peek() != "module":
                reader.take()
                continue
            reader.take("module")
            name = reader.take()
            if name in modules:
                raise reader.fault(f"module {name} is defined twice")
            module = Module(name)
            if reader.peek() == "#":
                read_parameter_list(reader, module)
            if reader.peek() == "(":
                reader.skip_group()
            reader.take(";")
            module.items = read_items(reader, module, "endmodule")
            reader.take("endmodule")
            modules[name] = module
    return modules


# constant expressions of parameters and genvars

BINARY = {
    "||": (1, lambda a, b: int(bool(a) or bool(b))),
    "&&": (2, lambda a, b: int(bool(a) and bool(b))),
    "|": (3, lambda a, b: a | b),
    "^": (4, lambda a, b: a ^ b),
    "&": (5, lambda a, b: a & b),
    "==": (6, lambda a, b: int(a == b)),
    "!=": (6, lambda a, b: int(a != b)),
    "<": (7, lambda a, b: int(a < b)),
    "<=": (7, lambda a, b: int(a <= b)),
    ">": (7, lambda a, b: int(a > b)),
    ">=": (7, lambda a, b: int(a >= b)),
    "<<": (8, lambda a, b: a << b),
    ">>": (8, lambda a, b: a >> b),
    "+": (9, lambda a, b: a + b),
    "-": (9, lambda a, b: a - b),
    "*": (10, lambda a, b: a * b),
    "/": (10, lambda a, b: a // b),
    "%": (10, lambda a, b: a % b),
}


def number(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)", token)
    if match:
        return int(match.group(3).replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()])
    if re.fullmatch(r"\d[\d_]*", token):
        return int(token.replace("_", ""))
    if token in ("'0", "'1"):
        return int(token[1])
    return None


class Evaluator:
    def __init__(self, tokens, scope, describe):
        self.tokens = [token for token, _, _ in tokens]
        self.scope = scope
        self.describe = describe
        self.index = 0

    def fault(self):
        return Fault(f"{self.describe}: cannot evaluate {' '.join(self.tokens)}")

    def value(self):
        result = self.ternary()
        if self.index != len(self.tokens):
            raise self.fault()
        return result

    def ternary(self):
        condition = self.binary(1)
        if self.index < len(self.tokens) and self.tokens[self.index] == "?":
            self.index += 1
            first = self.ternary()
            if self.index >= len(self.tokens) or self.tokens[self.index] != ":":
                raise self.fault()
            self.index += 1
            second = self.ternary()
            return first if condition else second
        return condition

    def binary(self, level):
        left = self.unary()
        while self.index < len(self.tokens) and self.tokens[self.index] in BINARY:
            precedence, operation = BINARY[self.tokens[self.index]]
            if precedence < level:
                break
            self.index += 1
            right = self.binary(precedence + 1)
            left = operation(left, right)
        return left

    def unary(self):
        if self.index >= len(self.tokens):
            raise self.fault()
        token = self.tokens[self.index]
        self.index += 1
        if token == "!":
            return int(not self.unary())
        if token == "-":
            return -self.unary()
        if token == "+":
            return self.unary()
        if token == "(":
            result = self.ternary()
            if self.index >= len(self.tokens) or self.tokens[self.index] != ")":
                raise self.fault()
            self.index += 1
            return result
        if token == "$clog2":
            argument = self.unary()
            return max(0, (argument - 1).bit_length())
        constant = number(token)
        if constant is not None:
            return constant
        if token in self.scope:
            return self.scope[token]()
        raise self.fault()


def evaluate(tokens, scope, describe):
    return Evaluator(tokens, scope, describe).value()


# elaboration from the level's top module

class Gate:
    def __init__(self, path, module, instance, enable, cell):
        self.path = path
        self.module = module
        self.instance = instance
        self.enable = enable
        self.cell = cell


def module_scope(module, overrides, parent_scope, describe):
    # parameters are evaluated when first read, so an unused local parameter
    # of a type that this reader cannot evaluate does no harm
    scope = {}
    cache = {}

    def lazy(name, tokens, context):
        def read():
            if name not in cache:
                cache[name] = evaluate(tokens, context, f"{describe}: {name}")
            return cache[name]
        return read

    for name, tokens in module.values.items():
        if name in overrides:
            scope[name] = lazy(name, overrides[name], parent_scope)
        else:
            scope[name] = lazy(name, tokens, scope)
    return scope


def gate_cell(modules):
    gate = modules.get(GATE_MODULE)
    if gate is None:
        raise Fault(f"no module {GATE_MODULE} in the RTL")
    cells = [item for item in gate.items if item[0] == "instance"]
    if len(cells) != 1 or cells[0][1] in modules:
        raise Fault(f"{GATE_MODULE} must hold exactly one library cell")
    return cells[0][2]


def elaborate(modules, top, black_boxes):
    cell = gate_cell(modules)
    gates = []

    def walk(module, scope, prefix, items):
        for item in items:
            if item[0] == "instance":
                _, module_name, instance_name, overrides, positional, connections = item
                path = prefix + instance_name
                if module_name == GATE_MODULE:
                    if "enable" not in connections:
                        raise Fault(f"{path}: {GATE_MODULE} instance in {module.name} without an enable")
                    enable = connections["enable"]
                    gates.append(Gate(path, module.name, instance_name, enable, f"{path}.{cell}"))
                elif module_name in modules and module_name not in black_boxes:
                    child = modules[module_name]
                    given = dict(overrides)
                    for name, tokens in zip(child.parameters, positional):
                        given[name] = tokens
                    unknown = set(given) - set(child.values)
                    if unknown:
                        raise Fault(f"{path}: {module_name} has no parameter {', '.join(sorted(unknown))}")
                    walk(child, module_scope(child, given, scope, path), path + ".", child.items)
            elif item[0] == "for":
                _, variable, first, condition, step, label, body = item
                describe = f"{prefix}{label} in {module.name}"
                value = evaluate(first, scope, describe)
                rounds = 0
                while True:
                    inner = dict(scope)
                    inner[variable] = lambda value=value: value
                    if not evaluate(condition, inner, describe):
                        break
                    walk(module, inner, f"{prefix}{label}[{value}].", body)
                    kind, tokens = step
                    value = evaluate(tokens, inner, describe) + (value if kind == "add" else 0)
                    rounds += 1
                    if rounds > 4096:
                        raise Fault(f"{describe}: loop does not end")
            elif item[0] == "if":
                for condition, label, body in item[1]:
                    if condition is None or evaluate(condition, scope, f"{prefix}{label} in {module.name}"):
                        walk(module, scope, f"{prefix}{label}.", body)
                        break

    if top not in modules:
        raise Fault(f"no module {top} in the RTL")
    walk(modules[top], module_scope(modules[top], {}, {}, top), "", modules[top].items)
    return gates


# routed netlist

STATEMENT = re.compile(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.DOTALL)
PIN = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(?:,|$)")
KEYWORDS = ("module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    loads = {}
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.DOTALL)
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in KEYWORDS:
            continue
        if words[0] == "endmodule":
            continue
        match = STATEMENT.fullmatch(statement)
        if not match:
            raise Fault(f"{path}: cannot read {' '.join(words)[:80]!r}")
        cell_type, name, body = match.group(1), plain(match.group(2)), match.group(3)
        pins = {}
        position = 0
        end = len(body.rstrip())
        while position < end:
            pin = PIN.match(body, position)
            if not pin:
                raise Fault(f"{path}: cannot read the pins of {name}")
            pins[pin.group(1)] = pin.group(2)
            position = pin.end()
        cells[name] = (cell_type, pins)
        for pin, net in pins.items():
            if net and not net.startswith("{"):
                loads.setdefault(plain(net.strip()), []).append((name, pin))
    return cells, loads


# output pins of the cells on a clock branch, which drive the net and do not load it
OUTPUTS = {"Y", "GCLK", "Q", "QN"}


def is_gate(pins):
    return "ENA" in pins and "GCLK" in pins


def is_repeater(pins):
    return set(pins) == {"A", "Y"}


def is_flop(pins):
    return "CLK" in pins and ("Q" in pins or "QN" in pins)


def count_flops(name, cells, loads):
    # through the tree's buffers and inverters to the clock pins
    flops = 0
    others = []
    nets = [plain(cells[name][1]["GCLK"].strip())]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in loads.get(net, []):
            pins = cells[load][1]
            if pin in OUTPUTS:
                continue
            if is_repeater(pins) and pin == "A":
                nets.append(plain(pins["Y"].strip()))
            elif is_flop(pins) and pin == "CLK":
                flops += 1
            else:
                others.append(f"{load}.{pin}")
    return flops, others


# list

def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top module of the level")
    parser.add_argument("--rtl", nargs="+", required=True, help="the RTL files that the level was synthesized from")
    parser.add_argument("--black-box", nargs="*", default=[], help="modules that the level holds as hard blocks")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        modules = read_rtl(arguments.rtl)
        gates = elaborate(modules, arguments.top, set(arguments.black_box))
        cells, loads = read_netlist(arguments.netlist)
    except Fault as fault:
        print(f"clock gates: {fault}")
        print(f"FAIL clock gates of {arguments.top}: the RTL or the netlist could not be read")
        return 1

    by_cell = {gate.cell: gate for gate in gates}
    netlist_gates = sorted((name for name, (_, pins) in cells.items() if is_gate(pins)), key=natural)
    faults = []

    for name in netlist_gates:
        if name not in by_cell:
            faults.append(f"{name}: gate of the netlist with no {GATE_MODULE} instance, and so no enable, in the RTL")
    for gate in gates:
        if gate.module == DIVIDER_MODULE:
            continue
        if gate.cell not in cells:
            faults.append(f"{gate.path}: {GATE_MODULE} instance of the RTL ({gate.module}) with no cell {gate.cell} in the netlist")
        elif not is_gate(cells[gate.cell][1]):
            faults.append(f"{gate.cell}: {cells[gate.cell][0]} in the netlist is not a clock gate")

    rows = []
    divider = []
    for name in netlist_gates:
        gate = by_cell.get(name)
        if gate is None:
            continue
        if gate.module == DIVIDER_MODULE:
            divider.append(name)
            continue
        flops, others = count_flops(name, cells, loads)
        if others:
            faults.append(f"{name}: gated clock reaches {len(others)} pin{'s' if len(others) > 1 else ''} "
                          f"of neither a flop nor a tree buffer, {others[0]} first")
        if flops == 0:
            faults.append(f"{name}: drives no flop")
        ena = cells[name][1]["ENA"].strip() or "unconnected"
        rows.append((name, gate.enable, plain(ena), f"{gate.module}.{gate.instance}", flops))

    if faults:
        for fault in faults:
            print(f"clock gates: {fault}")
        print(f"FAIL clock gates of {arguments.top} in {arguments.netlist}: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
        return 1

    if divider:
        left_out = f"{', '.join(divider)}, the AXI clock divider's gate, is not a register gate and is left out"
    else:
        left_out = "this level holds no AXI clock divider, whose gate is not a register gate and would be left out"
    if arguments.black_box:
        left_out += f"; the gates inside {', '.join(arguments.black_box)} are in that level's own list"
    groups = len({row[3] for row in rows})
    flops = sum(row[4] for row in rows)
    lines = [f"# register clock gates of {arguments.top} in {arguments.netlist}, tab separated: "
             f"instance, enable in the RTL, net on ENA, group, flops; {left_out}"]
    lines += ["\t".join(str(field) for field in row) for row in rows]
    lines.append(f"# total: {len(rows)} gates in {groups} groups, {flops} flops")
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"clock gates of {arguments.top}: {len(rows)} gates in {groups} groups, {flops} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
