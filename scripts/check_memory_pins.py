#!/usr/bin/env python3
# ==============================================================================
#  check_memory_pins.py
#  SRAM address and data sources free of reset
# ==============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_LIBERTY = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib",
                            "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_LIBERTY_DIR = os.path.join(PDK, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")

MACROS = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
          "RM_IHPSG13_1P_256x16_c2_bm_bist"]
CHECKED_BUSES = ["A_ADDR", "A_DIN", "A_BIST_ADDR", "A_BIST_DIN"]

UNKNOWN = 2


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
#  Liberty functions
# ------------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"function '{text}' not understood")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token is not None and (token in ("!", "(") or token not in "'*&+|^)")

    def parse_or():
        terms = [parse_and()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and():
        terms = [parse_xor()]
        while peek() in ("*", "&") or starts_operand(peek()):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == "^":
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_primary():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise Failure(f"function '{text}' has unbalanced parentheses")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise Failure(f"function '{text}' not understood")
        return ("var", token)

    tree = parse_or()
    if peek() is not None:
        raise Failure(f"function '{text}' not understood")
    return tree


def function_variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        function_variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            function_variables(term, found)
    return found


def evaluate(tree, values):
    """Three-valued: 0, 1 or UNKNOWN."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1], UNKNOWN)
    if kind == "not":
        value = evaluate(tree[1], values)
        return UNKNOWN if value == UNKNOWN else 1 - value
    results = [evaluate(term, values) for term in tree[1]]
    if kind == "and":
        if 0 in results:
            return 0
        return UNKNOWN if UNKNOWN in results else 1
    if kind == "or":
        if 1 in results:
            return 1
        return UNKNOWN if UNKNOWN in results else 0
    if UNKNOWN in results:
        return UNKNOWN
    return sum(results) % 2


# ------------------------------------------------------------------------------
#  Liberty reader
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Failure(f"cannot read Liberty {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    line = 1
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            break
        line += text.count("\n", position, match.end())
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)[1:-1], line))
        elif match.group(2) is not None:
            tokens.append((match.group(2), match.group(2), line))
        else:
            tokens.append(("word", match.group(3), line))
    if text[position:].strip():
        raise Failure(f"{path}:{line}: Liberty text not understood")
    return tokens


def parse_liberty(path):
    """Groups as (name, arguments, attributes, subgroups)."""
    tokens = liberty_tokens(path)
    index = 0

    def fail(message):
        line = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise Failure(f"{path}:{line}: {message}")

    def parse_statements(end):
        nonlocal index
        attributes = {}
        groups = []
        while index < len(tokens) and tokens[index][0] != end:
            kind, name, line = tokens[index]
            if kind not in ("word", "string"):
                fail(f"unexpected '{name}'")
            index += 1
            if index >= len(tokens):
                fail("unexpected end of file")
            if tokens[index][0] == ":":
                index += 1
                words = []
                while index < len(tokens) and tokens[index][0] in ("word", "string") \
                        and tokens[index][2] == line:
                    words.append(tokens[index][1])
                    index += 1
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                if not words:
                    fail(f"attribute {name} has no value")
                attributes[name] = " ".join(words)
            elif tokens[index][0] == "(":
                index += 1
                arguments = []
                current = ""
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] == ",":
                        arguments.append(current)
                        current = ""
                    else:
                        current += tokens[index][1]
                    index += 1
                if index >= len(tokens):
                    fail(f"unclosed arguments of {name}")
                if current or arguments:
                    arguments.append(current)
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    sub_attributes, subgroups = parse_statements("}")
                    if index >= len(tokens):
                        fail(f"unclosed group {name}")
                    index += 1
                    groups.append((name, arguments, sub_attributes, subgroups))
                elif index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                else:
                    fail(f"statement {name} not understood")
            else:
                fail(f"statement {name} not understood")
        return attributes, groups

    attributes, groups = parse_statements(None)
    libraries = [group for group in groups if group[0] == "library"]
    if len(libraries) != 1:
        raise Failure(f"{path}: no single library group")
    return libraries[0]


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.functions = {}
        self.three_state = set()
        self.buses = {}
        self.power_pins = set()
        self.state_groups = []
        self.statetable = False
        self.memory = False

    def pin_bits(self, pin):
        return self.buses.get(pin, [pin])


def bus_bits(name, bus_type, types):
    if bus_type not in types:
        raise Failure(f"bus {name} has an unknown type {bus_type}")
    first, last = types[bus_type]
    step = -1 if first > last else 1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_pin(cell, name, attributes):
    direction = attributes.get("direction")
    if direction is None:
        raise Failure(f"{cell.name} pin {name} has no direction")
    cell.direction[name] = direction
    if "function" in attributes:
        cell.functions[name] = parse_function(attributes["function"])
    if "three_state" in attributes:
        cell.three_state.add(name)


def read_liberty(path, cells):
    _, _, _, groups = parse_liberty(path)
    types = {}
    for group in groups:
        if group[0] == "type":
            types[group[1][0]] = (int(group[2]["bit_from"]), int(group[2]["bit_to"]))
    for name, arguments, _, subgroups in groups:
        if name != "cell":
            continue
        cell = Cell(arguments[0])
        cell_types = dict(types)
        for group in subgroups:
            if group[0] == "type":
                cell_types[group[1][0]] = (int(group[2]["bit_from"]), int(group[2]["bit_to"]))
        for kind, group_arguments, group_attributes, group_subgroups in subgroups:
            if kind in ("pin", "bus") and len(group_arguments) != 1:
                raise Failure(f"{path}: {cell.name} has a {kind} group of {len(group_arguments)} names")
            if kind == "pin":
                read_pin(cell, group_arguments[0], group_attributes)
            elif kind == "pg_pin":
                cell.power_pins.add(group_arguments[0])
            elif kind == "bus":
                bus = group_arguments[0]
                bits = bus_bits(bus, group_attributes.get("bus_type"), cell_types)
                cell.buses[bus] = bits
                for bit in bits:
                    read_pin(cell, bit, group_attributes)
                for sub_kind, sub_arguments, sub_attributes, _ in group_subgroups:
                    if sub_kind == "pin" and sub_arguments[0] in bits and "function" in sub_attributes:
                        cell.functions[sub_arguments[0]] = parse_function(sub_attributes["function"])
            elif kind in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.state_groups.append((kind, group_arguments, group_attributes))
            elif kind == "statetable":
                cell.statetable = True
            elif kind == "memory":
                cell.memory = True
        cells[cell.name] = cell


# ------------------------------------------------------------------------------
#  Verilog reader
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<literal>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[(){}\[\]:;,.=\#])
""", re.S | re.X)

SKIPPED = ("space", "comment", "attribute")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
REFUSED = {"reg", "supply0", "supply1", "tri", "tri0", "tri1", "wand", "wor", "parameter", "localparam",
           "defparam", "generate", "always", "initial", "specify", "function", "task", "primitive",
           "integer", "genvar", "signed"}


class Lexer:
    def __init__(self, path, text):
        self.path = path
        self.text = text
        self.tokens = VERILOG_TOKEN.finditer(text)
        self.position = 0
        self.current = None
        self.advance()

    def fail(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise Failure(f"{self.path}:{line}: {message}")

    def advance(self):
        previous = self.current
        while True:
            match = next(self.tokens, None)
            if match is None:
                if self.position < len(self.text):
                    self.fail("text not understood")
                self.current = (None, None)
                return previous
            if match.start() != self.position:
                self.fail(f"text not understood: {self.text[self.position:self.position + 20]!r}")
            self.position = match.end()
            kind = match.lastgroup
            if kind in SKIPPED:
                continue
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            elif kind == "name" and value in KEYWORDS:
                kind = "keyword"
            elif kind == "name" and value in REFUSED:
                self.fail(f"'{value}' not supported in a gate netlist")
            self.current = (kind, value)
            return previous

    def expect(self, symbol):
        if self.current[1] != symbol or self.current[0] not in ("symbol", "keyword"):
            self.fail(f"expected '{symbol}', found {self.current[1]!r}")
        self.advance()

    def name(self):
        if self.current[0] != "name":
            self.fail(f"expected a name, found {self.current[1]!r}")
        return self.advance()[1]

    def number(self):
        if self.current[0] != "number":
            self.fail(f"expected a number, found {self.current[1]!r}")
        return int(self.advance()[1])


def literal_bits(lexer, text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match.group(1):
        lexer.fail(f"literal {text} has no width")
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            lexer.fail(f"literal {text} not understood")
        bits = [int(bit) for bit in bin(int(digits))[2:]]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += [UNKNOWN] * size
            else:
                value = int(digit, 16 if base == "h" else 8 if base == "o" else 2)
                bits += [(value >> shift) & 1 for shift in range(size - 1, -1, -1)]
    fill = bits[0] if bits and bits[0] == UNKNOWN else 0
    bits = [fill] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.vectors = {}
        self.scalars = set()
        self.assigns = []
        self.instances = []


def net_bits_of(netlist, name):
    if name in netlist.vectors:
        first, last = netlist.vectors[name]
        step = -1 if first > last else 1
        return [(name, bit) for bit in range(first, last + step, step)]
    return [name]


def net_bits(lexer, netlist, name):
    if lexer.current[1] == "[" and lexer.current[0] == "symbol":
        lexer.advance()
        first = lexer.number()
        last = first
        if lexer.current[1] == ":":
            lexer.advance()
            last = lexer.number()
        lexer.expect("]")
        if name not in netlist.vectors:
            lexer.fail(f"select of {name}, which is not a declared vector")
        low, high = sorted(netlist.vectors[name])
        step = -1 if first > last else 1
        bits = list(range(first, last + step, step))
        if any(bit < low or bit > high for bit in bits):
            lexer.fail(f"select of {name} out of range")
        return [(name, bit) for bit in bits]
    if name not in netlist.vectors:
        # implicit net
        netlist.scalars.add(name)
    return net_bits_of(netlist, name)


def expression_bits(lexer, netlist):
    kind, value = lexer.current
    if kind == "name":
        lexer.advance()
        return net_bits(lexer, netlist, value)
    if kind == "literal":
        lexer.advance()
        return literal_bits(lexer, value)
    if kind == "symbol" and value == "{":
        lexer.advance()
        if lexer.current[0] == "number":
            count = lexer.number()
            lexer.expect("{")
            bits = concatenation(lexer, netlist)
            lexer.expect("}")
            return bits * count
        return concatenation(lexer, netlist)
    lexer.fail(f"expression not understood at {value!r}")


def concatenation(lexer, netlist):
    bits = expression_bits(lexer, netlist)
    while lexer.current[1] == ",":
        lexer.advance()
        bits += expression_bits(lexer, netlist)
    lexer.expect("}")
    return bits


def read_declaration(lexer, netlist, keyword):
    if keyword != "wire" and lexer.current == ("keyword", "wire"):
        lexer.advance()
    bounds = None
    if lexer.current == ("symbol", "["):
        lexer.advance()
        first = lexer.number()
        lexer.expect(":")
        last = lexer.number()
        lexer.expect("]")
        bounds = (first, last)
    while True:
        name = lexer.name()
        if bounds is not None:
            if name in netlist.scalars:
                lexer.fail(f"{name} declared as scalar and vector")
            netlist.vectors[name] = bounds
        else:
            if name in netlist.vectors:
                lexer.fail(f"{name} declared as scalar and vector")
            netlist.scalars.add(name)
        if keyword != "wire":
            netlist.ports[name] = keyword
        if lexer.current[1] != ",":
            break
        lexer.advance()
    lexer.expect(";")


def read_instance(lexer, netlist, cells, cell_name):
    if lexer.current[1] == "#":
        lexer.fail(f"parameters on an instance of {cell_name}")
    instance_name = lexer.name()
    if cell_name not in cells:
        lexer.fail(f"cell type {cell_name} of {instance_name} not found in the Liberty")
    cell = cells[cell_name]
    lexer.expect("(")
    connections = {}
    connected = set()
    while lexer.current[1] != ")":
        if lexer.current[1] != ".":
            lexer.fail(f"positional connection on {instance_name}")
        lexer.advance()
        pin = lexer.name()
        lexer.expect("(")
        if lexer.current[1] == ")":
            bits = None
        else:
            bits = expression_bits(lexer, netlist)
        lexer.expect(")")
        if pin in connected:
            lexer.fail(f"{instance_name}.{pin} connected twice")
        connected.add(pin)
        if pin in cell.power_pins:
            pass
        elif pin not in cell.buses and pin not in cell.direction:
            lexer.fail(f"{cell_name} has no pin {pin} ({instance_name})")
        else:
            pin_bits = cell.pin_bits(pin)
            if bits is None:
                for bit in pin_bits:
                    connections[bit] = None
            elif len(bits) != len(pin_bits):
                lexer.fail(f"{instance_name}.{pin} takes {len(pin_bits)} bits, connected to {len(bits)}")
            else:
                for bit, net in zip(pin_bits, bits):
                    connections[bit] = net
        if lexer.current[1] == ",":
            lexer.advance()
        elif lexer.current[1] != ")":
            lexer.fail(f"connection list of {instance_name} not understood")
    lexer.expect(")")
    lexer.expect(";")
    netlist.instances.append((cell_name, instance_name, connections))


def read_verilog(path, cells):
    try:
        with open(path) as source:
            text = source.read()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read netlist {path}: {error}")
    lexer = Lexer(path, text)
    modules = []
    while lexer.current[0] is not None:
        if lexer.current != ("keyword", "module"):
            lexer.fail(f"expected 'module', found {lexer.current[1]!r}")
        lexer.advance()
        netlist = Netlist()
        netlist.name = lexer.name()
        modules.append(netlist)

        # port names
        header = []
        if lexer.current[1] == "(":
            lexer.advance()
            while lexer.current[1] != ")":
                if lexer.current[0] != "name":
                    lexer.fail("only a plain port list is supported in a module header")
                header.append(lexer.name())
                if lexer.current[1] == ",":
                    lexer.advance()
            lexer.advance()
        lexer.expect(";")

        # body
        while lexer.current != ("keyword", "endmodule"):
            kind, value = lexer.current
            if kind is None:
                lexer.fail(f"module {netlist.name} has no endmodule")
            if kind == "keyword" and value in ("input", "output", "inout", "wire"):
                lexer.advance()
                read_declaration(lexer, netlist, value)
            elif kind == "keyword" and value == "assign":
                lexer.advance()
                while True:
                    target = expression_bits(lexer, netlist)
                    lexer.expect("=")
                    source_bits = expression_bits(lexer, netlist)
                    if len(target) != len(source_bits):
                        lexer.fail("assign with unequal widths")
                    if any(isinstance(bit, int) for bit in target):
                        lexer.fail("assign to a constant")
                    netlist.assigns += list(zip(target, source_bits))
                    if lexer.current[1] != ",":
                        break
                    lexer.advance()
                lexer.expect(";")
            elif kind == "name":
                lexer.advance()
                read_instance(lexer, netlist, cells, value)
            else:
                lexer.fail(f"statement not understood at {value!r}")
        lexer.advance()
        missing = [name for name in header if name not in netlist.ports]
        if missing:
            lexer.fail(f"ports without direction: {', '.join(missing[:5])}")
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules; a flat netlist of one module is needed")
    return modules[0]


# ------------------------------------------------------------------------------
#  Cell roles
# ------------------------------------------------------------------------------

def output_role(cell, pin):
    """('constant', v), ('logic', inputs), ('state', None) or ('unknown', reason)."""
    if cell.name in MACROS or cell.memory:
        return ("unknown", "macro output")
    if pin in cell.three_state:
        return ("unknown", "tri-state output")
    if cell.direction.get(pin) == "inout":
        return ("unknown", "inout pin")
    tree = cell.functions.get(pin)
    if tree is None:
        return ("unknown", "no known function")
    variables = function_variables(tree)
    if not variables:
        return ("constant", evaluate(tree, {}))
    if cell.state_groups:
        states = set()
        for kind, arguments, _ in cell.state_groups:
            if kind not in ("ff", "latch"):
                return ("unknown", f"{kind} group")
            states.update(arguments)
        if len(cell.state_groups) == 1 and len(variables) == 1 and variables <= states:
            return ("state", None)
        return ("unknown", "output mixes state and inputs")
    if cell.statetable:
        return ("unknown", "statetable")
    if any(cell.direction.get(name) != "input" for name in variables):
        return ("unknown", "function of a non-input pin")
    return ("logic", sorted(variables))


def show(bit):
    if isinstance(bit, tuple):
        return f"{bit[0]}[{bit[1]}]"
    if isinstance(bit, int):
        return "1'bx" if bit == UNKNOWN else f"1'b{bit}"
    return bit


# ------------------------------------------------------------------------------
#  Connectivity and tracing
# ------------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.roles = {}
        self.constants = {}
        self.registers = {}
        for name, direction in netlist.ports.items():
            if direction in ("input", "inout"):
                bits = net_bits_of(netlist, name)
                for bit in bits:
                    self.add_driver(bit, ("port", name, direction))
        for target, source in netlist.assigns:
            self.add_driver(target, ("assign", source))
        for index, (cell_name, _, connections) in enumerate(netlist.instances):
            cell = cells[cell_name]
            for pin, net in connections.items():
                if net is None or isinstance(net, int):
                    continue
                if cell.direction.get(pin) in ("output", "inout"):
                    self.add_driver(net, ("pin", index, pin))

    def add_driver(self, bit, driver):
        self.drivers.setdefault(bit, []).append(driver)

    def role(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.roles:
            self.roles[key] = output_role(self.cells[cell_name], pin)
        return self.roles[key]

    def constant(self, bit, active=None):
        """Constant value of a net through logic, else UNKNOWN."""
        if isinstance(bit, int):
            return bit
        if bit in self.constants:
            return self.constants[bit]
        active = set() if active is None else active
        if bit in active:
            return UNKNOWN
        active.add(bit)
        value = UNKNOWN
        drivers = self.drivers.get(bit, [])
        if len(drivers) == 1:
            driver = drivers[0]
            if driver[0] == "assign":
                value = self.constant(driver[1], active)
            elif driver[0] == "pin":
                cell_name, _, connections = self.netlist.instances[driver[1]]
                kind, detail = self.role(cell_name, driver[2])
                if kind == "constant":
                    value = detail
                elif kind == "logic":
                    values = {}
                    for pin in detail:
                        net = connections.get(pin)
                        values[pin] = UNKNOWN if net is None else self.constant(net, active)
                    value = evaluate(self.cells[cell_name].functions[driver[2]], values)
        active.discard(bit)
        self.constants[bit] = value
        return value

    def origin(self, bit):
        """Net name and the first driver past buffers and inverters."""
        text = show(bit)
        seen = set()
        while not isinstance(bit, int) and bit not in seen:
            seen.add(bit)
            drivers = self.drivers.get(bit, [])
            if len(drivers) != 1:
                return text + (" (undriven)" if not drivers else " (several drivers)")
            driver = drivers[0]
            if driver[0] == "port":
                return f"{text} from port {driver[1]}"
            if driver[0] == "assign":
                bit = driver[1]
                continue
            cell_name, instance_name, connections = self.netlist.instances[driver[1]]
            kind, detail = self.role(cell_name, driver[2])
            if kind != "logic" or len(detail) != 1 or connections.get(detail[0]) is None:
                return f"{text} from {instance_name} ({cell_name})"
            bit = connections[detail[0]]
        return f"{text} from {show(bit)}"

    def register(self, index):
        """(kind, reset nets, inactive) of a flop or latch."""
        if index in self.registers:
            return self.registers[index]
        cell_name, _, connections = self.netlist.instances[index]
        cell = self.cells[cell_name]
        kind, _, attributes = cell.state_groups[0]
        resets = []
        inactive = True
        for control in ("clear", "preset"):
            if control not in attributes:
                continue
            tree = parse_function(attributes[control])
            values = {}
            for pin in sorted(function_variables(tree)):
                net = connections.get(pin)
                values[pin] = UNKNOWN if net is None else self.constant(net)
                resets.append(f"{pin}={'unconnected' if net is None else self.origin(net)}")
            if evaluate(tree, values) != 0:
                inactive = False
        result = (kind, resets, inactive)
        self.registers[index] = result
        return result

    def trace(self, start):
        """Sources of one macro pin: registers, constants and violations."""
        registers = set()
        constants = 0
        violations = []
        stack = [start]
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, int):
                if bit == UNKNOWN:
                    violations.append(("unknown literal", "1'bx", ""))
                else:
                    constants += 1
                continue
            if bit in seen:
                continue
            seen.add(bit)
            drivers = self.drivers.get(bit, [])
            if not drivers:
                violations.append(("undriven net", show(bit), ""))
            elif len(drivers) > 1:
                violations.append(("net with several drivers", show(bit), ""))
            for driver in drivers:
                if driver[0] == "port":
                    violations.append((f"{driver[2]} port", show(bit), ""))
                elif driver[0] == "assign":
                    stack.append(driver[1])
                else:
                    self.trace_pin(driver[1], driver[2], stack, registers, violations)
        return registers, constants, violations

    def trace_pin(self, index, pin, stack, registers, violations):
        cell_name, instance_name, connections = self.netlist.instances[index]
        kind, detail = self.role(cell_name, pin)
        if kind == "constant":
            stack.append(detail)
        elif kind == "logic":
            for input_pin in detail:
                net = connections.get(input_pin)
                if net is None:
                    violations.append(("unconnected input", f"{instance_name}.{input_pin} ({cell_name})", ""))
                else:
                    stack.append(net)
        elif kind == "state":
            registers.add(index)
            state_kind, resets, inactive = self.register(index)
            if not inactive:
                label = "latch with reset" if state_kind == "latch" else "register with reset"
                violations.append((label, f"{instance_name} ({cell_name})", ", ".join(resets)))
        else:
            violations.append((detail, f"{instance_name}.{pin} ({cell_name})", ""))


# ------------------------------------------------------------------------------
#  Check
# ------------------------------------------------------------------------------

def check(design, cells, buses):
    results = []
    for index, (cell_name, instance_name, connections) in enumerate(design.netlist.instances):
        if cell_name not in MACROS:
            continue
        cell = cells[cell_name]
        pins = 0
        registers = set()
        constants = 0
        violations = []
        for bus in buses:
            if bus not in cell.buses:
                raise Failure(f"{cell_name} has no bus {bus} in its Liberty")
            for pin in cell.buses[bus]:
                pins += 1
                net = connections.get(pin)
                if net is None:
                    violations.append((pin, "unconnected macro pin", f"{instance_name}.{pin}", ""))
                    continue
                pin_registers, pin_constants, pin_violations = design.trace(net)
                registers |= pin_registers
                constants += pin_constants
                if not pin_registers and not pin_constants and not pin_violations:
                    pin_violations = [("no source found", show(net), "")]
                violations += [(pin,) + violation for violation in pin_violations]
        results.append((instance_name, cell_name, pins, registers, constants, violations))
    return results


def write_netlist(definition, out, openroad):
    name = os.path.splitext(os.path.basename(definition))[0]
    netlist = os.path.join(out, f"{name}.v")
    log = os.path.join(out, f"{name}.netlist.log")
    environment = dict(os.environ, NETLIST_DEF=definition, NETLIST_OUT=netlist)
    if os.path.exists(netlist):
        os.remove(netlist)
    with open(log, "w") as log_file:
        status = subprocess.call(openroad.split() + ["-no_init", "-exit",
                                 os.path.join(ROOT, "scripts", "write_netlist.tcl")],
                                 env=environment, stdout=log_file, stderr=subprocess.STDOUT, cwd=ROOT)
    if status != 0 or not os.path.isfile(netlist):
        raise Failure(f"no netlist written from {definition} (see {log})")
    return netlist


def main():
    parser = argparse.ArgumentParser(description="SRAM address and data pins against sources with reset")
    parser.add_argument("design", help="netlist (.v) or layout (.def)")
    parser.add_argument("--liberty", action="append",
                        help="Liberty file, repeatable (default: the kit's typical cells and SRAMs)")
    parser.add_argument("--out", default="build/memory_pins")
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--bus", action="append",
                        help="macro bus to check, repeatable (default: " + " ".join(CHECKED_BUSES) + ")")
    parser.add_argument("--show", type=int, default=3, help="violations printed per macro")
    arguments = parser.parse_args()

    start = time.time()
    sys.setrecursionlimit(20000)
    name = os.path.basename(arguments.design)
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, os.path.splitext(name)[0] + ".report")
    try:
        # libraries
        libraries = arguments.liberty or [CELL_LIBERTY] + [
            os.path.join(SRAM_LIBERTY_DIR, f"{macro}_typ_1p20V_25C.lib") for macro in MACROS]
        cells = {}
        for library in libraries:
            read_liberty(library, cells)

        # netlist
        netlist_path = arguments.design
        if not os.path.isfile(netlist_path):
            raise Failure(f"no file {netlist_path}")
        if netlist_path.endswith(".def"):
            netlist_path = write_netlist(os.path.abspath(netlist_path), arguments.out, arguments.openroad)
        netlist = read_verilog(netlist_path, cells)
        design = Design(netlist, cells)

        results = check(design, cells, arguments.bus or CHECKED_BUSES)
        if not results:
            raise Failure(f"no instance of {', '.join(MACROS)} in {name}")
    except Failure as error:
        print(f"memory pins: FAIL, cannot check {name}: {error}")
        return 1
    except Exception as error:
        print(f"memory pins: FAIL, cannot check {name}: {type(error).__name__} {error}")
        return 1

    # table
    header = (f"{'macro':34s} {'cell':34s} {'pins':>5s} {'registers':>9s} {'with reset':>10s} "
              f"{'constants':>9s} {'failing pins':>12s}")
    lines = [f"memory pins of {arguments.design}", "", header]
    total_pins = 0
    total_registers = set()
    total_violations = 0
    failing_pins = 0
    for instance_name, cell_name, pins, registers, constants, violations in results:
        failing = len({violation[0] for violation in violations})
        with_reset = sum(1 for index in registers if not design.register(index)[2])
        lines.append(f"{instance_name:34s} {cell_name:34s} {pins:5d} {len(registers):9d} {with_reset:10d} "
                     f"{constants:9d} {failing:12d}")
        total_pins += pins
        total_registers |= registers
        total_violations += len(violations)
        failing_pins += failing
    print("\n".join(lines[2:]))

    # violations
    if total_violations:
        print()
        lines.append("")
    for instance_name, _, _, _, _, violations in results:
        for number, (pin, kind, source, reset) in enumerate(violations):
            text = f"{instance_name} {pin}: {kind}, {source}" + (f", reset {reset}" if reset else "")
            lines.append(text)
            if number < arguments.show:
                print(text)
        if len(violations) > arguments.show:
            print(f"{instance_name}: {len(violations) - arguments.show} more violations in {report_path}")
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")

    seconds = time.time() - start
    summary = (f"{len(results)} macros, {total_pins} pins, {len(total_registers)} registers, "
               f"{total_violations} violations on {failing_pins} pins, {name}, {seconds:.0f} s")
    if total_violations:
        print(f"memory pins: FAIL, {summary}")
        return 1
    print(f"memory pins: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
