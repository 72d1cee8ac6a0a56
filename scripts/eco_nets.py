#!/usr/bin/env python3
# Netlist nets of RTL signals

import argparse
import gzip
import json
import math
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
START = time.time()


class Failure(Exception):
    pass


def log(message):
    print(f"[{time.time() - START:6.1f}s] {message}", flush=True)


# Liberty

LIBERTY_COMMENT = re.compile(r"/\*.*?\*/", re.S)
LIBERTY_TABLE = re.compile(r"\b(?:values|index_\d)\s*\([^)]*\)\s*;?")
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\\n]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]|\n')


class LibertyGroup:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    return word[1:-1] if len(word) > 1 and word[0] == '"' and word[-1] == '"' else word


def parse_liberty(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = LIBERTY_COMMENT.sub(" ", text).replace("\\\n", " ")
    text = LIBERTY_TABLE.sub(" ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = LibertyGroup("root", [])
    stack = [root]
    count = len(tokens)

    def near(position):
        return " ".join(token for token in tokens[max(0, position - 12):position + 3] if token != "\n")

    def following(position):
        while position < count and tokens[position] == "\n":
            position += 1
        return position

    position = 0
    while position < count:
        word = tokens[position]
        if word in ("\n", ";"):
            position += 1
            continue
        if word == "}":
            if len(stack) == 1:
                raise Failure(f"{path}: unbalanced '}}' in '{near(position)}'")
            stack.pop()
            position += 1
            continue
        after = following(position + 1)
        mark = tokens[after] if after < count else ""

        # Simple attribute, ended by a semicolon or, where one is missing, the line end
        if mark == ":":
            end = after + 1
            while end < count and tokens[end] not in (";", "\n", "}"):
                end += 1
            stack[-1].attributes[word] = " ".join(unquote(token) for token in tokens[after + 1:end])
            position = end
            continue

        if mark != "(":
            raise Failure(f"{path}: cannot read '{near(position)}'")
        end = after + 1
        arguments = []
        while end < count and tokens[end] != ")":
            if tokens[end] not in (",", "\n"):
                arguments.append(unquote(tokens[end]))
            end += 1
        if end >= count:
            raise Failure(f"{path}: unclosed '(' in '{near(position)}'")
        end = following(end + 1)
        if end < count and tokens[end] == "{":
            group = LibertyGroup(word, arguments)
            stack[-1].groups.append(group)
            stack.append(group)
            end += 1
        position = end
    if len(stack) != 1:
        raise Failure(f"{path}: {len(stack) - 1} groups left open")
    return root


FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|([!'*&+|^()]))")


def compile_function(text, pins):
    """Translate a Liberty function into Python over big-integer bit vectors, with M
    the all-ones mask, and return the source and the pins it reads."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise Failure(f"function {text!r}: cannot read at {text[position:]!r}")
        tokens.append(match.group(match.lastindex) if match.lastindex != 2 else "#" + match.group(2))
        position = match.end()
    used = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        word = peek()
        if word is None:
            raise Failure(f"function {text!r}: ends early")
        if word == "!":
            take()
            return f"(M ^ {primary()})"
        if word == "(":
            take()
            inner = disjunction()
            if take() != ")":
                raise Failure(f"function {text!r}: missing ')'")
            result = f"({inner})"
        elif word in ("#0", "#1"):
            take()
            result = "0" if word == "#0" else "M"
        elif re.match(r"[A-Za-z_]", word):
            take()
            if word not in pins:
                raise Failure(f"function {text!r}: unknown pin {word}")
            if word not in used:
                used.append(word)
            result = f"p_{word}"
        else:
            raise Failure(f"function {text!r}: unexpected {word!r}")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    source = disjunction()
    if peek() is not None:
        raise Failure(f"function {text!r}: trailing {peek()!r}")
    return source, used


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.widths = {}
        self.state = None
        self.sequential = False
        self.role = "logic"


def load_library(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"liberty file missing: {path}")
        root = parse_liberty(path)
        libraries = root.children("library")
        if not libraries:
            raise Failure(f"{path}: no library group")
        library = libraries[0]
        types = {}
        for group in library.children("type"):
            low, high = int(group.attributes.get("bit_to", 0)), int(group.attributes.get("bit_from", 0))
            types[group.names[0]] = abs(high - low) + 1
        for group in library.children("cell"):
            if group.names[0] in cells:
                continue
            cells[group.names[0]] = read_cell(path, group, types)
    return cells


def read_cell(path, group, types):
    cell = Cell(group.names[0])
    pins = []
    for member in group.groups:
        if member.kind == "pin":
            pins.append((member.names[0], member, 1))
        elif member.kind == "bus":
            width = types.get(member.attributes.get("bus_type", ""), 0)
            if not width:
                raise Failure(f"{path}: cell {cell.name} bus {member.names[0]} has no width")
            pins.append((member.names[0], member, width))
    names = [name for name, _, _ in pins]
    flops = group.children("ff")
    others = group.children("latch") + group.children("statetable") + group.children("memory")
    if flops:
        flop = flops[0]
        cell.sequential = True
        cell.role = "flop"
        state, state_inverted = flop.names[0], flop.names[1]
        source, used = compile_function(flop.attributes.get("next_state", ""), names)
        if "D" not in used:
            raise Failure(f"{path}: flop {cell.name} has no D pin in its next state")

        # Find whether the state variable holds D or its complement, other inputs low
        function = function_of(source, used)
        table = tuple(function(1, *[value if pin == "D" else 0 for pin in used]) for value in (0, 1))
        if table not in ((0, 1), (1, 0)):
            raise Failure(f"{path}: flop {cell.name} does not load D with its other inputs low")
        cell.state = (source, used, table == (1, 0))
    elif others:
        cell.sequential = True
        cell.role = "macro" if group.children("memory") else "gate"
    for name, member, width in pins:
        direction = member.attributes.get("direction", "")
        cell.widths[name] = width
        if direction == "input":
            cell.inputs.append(name)
        elif direction == "output":
            function = member.attributes.get("function")
            if flops and function in (state, state_inverted):
                cell.outputs[name] = ("state", (function == state_inverted) != cell.state[2])
            elif cell.sequential and not flops:
                cell.outputs[name] = ("free", None)
            elif function is None:
                cell.outputs[name] = ("unknown", None)
            else:
                source, used = compile_function(function, names)
                cell.outputs[name] = ("logic", (source, used))
        elif direction not in ("internal", ""):
            raise Failure(f"{path}: cell {cell.name} pin {name} direction {direction}")
    return cell


FUNCTIONS = {}


def function_of(source, used):
    key = (source, tuple(used))
    if key not in FUNCTIONS:
        arguments = ", ".join(["M"] + [f"p_{name}" for name in used])
        FUNCTIONS[key] = eval(f"lambda {arguments}: {source}")
    return FUNCTIONS[key]


def repeater_kind(cell):
    """Return 'buffer' or 'inverter' for a one-input one-output cell that repeats its input."""
    if len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    kind, detail = next(iter(cell.outputs.values()))
    if kind != "logic" or detail[1] != cell.inputs:
        return None
    function = function_of(*detail)
    table = (function(1, 0), function(1, 1))
    return {(0, 1): "buffer", (1, 0): "inverter"}.get(table)


# Gate netlist

VERILOG_TOKEN = re.compile(
    r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=#])|(\S))"
)


class Netlist:
    def __init__(self):
        self.net_names = []
        self.scalars = {}
        self.buses = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []
        self.implicit = 0

    def add_net(self, name):
        self.net_names.append(name)
        return len(self.net_names) - 1

    def declare(self, name, high, low):
        if high is None:
            if name in self.scalars or name in self.buses:
                return
            self.scalars[name] = self.add_net(name)
            return
        if name in self.buses:
            if self.buses[name][:2] != (high, low):
                raise Failure(f"bus {name} declared as [{high}:{low}] and {list(self.buses[name][:2])}")
            return
        step = 1 if high >= low else -1
        bits = {index: self.add_net(f"{name}[{index}]") for index in range(low, high + step, step)}
        self.buses[name] = (high, low, bits)


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise Failure(f"netlist missing: {path}")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(6) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise Failure(f"{path}:{line}: unexpected character {match.group(6)!r}")
        word = match.group(match.lastindex)
        if match.lastindex == 1:
            word = word[1:]
            tokens.append(("name", word))
        elif match.lastindex == 2:
            tokens.append(("name", word))
        elif match.lastindex == 3:
            tokens.append(("const", word))
        elif match.lastindex == 4:
            tokens.append(("number", word))
        else:
            tokens.append(("mark", word))
    netlist = Netlist()
    netlist.constant = {0: netlist.add_net("1'b0"), 1: netlist.add_net("1'b1")}
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if position >= count or tokens[position][1] != value:
            found = tokens[position][1] if position < count else "end of file"
            raise Failure(f"{path}: expected {value!r}, found {found!r} (token {position})")
        position += 1

    def word():
        nonlocal position
        if position >= count or tokens[position][0] != "name":
            found = tokens[position][1] if position < count else "end of file"
            raise Failure(f"{path}: expected a name, found {found!r} (token {position})")
        position += 1
        return tokens[position - 1][1]

    def number():
        nonlocal position
        if position >= count or tokens[position][0] != "number":
            raise Failure(f"{path}: expected a number (token {position})")
        position += 1
        return int(tokens[position - 1][1])

    def net_bits(name, high=None, low=None):
        if name in netlist.buses:
            bus_high, bus_low, bits = netlist.buses[name]
            if high is None:
                high, low = bus_high, bus_low
            step = -1 if high >= low else 1
            try:
                return [bits[index] for index in range(high, low + step, step)]
            except KeyError:
                raise Failure(f"{path}: {name}[{high}:{low}] is out of range") from None
        if high is not None:
            raise Failure(f"{path}: bit select on scalar {name}")
        if name not in netlist.scalars:
            netlist.implicit += 1
            netlist.declare(name, None, None)
        return [netlist.scalars[name]]

    def expression():
        """Return the nets of an expression, most significant first."""
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            bits = []
            while True:
                bits += expression()
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if kind == "const":
            position += 1
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise Failure(f"{path}: constant {value} holds x or z")
            number_value = int(digits, base)
            return [netlist.constant[(number_value >> bit) & 1] for bit in reversed(range(int(width)))]
        name = word()
        if position < count and tokens[position][1] == "[":
            position += 1
            high = number()
            low = high
            if tokens[position][1] == ":":
                position += 1
                low = number()
            expect("]")
            return net_bits(name, high, low)
        return net_bits(name)

    def range_or_none():
        nonlocal position
        if tokens[position][1] != "[":
            return None, None
        position += 1
        high = number()
        expect(":")
        low = number()
        expect("]")
        return high, low

    expect("module")
    if word() != top:
        raise Failure(f"{path}: first module is not {top}")
    expect("(")
    while tokens[position][1] != ")":
        position += 1
    position += 1
    expect(";")
    while True:
        if position >= count:
            raise Failure(f"{path}: no endmodule")
        kind, value = tokens[position]
        if value == "endmodule":
            position += 1
            break
        if value in ("input", "output", "wire", "inout"):
            position += 1
            high, low = range_or_none()
            while True:
                name = word()
                netlist.declare(name, high, low)
                if value == "input":
                    netlist.inputs.append(name)
                elif value == "output":
                    netlist.outputs.append(name)
                elif value == "inout":
                    raise Failure(f"{path}: inout port {name}")
                if tokens[position][1] == ",":
                    position += 1
                    continue
                expect(";")
                break
            continue
        if value == "assign":
            position += 1
            left = expression()
            expect("=")
            right = expression()
            expect(";")
            if len(left) != len(right):
                raise Failure(f"{path}: assign of unequal widths")
            netlist.assigns += list(zip(left, right))
            continue
        if kind != "name":
            raise Failure(f"{path}: unexpected {value!r} (token {position})")
        master = word()
        if tokens[position][1] == "#":
            raise Failure(f"{path}: parameters on instance of {master}")
        name = word()
        expect("(")
        pins = {}
        while tokens[position][1] != ")":
            expect(".")
            pin = word()
            expect("(")
            pins[pin] = expression() if tokens[position][1] != ")" else []
            expect(")")
            if tokens[position][1] == ",":
                position += 1
        position += 1
        expect(";")
        netlist.instances.append((name, master, pins))
    return netlist


# RTL through Yosys

def yosys_pattern(name):
    return re.sub(r"([\[\]*?\\])", r"\\\1", name)


def stub_source(library, names):
    lines = []
    for name in names:
        cell = library.get(name)
        if cell is None:
            raise Failure(f"black box {name} is in no Liberty file")
        ports = []
        for pin in cell.inputs + list(cell.outputs):
            direction = "input" if pin in cell.inputs else "output"
            width = cell.widths[pin]
            ports.append(f"{direction} {f'[{width - 1}:0] ' if width > 1 else ''}{pin}")
        lines.append(f"(* blackbox *) module {name}({', '.join(ports)}); endmodule")
    return "\n".join(lines) + "\n"


def run_yosys(arguments, library, keep_names):
    files = sorted(name for name in os.listdir(arguments.rtl_dir) if name.endswith(".sv"))
    package = os.path.join(arguments.rtl_dir, "idu_pkg.sv")
    if not os.path.isfile(package):
        raise Failure(f"{package} missing")
    sources = [package] + [os.path.join(arguments.rtl_dir, name) for name in files if name != "idu_pkg.sv"]
    work = arguments.work
    stubs = os.path.join(work, "eco_nets_stubs.v")
    with open(stubs, "w") as handle:
        handle.write(stub_source(library, arguments.black_boxes))
    output = os.path.join(work, "eco_nets_rtl.json")
    keep = " ".join(f"w:{yosys_pattern(name)}" for name in sorted(keep_names))

    # Keep the asked wires, then lower to single-bit gates without touching the flops
    script = [
        f"read_verilog -lib {shlex.quote(stubs)}",
        f"read_slang -j {arguments.threads} --top {arguments.top} --no-implicit-memories "
        + " ".join(shlex.quote(source) for source in sources),
        f"hierarchy -check -top {arguments.top}",
        "proc",
        "flatten",
        f"setattr -set keep 1 {keep}" if keep else "",
        "opt_expr",
        "opt_clean",
        "techmap",
        "opt_expr",
        "opt_clean",
        "stat",
        f"write_json {shlex.quote(output)}",
    ]
    script_path = os.path.join(work, "eco_nets_rtl.ys")
    with open(script_path, "w") as handle:
        handle.write("\n".join(line for line in script if line) + "\n")
    log_path = os.path.join(work, "eco_nets_yosys.log")
    environment = dict(os.environ, YOSYS_MAX_THREADS=str(arguments.threads))
    if os.path.exists(output):
        os.remove(output)
    result = subprocess.run(
        ["yosys", "-q", "-l", log_path, "-s", script_path],
        env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
    )
    if result.returncode != 0 or not os.path.isfile(output):
        tail = "".join(open(log_path).readlines()[-15:]) if os.path.isfile(log_path) else result.stderr
        raise Failure(f"yosys failed (log {log_path}):\n{tail}")
    with open(output) as handle:
        return json.load(handle)


# Simulation model shared by both designs

class Circuit:
    def __init__(self, label):
        self.label = label
        self.size = 0
        self.gates = []
        self.driven = set()

    def gate(self, function, inputs, output):
        if output in self.driven:
            raise Failure(f"{self.label}: net {output} has two drivers")
        self.driven.add(output)
        self.gates.append((function, inputs, output))

    def order(self):
        """Sort the gates so that each one follows the drivers of its inputs."""
        driver = {}
        for index, (_, _, output) in enumerate(self.gates):
            driver[output] = index
        readers = defaultdict(list)
        pending = [0] * len(self.gates)
        for index, (_, inputs, _) in enumerate(self.gates):
            for net in set(inputs):
                if net in driver:
                    pending[index] += 1
                    readers[driver[net]].append(index)
        ready = [index for index, value in enumerate(pending) if value == 0]
        ordered = []
        while ready:
            index = ready.pop()
            ordered.append(self.gates[index])
            for reader in readers[index]:
                pending[reader] -= 1
                if pending[reader] == 0:
                    ready.append(reader)
        if len(ordered) != len(self.gates):
            raise Failure(f"{self.label}: {len(self.gates) - len(ordered)} gates sit in combinational loops")
        self.gates = ordered

    def simulate(self, mask, sources):
        values = [0] * self.size
        for net, value in sources.items():
            values[net] = value
        for function, inputs, output in self.gates:
            values[output] = function(mask, *[values[net] for net in inputs])
        return values


GATE_FUNCTIONS = {
    "buf": lambda M, a: a,
    "not": lambda M, a: M ^ a,
    "and": lambda M, a, b: a & b,
    "nand": lambda M, a, b: M ^ (a & b),
    "or": lambda M, a, b: a | b,
    "nor": lambda M, a, b: M ^ (a | b),
    "xor": lambda M, a, b: a ^ b,
    "xnor": lambda M, a, b: M ^ a ^ b,
    "andnot": lambda M, a, b: a & (M ^ b),
    "ornot": lambda M, a, b: a | (M ^ b),
    "mux": lambda M, a, b, s: (a & (M ^ s)) | (b & s),
    "nmux": lambda M, a, b, s: M ^ ((a & (M ^ s)) | (b & s)),
}
RTL_GATES = {
    "$_BUF_": ("buf", ("A",)),
    "$_NOT_": ("not", ("A",)),
    "$_AND_": ("and", ("A", "B")),
    "$_NAND_": ("nand", ("A", "B")),
    "$_OR_": ("or", ("A", "B")),
    "$_NOR_": ("nor", ("A", "B")),
    "$_XOR_": ("xor", ("A", "B")),
    "$_XNOR_": ("xnor", ("A", "B")),
    "$_ANDNOT_": ("andnot", ("A", "B")),
    "$_ORNOT_": ("ornot", ("A", "B")),
    "$_MUX_": ("mux", ("A", "B", "S")),
    "$_NMUX_": ("nmux", ("A", "B", "S")),
}


class Rtl:
    """The flattened RTL as single-bit gates, with its registers and black boxes."""

    def __init__(self, data, top, black_boxes):
        if top not in data.get("modules", {}):
            raise Failure(f"yosys output has no module {top}")
        module = data["modules"][top]
        self.circuit = Circuit("RTL")
        self.ports = {}
        self.wires = {}
        self.bit_names = defaultdict(list)
        self.flops = []
        self.boxes = []
        self.undefined = 0
        ids = {}

        def net(bit, read=False):
            if bit in ("0", "1"):
                bit = "const" + bit
            elif bit in ("x", "z"):
                self.undefined += read
                bit = "undefined"
            if bit not in ids:
                ids[bit] = len(ids)
            return ids[bit]

        self.zero, self.one, self.x = net("0"), net("1"), net("x")
        for name, port in module["ports"].items():
            self.ports[name] = (port["direction"], [net(bit) for bit in port["bits"]])
        for name, entry in module["netnames"].items():
            bits = [net(bit) for bit in entry["bits"]]
            offset = entry.get("offset", 0)
            upto = bool(entry.get("upto", 0))
            self.wires[name] = (bits, offset, upto)
            if entry.get("hide_name"):
                continue
            for position, bit in enumerate(bits):
                if bit in (self.zero, self.one):
                    continue
                index = offset + (len(bits) - 1 - position if upto else position)
                self.bit_names[bit].append((name, index, len(bits)))
        unknown = set()
        for name, cell in module["cells"].items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in RTL_GATES:
                operator, pins = RTL_GATES[kind]
                inputs = [net(connections[pin][0], True) for pin in pins]
                output = net(connections["Y"][0])
                self.circuit.gate(GATE_FUNCTIONS[operator], inputs, output)
            elif kind == "$_DFF_P_":
                self.flops.append((net(connections["D"][0], True), net(connections["Q"][0])))
            elif kind in black_boxes:
                directions = cell.get("port_directions", {})
                pins = {pin: [net(bit) for bit in bits] for pin, bits in connections.items()}
                outputs = {pin: bits for pin, bits in pins.items() if directions.get(pin) == "output"}
                inputs = {pin: bits for pin, bits in pins.items() if directions.get(pin) == "input"}
                self.boxes.append((name, kind, inputs, outputs))
            elif kind == "$scopeinfo":
                continue
            else:
                unknown.add(kind)
        if unknown:
            raise Failure(f"RTL holds cells the simulator does not model: {', '.join(sorted(unknown))}")
        self.circuit.size = len(ids)
        self.circuit.order()

    def add_gate(self, operator, inputs):
        """Append a gate after all others, for the targets built from expressions.
        Constant inputs are folded, so that a target with a constant operand shows as
        constant in the RTL."""
        zero, one = self.zero, self.one
        if operator == "not" and inputs[0] in (zero, one):
            return one if inputs[0] == zero else zero
        if operator in ("and", "or", "xor"):
            left, right = inputs
            for constant, other in ((left, right), (right, left)):
                if constant == zero:
                    return zero if operator == "and" else other
                if constant == one and operator != "xor":
                    return other if operator == "and" else one
        output = self.circuit.size
        self.circuit.size += 1
        self.circuit.gate(GATE_FUNCTIONS[operator], inputs, output)
        return output

    def resolve(self, name):
        """Return the nets of a wire or of one bit of it, least significant first."""
        if name in self.wires:
            return list(self.wires[name][0])
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match and match.group(1) in self.wires:
            bits, offset, upto = self.wires[match.group(1)]
            index = int(match.group(2)) - offset
            if 0 <= index < len(bits):
                return [bits[len(bits) - 1 - index] if upto else bits[index]]
        return None


# Register and black-box matching

FLOP_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+$")
TRAILING_INDEXES = re.compile(r"^(.*?)((?:\[\d+\])+)$")


def rtl_register_names(rtl):
    names = {}
    for data, q in rtl.flops:
        for wire, index, width in rtl.bit_names.get(q, []):
            names.setdefault(f"{wire}[{index}]", q)
            if width == 1:
                names.setdefault(wire, q)
    return names


def match_registers(rtl, netlist_flops):
    """Map each netlist flop to the RTL register bit of the same name."""
    names = rtl_register_names(rtl)
    matched = {}
    pending = []
    for instance in netlist_flops:
        name = FLOP_SUFFIX.sub("", instance)
        if name in names:
            matched[instance] = names[name]
        else:
            pending.append((instance, name))

    # Map unpacked arrays. The RTL wire is flat with element zero at the top, so the
    # array's shape is taken from the netlist names and checked against the wire width.
    shapes = defaultdict(list)
    for instance, name in pending:
        match = TRAILING_INDEXES.match(name)
        if match and match.group(2).count("[") >= 2:
            indexes = [int(value) for value in re.findall(r"\d+", match.group(2))]
            shapes[match.group(1)].append((instance, indexes))
    unmatched = []
    arrays = {}
    for base, members in shapes.items():
        dims = [max(indexes[position] for _, indexes in members) + 1 for position in range(len(members[0][1]))]
        if base not in rtl.wires or any(len(indexes) != len(dims) for _, indexes in members):
            continue
        width = dims[-1]
        elements = math.prod(dims[:-1])
        bits = rtl.resolve(base)
        if len(bits) != elements * width:
            continue
        arrays[base] = dims
        for instance, indexes in members:
            element = 0
            for dim, value in zip(dims[:-1], indexes[:-1]):
                element = element * dim + value
            flat = (elements - 1 - element) * width + indexes[-1]
            if bits[flat] in (rtl.zero, rtl.one):
                continue
            matched[instance] = bits[flat]
    for instance, name in pending:
        if instance not in matched:
            unmatched.append(instance)
    return matched, unmatched, arrays


# Random state

def biased_bits(generator, count, mode):
    if mode == 0:
        return generator.getrandbits(count)
    depth = abs(mode)
    value = generator.getrandbits(count)
    for _ in range(depth - 1):
        if mode > 0:
            value &= generator.getrandbits(count)
        else:
            value |= generator.getrandbits(count)
    return value


def random_state(keys, vectors, seed, segment):
    """Give every key a random vector. The first quarter of the segments is uniform; in
    the others each group of keys (one register, port or macro pin) leans to 0 or 1 so
    that rarely true signals are also seen true."""
    generator = random.Random(seed)
    segments = vectors // segment
    uniform = max(1, segments // 4)
    modes = (0, 3, -3, 6, -6, "mixed")
    groups = sorted(set(keys.values()))
    choice = {}
    for index in range(uniform, segments):
        for group in groups:
            choice[index, group] = generator.choice(modes)
    values = {}
    for key in sorted(keys, key=lambda key: str(key)):
        group = keys[key]
        value = 0
        for index in range(segments):
            mode = choice.get((index, group), 0)
            if mode == "mixed":
                mode = generator.choice((0, 3, -3))
            value |= biased_bits(generator, segment, mode) << (index * segment)
        values[key] = value
    return values


# Targets

EXPRESSION_TOKEN = re.compile(
    r"\s*(?:(?P<name>[A-Za-z_\\][\w$.\\]*(?:\[\d+\][\w$.]*)*)"
    r"|(?P<number>\d+'[bdhBDH][0-9a-fA-F_]+|\d+)"
    r"|(?P<op>==|!=|[~!&|^(),]))"
)


def split_expression(text):
    tokens = []
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"target {text!r}: cannot read at {text[position:]!r}")
        kind = match.lastgroup
        tokens.append((kind, match.group(kind)))
        position = match.end()
    return tokens


def expression_names(text):
    names = set()
    for kind, value in split_expression(text):
        if kind == "name" and value != "next":
            names.add(value)
            match = re.match(r"^(.*)\[\d+\]$", value)
            if match:
                names.add(match.group(1))
    return names


def parse_number(text):
    if "'" in text:
        width, digits = text.split("'")
        return int(digits[1:].replace("_", ""), {"b": 2, "d": 10, "h": 16}[digits[0].lower()])
    return int(text)


def compile_target(text, rtl, register_input):
    """Build a target as RTL gates and return its nets, least significant first."""
    tokens = split_expression(text)
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def lookup(name):
        bits = rtl.resolve(name)
        if bits is None:
            raise Failure(f"target {text!r}: no RTL signal {name}")
        return bits

    def widen(left, right):
        if len(left) == len(right):
            return left, right
        if len(left) == 1:
            return left * len(right), right
        if len(right) == 1:
            return left, right * len(left)
        raise Failure(f"target {text!r}: widths {len(left)} and {len(right)} differ")

    def combine(operator, left, right):
        left, right = widen(left, right)
        return [rtl.add_gate(operator, [a, b]) for a, b in zip(left, right)]

    def atom():
        kind, value = peek()
        if value == "(":
            take()
            result = disjunction()
            if take()[1] != ")":
                raise Failure(f"target {text!r}: missing ')'")
            return result
        if value in ("~", "!"):
            take()
            return [rtl.add_gate("not", [bit]) for bit in atom()]
        if kind == "number":
            take()
            number = parse_number(value)
            if number not in (0, 1):
                raise Failure(f"target {text!r}: a bare constant must be 0 or 1")
            return [rtl.one if number else rtl.zero]
        if kind == "name":
            take()
            if value == "next" and peek()[1] == "(":
                take()
                kind, name = take()
                if kind != "name" or take()[1] != ")":
                    raise Failure(f"target {text!r}: next() takes one signal name")
                result = []
                for bit in lookup(name):
                    if bit not in register_input:
                        raise Failure(f"target {text!r}: {name} is not a register output")
                    result.append(register_input[bit])
                return result
            return lookup(value)
        raise Failure(f"target {text!r}: unexpected {value!r}")

    def comparison():
        result = atom()
        if peek()[1] in ("==", "!="):
            operator = take()[1]
            kind, value = take()
            if kind != "number":
                raise Failure(f"target {text!r}: compare with a number")
            number = parse_number(value)
            if number >> len(result):
                raise Failure(f"target {text!r}: {value} does not fit {len(result)} bits")
            literals = [bit if (number >> position) & 1 else rtl.add_gate("not", [bit])
                        for position, bit in enumerate(result)]
            equal = literals[0]
            for literal in literals[1:]:
                equal = rtl.add_gate("and", [equal, literal])
            result = [equal if operator == "==" else rtl.add_gate("not", [equal])]
        return result

    def conjunction():
        result = comparison()
        while peek()[1] == "&":
            take()
            result = combine("and", result, comparison())
        return result

    def exclusive():
        result = conjunction()
        while peek()[1] == "^":
            take()
            result = combine("xor", result, conjunction())
        return result

    def disjunction():
        result = exclusive()
        while peek()[1] == "|":
            take()
            result = combine("or", result, exclusive())
        return result

    result = disjunction()
    if index != len(tokens):
        raise Failure(f"target {text!r}: trailing {tokens[index][1]!r}")
    return result


def read_targets(arguments):
    targets = []
    if arguments.targets:
        if not os.path.isfile(arguments.targets):
            raise Failure(f"targets file missing: {arguments.targets}")
        with open(arguments.targets) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    targets.append(line)
    targets += arguments.signal or []
    if not targets:
        raise Failure("no targets: give --targets or --signal")
    return targets


def target_label(text, position, width, rtl):
    if width == 1:
        return text
    if text in rtl.wires:
        bits, offset, upto = rtl.wires[text]
        return f"{text}[{offset + (width - 1 - position if upto else position)}]"
    return f"{text} [bit {position}]"


# Main flow

def library_paths(arguments):
    if arguments.liberty:
        return arguments.liberty
    result = subprocess.run(["make", "-s", "-p", "-n"], cwd=REPO, capture_output=True, text=True, timeout=120)
    for line in result.stdout.splitlines():
        if line.startswith("SLOW_LIB_FILES"):
            paths = line.split("=", 1)[1].split()
            if paths:
                return paths
    raise Failure("SLOW_LIB_FILES not found in the Makefile database")


def build_netlist_circuit(netlist, library):
    circuit = Circuit("netlist")
    circuit.size = len(netlist.net_names)
    flops = []
    boxes = []
    repeaters = {}
    loads = defaultdict(int)
    drivers = {}
    missing = set()
    for name, master, pins in netlist.instances:
        cell = library.get(master)
        if cell is None:
            missing.add(master)
            continue
        for pin, nets in pins.items():
            if pin not in cell.inputs and pin not in cell.outputs:
                raise Failure(f"{name}: {master} has no pin {pin}")
            if len(nets) != cell.widths[pin] and nets:
                raise Failure(f"{name}: pin {pin} has {len(nets)} nets for width {cell.widths[pin]}")
            if pin in cell.inputs:
                for net in nets:
                    loads[net] += 1
        outputs = {pin: pins.get(pin, []) for pin in cell.outputs}
        for pin, nets in outputs.items():
            for net in nets:
                if net in drivers:
                    raise Failure(f"net {netlist.net_names[net]} is driven by {drivers[net][0]} and {name}")
                drivers[net] = (name, master, pin)
        if cell.role == "flop":
            flops.append((name, master, pins, cell))
            continue
        if cell.sequential:
            boxes.append((name, master, pins, cell))
            continue
        kind = repeater_kind(cell)
        for pin, (role, detail) in cell.outputs.items():
            nets = outputs[pin]
            if not nets:
                continue
            if role != "logic":
                raise Failure(f"cell {master}: output {pin} has no function in the Liberty files")
            source, used = detail
            inputs = []
            for input_pin in used:
                if not pins.get(input_pin):
                    raise Failure(f"{name}: input {input_pin} of {master} is not connected")
                inputs.append(pins[input_pin][0])
            circuit.gate(function_of(source, used), inputs, nets[0])
            if kind:
                repeaters[nets[0]] = (inputs[0], kind)
    if missing:
        raise Failure(f"cells with no Liberty model: {', '.join(sorted(missing))}")
    for left, right in netlist.assigns:
        circuit.gate(lambda M, a: a, [right], left)
        repeaters[left] = (right, "buffer")
        loads[right] += 1
        drivers[left] = ("assign", "assign", "")
    for name in netlist.outputs:
        for net in bus_bits(netlist, name):
            loads[net] += 1

    # Refuse nets that are read but not driven, which would simulate as 0
    sources = set(netlist.constant.values())
    for name in netlist.inputs:
        sources.update(bus_bits(netlist, name))
    floating = sorted(netlist.net_names[net] for net in loads if net not in drivers and net not in sources)
    if floating:
        raise Failure(f"{len(floating)} nets are read but not driven: {', '.join(floating[:20])}")
    circuit.order()
    return circuit, flops, boxes, repeaters, loads, drivers


def bus_bits(netlist, name):
    """Return the nets of a port, least significant first."""
    if name in netlist.buses:
        high, low, bits = netlist.buses[name]
        return [bits[index] for index in sorted(bits)]
    return [netlist.scalars[name]]


def port_keys(netlist, name):
    if name in netlist.buses:
        high, low, bits = netlist.buses[name]
        return [(f"{name}[{index}]", bits[index]) for index in sorted(bits)]
    return [(name, netlist.scalars[name])]


def main():
    parser = argparse.ArgumentParser(description="Find the gate-netlist nets that carry RTL signals.")
    parser.add_argument("--rtl-dir", default="build/revision-final/rtl")
    parser.add_argument("--netlist", default="build/revision-final/final/idu.v")
    parser.add_argument("--targets", help="file of signals or expressions, one a line")
    parser.add_argument("--signal", action="append", help="extra signal or expression; may repeat")
    parser.add_argument("--out", default="build/eco-nets/report.txt")
    parser.add_argument("--work", default="build/eco-nets")
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--top", default="idu")
    parser.add_argument("--liberty", nargs="+", help="Liberty files instead of SLOW_LIB_FILES")
    parser.add_argument("--black-boxes", nargs="+", default=["ICGx2_ASAP7_75t_L", "fakeram_32x46"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--ignore-outputs", nargs="*", default=["scan_out"])
    parser.add_argument("--min-next-state", type=float, default=1.0,
                        help="least fraction of flops whose next state must agree")
    parser.add_argument("--steer-rounds", type=int, default=12)
    parser.add_argument("--separate-passes", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if not 1 <= arguments.threads <= 4:
        parser.error("--threads must be 1 to 4")
    segment = 256
    if arguments.vectors < segment or arguments.vectors % segment:
        parser.error(f"--vectors must be a multiple of {segment}")
    try:
        run(arguments, segment)
    except Failure as error:
        log(f"FAIL: {error}")
        sys.exit(1)


def run(arguments, segment):
    os.makedirs(arguments.work, exist_ok=True)
    targets = read_targets(arguments)
    keep_names = set()
    for text in targets:
        keep_names |= expression_names(text)
    log(f"{len(targets)} target lines")

    # Read the cell functions
    paths = library_paths(arguments)
    library = load_library(paths)
    log(f"read {len(paths)} Liberty files, {len(library)} cells")

    # Read the netlist
    netlist = read_netlist(arguments.netlist, arguments.top)
    circuit, flops, boxes, repeaters, loads, drivers = build_netlist_circuit(netlist, library)
    log(f"netlist: {len(netlist.instances)} instances, {len(netlist.net_names)} nets "
        f"({netlist.implicit} not declared), {len(circuit.gates)} logic outputs, {len(flops)} flops, "
        f"{len(boxes)} clock gates and macros")

    # Elaborate the RTL
    data = run_yosys(arguments, library, keep_names)
    rtl = Rtl(data, arguments.top, set(arguments.black_boxes))
    del data
    log(f"RTL: {len(rtl.circuit.gates)} gates, {len(rtl.flops)} register bits, {len(rtl.boxes)} black boxes, "
        f"{rtl.undefined} x bits read as 0")
    register_input = {q: d for d, q in rtl.flops}

    # Match the ports
    for name in netlist.inputs + netlist.outputs:
        if name not in rtl.ports:
            raise Failure(f"netlist port {name} is not an RTL port")
        width = len(bus_bits(netlist, name))
        if len(rtl.ports[name][1]) != width:
            raise Failure(f"port {name}: netlist width {width}, RTL width {len(rtl.ports[name][1])}")
    for name in rtl.ports:
        if name not in netlist.inputs + netlist.outputs:
            raise Failure(f"RTL port {name} is not in the netlist")
    if arguments.scan_enable not in netlist.inputs:
        raise Failure(f"no scan enable input {arguments.scan_enable}")

    # Match the registers
    matched, unmatched_flops, arrays = match_registers(rtl, [name for name, _, _, _ in flops])
    partners = defaultdict(list)
    for instance, q in matched.items():
        partners[q].append(instance)
    rtl_unmatched = [(d, q) for d, q in rtl.flops if q not in partners]
    log(f"registers: {len(matched)} of {len(flops)} netlist flops named after {len(partners)} of "
        f"{len(rtl.flops)} RTL register bits, {len(arrays)} unpacked arrays, "
        f"{len(unmatched_flops)} flops and {len(rtl_unmatched)} RTL bits without a partner")

    # Match the black boxes by instance and pin
    box_instances = {name: (master, pins, cell) for name, master, pins, cell in boxes}
    rtl_boxes = {name: (kind, inputs, outputs) for name, kind, inputs, outputs in rtl.boxes}
    for name in rtl_boxes:
        if name not in box_instances:
            raise Failure(f"RTL black box {name} has no netlist instance")
    for name in box_instances:
        if name not in rtl_boxes:
            raise Failure(f"netlist {box_instances[name][0]} {name} has no RTL black box")

    # Build the targets as RTL nets
    target_bits = []
    for text in targets:
        nets = compile_target(text, rtl, register_input)
        for position, net in enumerate(nets):
            target_bits.append((target_label(text, position, len(nets), rtl), net))
    log(f"{len(target_bits)} target bits")

    # Name every source bit: inputs, registers and black-box outputs
    mask = (1 << arguments.vectors) - 1
    keys = {}
    rtl_keys = {}
    netlist_keys = {}
    fixed_rtl = {rtl.zero: 0, rtl.one: mask, rtl.x: 0}
    fixed_netlist = {netlist.constant[0]: 0, netlist.constant[1]: mask}
    for name in netlist.inputs:
        rtl_bits = rtl.ports[name][1]
        for position, (key, net) in enumerate(port_keys(netlist, name)):
            if name == arguments.scan_enable:
                fixed_rtl[rtl_bits[position]] = 0
                fixed_netlist[net] = 0
                continue
            keys[("port", key)] = name
            rtl_keys[rtl_bits[position]] = ("port", key)
            netlist_keys[net] = (("port", key), False)
    register_key = {q: ("register", describe_bit(rtl, q)) for d, q in rtl.flops}
    if len(set(register_key.values())) != len(register_key):
        raise Failure("two RTL register bits share a name")
    for d, q in rtl.flops:
        keys[register_key[q]] = rtl.bit_names[q][0][0] if rtl.bit_names.get(q) else "unnamed"
        rtl_keys[q] = register_key[q]
    for name, master, pins, cell in flops:
        key = register_key[matched[name]] if name in matched else ("flop", name)
        if key[0] == "flop":
            keys[key] = TRAILING_INDEXES.sub(r"\1", FLOP_SUFFIX.sub("", name))
        for pin, (role, inverted) in cell.outputs.items():
            for net in pins.get(pin, []):
                netlist_keys[net] = (key, inverted)
    for name, (kind, inputs, outputs) in rtl_boxes.items():
        master, pins, cell = box_instances[name]
        for pin, bits in outputs.items():
            nets = list(reversed(pins.get(pin, [])))
            if len(nets) != len(bits):
                raise Failure(f"{name}.{pin}: {len(nets)} netlist bits, {len(bits)} RTL bits")
            for index, bit in enumerate(bits):
                key = ("box", name, pin, index)
                keys[key] = f"{name}.{pin}"
                rtl_keys[bit] = key
                netlist_keys[nets[index]] = (key, False)

    # Draw the random state
    state = random_state(keys, arguments.vectors, arguments.seed, segment)
    log(f"drew {arguments.vectors} vectors for {len(keys)} state and input bits "
        f"in {arguments.vectors // segment} segments of {segment}")

    def rtl_sources():
        sources = dict(fixed_rtl)
        for net, key in rtl_keys.items():
            sources[net] = state[key]
        return sources

    # Tie RTL registers that synthesis removed to their constant input
    constants = {}
    for attempt in range(6):
        rtl_values = rtl.circuit.simulate(mask, rtl_sources())
        changed = False
        for d, q in rtl_unmatched:
            value = rtl_values[d]
            if value in (0, mask) and state[register_key[q]] != value:
                constants[q] = value
                state[register_key[q]] = value
                changed = True
        if not changed:
            break
    lost = [(d, q) for d, q in rtl_unmatched if q not in constants]
    if lost:
        names = sorted(describe_bit(rtl, q) for _, q in lost)
        raise Failure(f"{len(lost)} RTL register bits have no netlist flop and no constant input: "
                      + ", ".join(names[:40]) + (" ..." if len(names) > 40 else ""))
    tied = {register_key[q] for q in constants}
    rtl_free = {net: (key, False) for net, key in rtl_keys.items() if key not in tied}
    netlist_free = {net: entry for net, entry in netlist_keys.items() if entry[0] not in tied}

    def netlist_sources():
        sources = dict(fixed_netlist)
        for net, (key, inverted) in netlist_keys.items():
            sources[net] = state[key] ^ mask if inverted else state[key]
        return sources

    # Steer the third quarter of the vectors towards rarely seen target values
    quarter = arguments.vectors // 4
    steered = range(2 * quarter, 3 * quarter)
    steering = steer_targets(rtl, target_bits, state, rtl_free, rtl_sources, mask, steered, arguments)

    # Tell apart nets that match the same target through separate logic, in the last quarter
    directed = list(range(3 * quarter, arguments.vectors))
    frozen = set()
    separated = 0
    for attempt in range(arguments.separate_passes + 1):
        rtl_values = rtl.circuit.simulate(mask, rtl_sources())
        netlist_values = circuit.simulate(mask, netlist_sources())
        log(f"simulated both designs (pass {attempt + 1})")
        checks = check_designs(arguments, netlist, rtl, flops, matched, register_input, rtl_boxes, box_instances,
                               rtl_values, netlist_values, mask, constants)
        signature_nets = defaultdict(list)
        for net, value in enumerate(netlist_values):
            signature_nets[value].append(net)
        rows = find_targets(target_bits, rtl, rtl_values, mask, signature_nets, netlist, netlist_values,
                            drivers, loads, repeaters, arguments.vectors, steering)
        pairs = []
        for row in rows:
            roots = sorted({entry["root_net"] for entry in row["nets"]})
            pairs += [(roots[0], other) for other in roots[1:]]
        pairs = sorted(set(pairs))
        log(f"{len(signature_nets)} distinct net signatures, {len(rows)} target bits looked up, "
            f"{len(pairs)} pairs of separate logic share a target")
        if not pairs or attempt == arguments.separate_passes:
            break
        found = separate_pairs(circuit, pairs, state, netlist_free, netlist_sources, mask,
                               [vector for vector in directed if vector not in frozen], frozen, arguments)
        separated += found
        if not found:
            break

    # Find the targets that an x of the RTL reaches, by giving x other values
    x_sensitive = set()
    for value in (mask, random.Random(arguments.seed + 3).getrandbits(arguments.vectors)):
        sources = rtl_sources()
        sources[rtl.x] = value
        probe = rtl.circuit.simulate(mask, sources)
        x_sensitive |= {label for label, net in target_bits if probe[net] != rtl_values[net]}
    for row in rows:
        row["x"] = row["label"] in x_sensitive
    log(f"{len(x_sensitive)} target bits change when the RTL's x bits are read as 1 or at random")

    # Write the report
    summary = {
        "vectors": arguments.vectors,
        "segment": segment,
        "seed": arguments.seed,
        "steered": len(steered),
        "directed": len(directed),
        "separated": separated,
        "flops": len(flops),
        "matched": len(matched),
        "rtl_bits": len(rtl.flops),
        "partnered": len(partners),
        "constants": constants,
        "unmatched_flops": unmatched_flops,
        "arrays": arrays,
        "checks": checks,
        "undefined": rtl.undefined,
    }
    text = report_text(arguments, summary, rows, rtl)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")
    log(f"wrote {arguments.out}")


def check_designs(arguments, netlist, rtl, flops, matched, register_input, rtl_boxes, box_instances,
                  rtl_values, netlist_values, mask, constants):
    """Compare the flops' next state, the outputs and the black-box inputs of both designs."""
    checks = next_state_check(flops, matched, register_input, rtl_values, netlist_values, mask, constants)
    output_total, output_bad = 0, []
    for name in netlist.outputs:
        if name in arguments.ignore_outputs:
            continue
        rtl_bits = rtl.ports[name][1]
        for position, (key, net) in enumerate(port_keys(netlist, name)):
            output_total += 1
            if netlist_values[net] != rtl_values[rtl_bits[position]]:
                output_bad.append(key)
    box_total, box_bad = 0, []
    for name, (kind, inputs, outputs) in rtl_boxes.items():
        master, pins, cell = box_instances[name]
        for pin, bits in inputs.items():
            if pin.lower() in ("clk", "clock"):
                continue
            nets = list(reversed(pins.get(pin, [])))
            for index, bit in enumerate(bits):
                box_total += 1
                if index >= len(nets) or netlist_values[nets[index]] != rtl_values[bit]:
                    box_bad.append(f"{name}.{pin}[{index}]")
    checks["outputs"] = (output_total, len(output_bad))
    checks["boxes"] = (box_total, len(box_bad))
    log(f"check: next state agrees for {checks['same']} of {checks['total']} flops "
        f"({checks['same'] / max(1, checks['total']):.4%}), inverted {checks['inverted']}, "
        f"differs {len(checks['different'])}")
    log(f"check: {output_total - len(output_bad)} of {output_total} output bits agree, "
        f"{box_total - len(box_bad)} of {box_total} clock-gate and macro input bits agree")
    if output_bad:
        raise Failure(f"outputs disagree: {', '.join(output_bad[:20])}")
    if checks["same"] < arguments.min_next_state * checks["total"]:
        raise Failure(f"next state agrees for only {checks['same']} of {checks['total']} flops: "
                      + ", ".join(checks["different"][:20]))
    if box_bad:
        raise Failure(f"clock gate or macro inputs disagree: {', '.join(box_bad[:20])}")
    return checks


# Directed vectors

class Justifier:
    """Pick source bits that give a net a wanted value in one vector. The walk goes back
    through gates whose simulated value is still wrong and, at each one, picks a set of
    input changes at random, fewer changes being likelier."""

    def __init__(self, circuit, free, generator):
        self.driver = {output: (function, inputs) for function, inputs, output in circuit.gates}
        self.free = free
        self.generator = generator
        self.options = {}

    def choices(self, function, bits, want):
        key = (function, bits, want)
        if key not in self.options:
            flips = []
            for combination in range(1 << len(bits)):
                assignment = [(combination >> position) & 1 for position in range(len(bits))]
                if function(1, *assignment) == want:
                    flips.append([position for position, bit in enumerate(assignment) if bit != bits[position]])
            self.options[key] = (flips, [4.0 ** -len(flip) for flip in flips])
        return self.options[key]

    def justify(self, values, net, want, vector, limit=5000):
        chosen = {}
        stack = [(net, want)]
        steps = 0
        while stack and steps < limit:
            net, want = stack.pop()
            steps += 1
            if net in self.free:
                chosen.setdefault(net, want)
                continue
            if (values[net] >> vector) & 1 == want or net not in self.driver:
                continue
            function, inputs = self.driver[net]
            bits = tuple((values[input_net] >> vector) & 1 for input_net in inputs)
            flips, weights = self.choices(function, bits, want)
            if not flips:
                continue
            for position in self.generator.choices(flips, weights)[0]:
                stack.append((inputs[position], 1 - bits[position]))
        return chosen


def apply_choice(state, free, chosen, vector):
    changes = 0
    for net, bit in chosen.items():
        key, inverted = free[net]
        if (state[key] >> vector) & 1 != bit ^ inverted:
            state[key] ^= 1 << vector
            changes += 1
    return changes


def steer_targets(rtl, target_bits, state, free, rtl_sources, mask, region, arguments):
    """Rewrite the source bits of the steered vectors so that target values seen in
    fewer than a 64th of the vectors also occur there, keeping the random background
    elsewhere. Each rare value gets an equal share of the vectors."""
    justifier = Justifier(rtl.circuit, free, random.Random(arguments.seed + 1))
    threshold = arguments.vectors // 64
    values = rtl.circuit.simulate(mask, rtl_sources())
    needs = []
    for label, net in target_bits:
        if net in (rtl.zero, rtl.one) or any(net == other for other, _ in needs):
            continue
        ones = values[net].bit_count()
        zeros = arguments.vectors - ones
        if min(ones, zeros) < threshold:
            needs.append((net, 1 if ones < zeros else 0))
    result = {}
    if not needs:
        return result
    share = {need: [] for need in needs}
    for position, vector in enumerate(region):
        share[needs[position % len(needs)]].append(vector)
    best = -1
    for round_number in range(arguments.steer_rounds):
        changes = 0
        for (net, want), vectors in share.items():
            for vector in vectors:
                if (values[net] >> vector) & 1 != want:
                    changes += apply_choice(state, free, justifier.justify(values, net, want, vector), vector)
        values = rtl.circuit.simulate(mask, rtl_sources())
        hits = sum(((values[net] >> vector) & 1 == want) for (net, want), vectors in share.items()
                   for vector in vectors)
        log(f"steering round {round_number + 1}: {len(needs)} rare target values, "
            f"{hits} of {len(region)} steered vectors hit, {changes} source bits changed")
        if not changes or hits == len(region):
            break
    for (net, want), vectors in share.items():
        result[net] = (want, sum((values[net] >> vector) & 1 == want for vector in vectors), len(vectors))
    return result


def separate_pairs(circuit, pairs, state, free, netlist_sources, mask, region, frozen, arguments):
    """Try to make each pair of nets differ in its share of the directed vectors by
    flipping one of the two. A vector that tells a pair apart is kept as it is."""
    if not region:
        return 0
    justifier = Justifier(circuit, free, random.Random(arguments.seed + 2 + len(frozen)))
    share = {pair: [] for pair in pairs}
    for position, vector in enumerate(region):
        share[pairs[position % len(pairs)]].append(vector)
    values = circuit.simulate(mask, netlist_sources())
    relation = {pair: (values[pair[0]] ^ values[pair[1]]) & 1 for pair in pairs}
    apart = set()
    for round_number in range(arguments.steer_rounds):
        changes = 0
        for pair, vectors in share.items():
            if pair in apart:
                continue
            for vector in vectors:
                net = pair[justifier.generator.randrange(2)]
                want = 1 - ((values[net] >> vector) & 1)
                changes += apply_choice(state, free, justifier.justify(values, net, want, vector), vector)
        values = circuit.simulate(mask, netlist_sources())
        for pair, vectors in share.items():
            if pair in apart:
                continue
            for vector in vectors:
                if ((values[pair[0]] ^ values[pair[1]]) >> vector) & 1 != relation[pair]:
                    apart.add(pair)
                    frozen.add(vector)
        log(f"separating round {round_number + 1}: {len(apart)} of {len(pairs)} pairs told apart, "
            f"{changes} source bits changed")
        if not changes or len(apart) == len(pairs):
            break
    return len(apart)


def describe_bit(rtl, bit):
    names = rtl.bit_names.get(bit)
    if not names:
        return f"<net {bit}>"
    wire, index, width = names[0]
    return wire if width == 1 else f"{wire}[{index}]"


def next_state_check(flops, matched, register_input, rtl_values, netlist_values, mask, constants):
    """Compare each flop's next state with the RTL register input. A register that
    synthesis keeps inverted would show as an exact complement."""
    same, inverted, different, total, unpaired = 0, 0, [], 0, []
    for name, master, pins, cell in flops:
        source, used, storage_inverted = cell.state
        arguments = []
        for pin in used:
            if not pins.get(pin):
                raise Failure(f"{name}: flop input {pin} is not connected")
            arguments.append(netlist_values[pins[pin][0]])
        value = function_of(source, used)(mask, *arguments)
        if storage_inverted:
            value ^= mask
        if name not in matched:
            unpaired.append(name)
            continue
        total += 1
        register = matched[name]
        expected = constants.get(register, rtl_values[register_input[register]])
        if value == expected:
            same += 1
        elif value == expected ^ mask:
            inverted += 1
            different.append(f"{name} (inverted)")
        else:
            different.append(f"{name} ({(value ^ expected).bit_count()} vectors)")
    return {"same": same, "inverted": inverted, "different": different, "total": total, "unpaired": unpaired}


def find_targets(target_bits, rtl, rtl_values, mask, signature_nets, netlist, netlist_values,
                 drivers, loads, repeaters, vectors, steering):
    import numpy

    words = vectors // 64
    size = vectors // 8
    matrix = numpy.frombuffer(b"".join(value.to_bytes(size, "little") for value in netlist_values),
                              dtype=numpy.uint64).reshape(len(netlist_values), words)

    def root(net):
        seen = 0
        while net in repeaters and seen < 1000:
            net = repeaters[net][0]
            seen += 1
        return net

    rows = []
    for label, rtl_net in target_bits:
        signature = rtl_values[rtl_net]
        ones = signature.bit_count()
        row = {"label": label, "ones": ones, "vectors": vectors, "nets": [], "constant": None,
               "steered": steering.get(rtl_net), "structural": rtl_net in (rtl.zero, rtl.one)}
        if signature in (0, mask):
            row["constant"] = 1 if signature else 0
            row["constant_nets"] = len(signature_nets.get(0, [])) + len(signature_nets.get(mask, []))
            rows.append(row)
            continue
        for polarity, value in (("+", signature), ("-", signature ^ mask)):
            for net in signature_nets.get(value, []):
                driver = drivers.get(net)
                row["nets"].append({
                    "net": netlist.net_names[net],
                    "polarity": polarity,
                    "driver": driver[0] if driver else "(input port)",
                    "cell": f"{driver[1]}/{driver[2]}" if driver else "port",
                    "loads": loads.get(net, 0),
                    "root_net": root(net),
                })
        row["roots"] = len({entry["root_net"] for entry in row["nets"]})
        target_row = numpy.frombuffer(signature.to_bytes(size, "little"), dtype=numpy.uint64)
        distance = numpy.bitwise_count(matrix ^ target_row).sum(axis=1, dtype=numpy.int64)
        distance = numpy.minimum(distance, vectors - distance)
        others = distance[distance > 0]
        row["nearest"] = int(others.min()) if others.size else None
        rows.append(row)
    return rows


def row_note(row):
    notes = []
    if row["constant"] is not None:
        if row["structural"]:
            notes.append(f"constant {row['constant']} in the RTL")
        else:
            notes.append(f"constant {row['constant']} in every vector")
    elif not row["nets"]:
        notes.append("no net")
    elif row["roots"] > 1:
        notes.append("several logic roots")
    if row.get("x"):
        notes.append("reached by an RTL x")
    if row["steered"]:
        want, hits, count = row["steered"]
        notes.append(f"steered to {want} in {hits} of {count}")
    if row["constant"] is None and min(row["ones"], row["vectors"] - row["ones"]) < 64:
        notes.append("rare")
    if row["constant"] is None and row["nets"] and row["nearest"] is not None and row["nearest"] < 16:
        notes.append("close neighbour")
    return ", ".join(notes)


def report_text(arguments, summary, rows, rtl):
    lines = []
    checks = summary["checks"]
    lines.append("RTL signal nets in the gate netlist")
    lines.append("")
    lines.append(f"Netlist: {arguments.netlist}")
    lines.append(f"RTL: {arguments.rtl_dir}")
    lines.append(f"Vectors: {summary['vectors']} (seed {summary['seed']}). In segments of {summary['segment']}, the "
                 "first quarter is uniform and the rest is biased by")
    lines.append(f"register group. Then {summary['steered']} of them are steered towards target values that random "
                 f"vectors seldom give, and {summary['directed']}")
    lines.append(f"are directed to tell apart separate logic that matches the same target "
                 f"({summary['separated']} pairs told apart).")
    lines.append(f"RTL gate inputs tied to x, read as 0: {summary['undefined']}. A target that changes when they "
                 "are read as 1 or at random")
    lines.append("is noted as reached by an RTL x, and synthesis may have chosen other values there.")
    lines.append("")
    lines.append(f"Registers: {summary['matched']} of {summary['flops']} netlist flops matched by name to "
                 f"{summary['partnered']} of {summary['rtl_bits']} RTL register bits "
                 f"({len(summary['arrays'])} unpacked arrays matched by shape).")
    if summary["constants"]:
        names = sorted(f"{describe_bit(rtl, q)}={1 if value else 0}" for q, value in summary["constants"].items())
        lines.append(f"RTL register bits without a flop, tied to their constant input: {len(names)}")
        for index in range(0, len(names), 4):
            lines.append("  " + "  ".join(names[index:index + 4]))
    if summary["unmatched_flops"]:
        lines.append(f"Netlist flops without an RTL register (given their own random state): "
                     f"{len(summary['unmatched_flops'])}")
        for name in summary["unmatched_flops"][:40]:
            lines.append(f"  {name}")
    lines.append(f"Next state: {checks['same']} of {checks['total']} flops agree "
                 f"({checks['same'] / max(1, checks['total']):.4%}), {checks['inverted']} exact complements, "
                 f"{len(checks['different']) - checks['inverted']} others.")
    for name in checks["different"][:40]:
        lines.append(f"  {name}")
    lines.append(f"Outputs: {checks['outputs'][0] - checks['outputs'][1]} of {checks['outputs'][0]} bits agree "
                 f"(not compared: {', '.join(arguments.ignore_outputs) or 'none'}).")
    lines.append(f"Clock gate and macro inputs: {checks['boxes'][0] - checks['boxes'][1]} of "
                 f"{checks['boxes'][0]} bits agree.")
    lines.append("")
    lines.append("A net matches when its value equals the signal (+) or its complement (-) in every vector.")
    lines.append("True is the number of vectors in which the signal is 1. Roots counts the distinct nets left")
    lines.append("after following buffers and inverters back, so more than one root means that separate logic")
    lines.append("gives the same values. Nearest is the least number of vectors in which any other net differs")
    lines.append("from the signal or its complement. A signal that is constant in every vector without being")
    lines.append("constant in the RTL was not shown to be constant: steering found no vector that changes it.")
    lines.append("")
    width = max(len(row["label"]) for row in rows)
    lines.append(f"{'signal':<{width}}  {'true':>5}  {'nets':>4}  {'roots':>5}  {'nearest':>7}  note")
    for row in rows:
        if row["constant"] is not None:
            lines.append(f"{row['label']:<{width}}  {row['ones']:>5}  {'-':>4}  {'-':>5}  {'-':>7}  {row_note(row)}")
            continue
        nearest = row["nearest"] if row["nearest"] is not None else "-"
        lines.append(f"{row['label']:<{width}}  {row['ones']:>5}  {len(row['nets']):>4}  {row['roots']:>5}  "
                     f"{nearest:>7}  {row_note(row)}")
    lines.append("")
    lines.append("Matching nets")
    lines.append("")
    for row in rows:
        if row["constant"] is not None:
            lines.append(f"{row['label']}: {row_note(row)} ({row['constant_nets']} constant nets in the netlist)")
            continue
        lines.append(f"{row['label']}: true in {row['ones']} of {row['vectors']}, {len(row['nets'])} nets")
        for entry in sorted(row["nets"], key=lambda entry: (entry["polarity"], -entry["loads"], entry["net"])):
            lines.append(f"  {entry['polarity']} {entry['net']:<40} driver {entry['driver']} ({entry['cell']}), "
                         f"loads {entry['loads']}")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
