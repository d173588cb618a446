#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : logic difference and patch between two netlists
# =============================================================================
"""eco_patch.py find|apply ...: see eco_patch.py find --help."""

import argparse
import gzip
import json
import os
import random
import re
import select
import subprocess
import sys
import time

# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(\S))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        if match[1]:
            tokens.append(("name", match[1]))
        elif match[2]:
            tokens.append(("const", int(match[2])))
        elif match[3]:
            tokens.append(("op", match[3]))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def joined(kind, items):
        flat = []
        for item in items:
            flat.extend(item[1] if item[0] == kind else [item])
        return (kind, flat) if len(flat) > 1 else flat[0]

    def parse_or():
        items = [parse_xor()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            items.append(parse_xor())
        return joined("or", items)

    def parse_xor():
        items = [parse_and()]
        while peek() == ("op", "^"):
            take()
            items.append(parse_and())
        return joined("xor", items)

    def parse_and():
        items = [parse_unary()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
            elif not (token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))):
                break
            items.append(parse_unary())
        return joined("and", items)

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return ("not", parse_unary())
        token = take()
        if token[0] == "name":
            node = ("var", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        elif token == ("op", "("):
            node = parse_or()
            if take() != ("op", ")"):
                raise ValueError(f"unbalanced function {text!r}")
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"cannot read function {text!r}")
    return tree


def function_names(tree):
    found = set()
    stack = [tree]
    while stack:
        node = stack.pop()
        if node[0] == "var":
            found.add(node[1])
        elif node[0] == "not":
            stack.append(node[1])
        elif node[0] in ("and", "or", "xor"):
            stack.extend(node[1])
    return sorted(found)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.clocked_on = None
        self.next_state = None
        self.gate = {}
        self.latch = False

    @property
    def kind(self):
        if self.gate:
            return "gate"
        if self.state:
            return "register"
        if self.latch:
            return "latch"
        return "logic"

    @property
    def follower(self):
        """+1 for a buffer or delay cell, -1 for an inverter, else 0."""
        if self.kind != "logic" or len(self.inputs) != 1 or len(self.outputs) != 1:
            return 0
        tree = next(iter(self.outputs.values()))
        if tree == ("var", self.inputs[0]):
            return 1
        if tree == ("not", ("var", self.inputs[0])):
            return -1
        return 0


GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?[^{]*\{')
ATTRIBUTE = re.compile(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_liberty(path, library):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = pin = None
    with opener(path, "rt") as handle:
        for line in handle:
            text = line.strip()
            group = GROUP.match(text)
            if group:
                kind, name = group[1], group[2].strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    if name not in library:
                        library[name] = cell
                elif kind == "pin" and len(stack) == 3:
                    pin = {"name": name}
                elif kind == "ff" and len(stack) == 3:
                    cell.state = tuple(part.strip() for part in name.split(","))
                elif kind == "latch" and len(stack) == 3:
                    cell.latch = True
            elif stack and stack[-1] in ("pin", "ff", "cell"):
                attribute = ATTRIBUTE.match(text)
                if attribute:
                    key, value = attribute[1], attribute[2].strip()
                    if stack[-1] == "pin" and len(stack) == 3:
                        pin[key] = value
                    elif stack[-1] == "ff" and len(stack) == 3:
                        if key == "next_state":
                            cell.next_state = parse_function(value)
                        elif key == "clocked_on":
                            cell.clocked_on = parse_function(value)
            for _ in range(text.count("}")):
                kind = stack.pop()
                if kind == "pin" and len(stack) == 2:
                    finish_pin(cell, pin)
                    pin = None
    return library


def finish_pin(cell, pin):
    direction = pin.get("direction")
    name = pin["name"]
    for role in ("enable", "test", "clock", "out"):
        if pin.get(f"clock_gate_{role}_pin") == "true":
            cell.gate[role] = name
    if direction == "input":
        cell.inputs.append(name)
    elif direction == "output":
        cell.outputs[name] = parse_function(pin["function"]) if "function" in pin else None


# -----------------------------------------------------------------------------
# Verilog netlist
# -----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)|(\S)", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "").lower()
    if "'" not in text:
        value = int(text)
        return ["'1" if value >> bit & 1 else "'0" for bit in range(31, -1, -1)]
    width, rest = text.split("'")
    rest = rest.lstrip("s")
    base, digits = rest[0], rest[1:]
    step = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if step is None:
        value = int(digits)
        bits = ["'1" if value >> bit & 1 else "'0" for bit in range(int(width or 32) - 1, -1, -1)]
        return bits
    for digit in digits:
        if digit in "xz?":
            bits.extend(["'x"] * step)
        else:
            value = int(digit, 16)
            bits.extend("'1" if value >> bit & 1 else "'0" for bit in range(step - 1, -1, -1))
    width = int(width) if width else len(bits)
    bits = ["'0"] * max(0, width - len(bits)) + bits
    return bits[len(bits) - width:]


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path, top=None):
        self.path = path
        self.name = None
        self.port_order = []
        self.ports = {}
        self.vectors = {}
        self.wires = []
        self.instances = []
        self.assigns = []
        self.parse(open(path).read(), top)

    def parse(self, text, top):
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            if match[1]:
                tokens.append(("id", match[1][1:]))
            elif match[2]:
                tokens.append(("id", match[2]))
            elif match[3]:
                tokens.append(("num", match[3]))
            elif match[4]:
                tokens.append(("op", match[4]))
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            if self.peek() == ("id", "module"):
                self.take()
                name = self.take()[1]
                if top is None or name == top:
                    self.name = name
                    self.read_module()
                    break
                while self.take() != ("id", "endmodule"):
                    pass
            else:
                self.take()
        del self.tokens
        if self.name is None:
            sys.exit(f"eco_patch.py: no module {top} in {self.path}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", None)

    def take(self):
        if self.position >= len(self.tokens):
            sys.exit(f"eco_patch.py: {self.path} ends inside module {self.name}")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, text):
        token = self.take()
        if token[1] != text:
            sys.exit(f"eco_patch.py: {self.path}: expected '{text}', found '{token[1]}'")

    def read_range(self):
        if self.peek() != ("op", "["):
            return None
        self.take()
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return (msb, lsb)

    def read_module(self):
        if self.peek() == ("op", "("):
            self.take()
            while self.peek() != ("op", ")"):
                token = self.take()
                if token[0] == "id":
                    self.port_order.append(token[1])
            self.take()
        self.expect(";")
        pending = []
        while True:
            token = self.take()
            word = token[1]
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                while self.peek() in (("id", "wire"), ("id", "logic"), ("id", "signed")):
                    self.take()
                width = self.read_range()
                while True:
                    name = self.take()[1]
                    if word == "wire":
                        if name not in self.ports:
                            self.wires.append((name, width))
                    else:
                        self.ports[name] = (word, width)
                    if width:
                        self.vectors[name] = width
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                left = self.read_expression()
                self.expect("=")
                right = self.read_expression()
                self.expect(";")
                pending.append(("assign", left, right))
            elif token[0] == "id":
                cell = word
                if self.peek() == ("op", "#"):
                    self.take()
                    self.skip_group()
                name = self.take()[1]
                self.expect("(")
                pins = []
                while self.peek() != ("op", ")"):
                    if self.take() != ("op", "."):
                        sys.exit(f"eco_patch.py: {self.path}: instance {name} connects by position")
                    pin = self.take()[1]
                    self.expect("(")
                    expression = None if self.peek() == ("op", ")") else self.read_expression()
                    self.expect(")")
                    pins.append((pin, expression))
                    if self.peek() == ("op", ","):
                        self.take()
                self.take()
                self.expect(";")
                pending.append(("instance", cell, name, pins))
            else:
                sys.exit(f"eco_patch.py: {self.path}: cannot read '{word}' in module {self.name}")
        for item in pending:
            if item[0] == "assign":
                self.assigns.append((self.bits(item[1]), self.bits(item[2])))
            else:
                _, cell, name, pins = item
                self.instances.append(Instance(name, cell, {pin: self.bits(expression) for pin, expression in pins}))

    def skip_group(self):
        self.expect("(")
        depth = 1
        while depth:
            word = self.take()[1]
            depth += (word == "(") - (word == ")")

    def read_expression(self):
        token = self.take()
        if token == ("op", "{"):
            items = [self.read_expression()]
            while self.peek() == ("op", ","):
                self.take()
                items.append(self.read_expression())
            self.expect("}")
            return ("concat", items)
        if token[0] == "num":
            return ("const", token[1])
        if token[0] != "id":
            sys.exit(f"eco_patch.py: {self.path}: cannot read '{token[1]}' as a connection")
        if self.peek() == ("op", "["):
            self.take()
            high = int(self.take()[1])
            low = high
            if self.peek() == ("op", ":"):
                self.take()
                low = int(self.take()[1])
            self.expect("]")
            return ("select", token[1], high, low)
        return ("name", token[1])

    def bits(self, expression):
        if expression is None:
            return []
        kind = expression[0]
        if kind == "concat":
            return [bit for item in expression[1] for bit in self.bits(item)]
        if kind == "const":
            return constant_bits(expression[1])
        if kind == "select":
            _, name, high, low = expression
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        name = expression[1]
        width = self.vectors.get(name)
        if width:
            msb, lsb = width
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, name):
        return self.bits(("name", name))

    def reference(self, bit):
        if bit.startswith("'"):
            return {"'0": "1'b0", "'1": "1'b1"}.get(bit, "1'bx")
        match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
        if match and match[1] in self.vectors:
            return f"{identifier(match[1])}[{match[2]}]"
        return identifier(bit)


def identifier(name):
    return name if SIMPLE_NAME.fullmatch(name) else f"\\{name} "


def write_netlist(netlist, path, extra_wires=(), extra_instances=()):
    lines = [f"module {identifier(netlist.name)} ({', '.join(identifier(port) for port in netlist.port_order)});"]
    for port in netlist.port_order:
        direction, width = netlist.ports[port]
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{span} {identifier(port)};")
    for name, width in list(netlist.wires) + [(name, None) for name in extra_wires]:
        span = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  wire{span} {identifier(name)};")
    for left, right in netlist.assigns:
        for target, source in zip(left, right):
            lines.append(f"  assign {netlist.reference(target)} = {netlist.reference(source)};")
    for instance in list(netlist.instances) + list(extra_instances):
        connections = []
        for pin, bits in instance.pins.items():
            if len(bits) == 1:
                text = netlist.reference(bits[0])
            else:
                text = "{" + ", ".join(netlist.reference(bit) for bit in bits) + "}"
            connections.append(f"    .{pin}({text if bits else ''})")
        lines.append(f"  {instance.cell} {identifier(instance.name)} (\n" + ",\n".join(connections) + "\n  );")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def box_directions(paths, names):
    directions = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\((.*?)\)\s*;", text, re.S):
            if match[1] not in names:
                continue
            ports = {}
            direction = None
            for part in match[2].split(","):
                words = re.sub(r"\[[^\]]*\]", " ", part).split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if words:
                    ports[words[-1]] = direction
            directions[match[1]] = ports
    missing = set(names) - set(directions)
    if missing:
        sys.exit(f"eco_patch.py: no module header for {', '.join(sorted(missing))}")
    return directions


# -----------------------------------------------------------------------------
# And-inverter graph shared by both netlists
# -----------------------------------------------------------------------------
class Graph:
    def __init__(self):
        self.left = [0]
        self.right = [0]
        self.names = {}
        self.variables = {}
        self.table = {}

    def variable(self, name):
        if name not in self.variables:
            node = len(self.left)
            self.left.append(-1)
            self.right.append(-1)
            self.names[node] = name
            self.variables[name] = 2 * node
        return self.variables[name]

    def conjoin(self, a, b):
        if a > b:
            a, b = b, a
        if a == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        key = (a, b)
        node = self.table.get(key)
        if node is None:
            node = len(self.left)
            self.left.append(a)
            self.right.append(b)
            self.table[key] = node
        return 2 * node

    def build(self, tree, values):
        kind = tree[0]
        if kind == "var":
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return self.build(tree[1], values) ^ 1
        items = sorted(self.build(item, values) for item in tree[1])
        if kind == "xor":
            result = items[0]
            for item in items[1:]:
                first, second = sorted((result, item))
                result = self.conjoin(self.conjoin(first, second ^ 1) ^ 1, self.conjoin(first ^ 1, second) ^ 1) ^ 1
            return result
        flip = 1 if kind == "or" else 0
        items = self.absorb([item ^ flip for item in items])
        result = 1
        for item in sorted(items):
            result = self.conjoin(result, item)
        return result ^ flip

    def absorb(self, items):
        """Drops terms of a conjunction that another term implies, a & (a | b) = a.

        A scan flop's next state with the scan enable at 0 reads !D | (!D & !SI),
        which must come out as the same node as a plain flop's !D."""
        present = set(items)
        kept = []
        for item in items:
            node = item >> 1
            if item & 1 and self.left[node] >= 0:
                if (self.left[node] ^ 1) in present or (self.right[node] ^ 1) in present:
                    continue
            kept.append(item)
        return kept or items[:1]

    def support(self, literals):
        seen = set()
        found = set()
        stack = [literal >> 1 for literal in literals]
        while stack:
            node = stack.pop()
            if node in seen or node == 0:
                continue
            seen.add(node)
            if self.left[node] < 0:
                found.add(self.names[node])
            else:
                stack.append(self.left[node] >> 1)
                stack.append(self.right[node] >> 1)
        return found


class Simulation:
    def __init__(self, graph, seed):
        self.graph = graph
        self.random = random.Random(seed)
        self.width = 0
        self.inputs = {}
        self.values = []

    def add_random(self, count):
        for node in self.graph.names:
            self.inputs[node] = self.inputs.get(node, 0) | self.random.getrandbits(count) << self.width
        self.width += count

    def add_vectors(self, vectors):
        for offset, vector in enumerate(vectors):
            for node, name in self.graph.names.items():
                value = vector.get(name)
                if value is None:
                    value = self.random.getrandbits(1)
                self.inputs[node] = self.inputs.get(node, 0) | value << (self.width + offset)
        self.width += len(vectors)

    def run(self):
        graph = self.graph
        mask = (1 << self.width) - 1
        values = [0] * len(graph.left)
        left, right, inputs = graph.left, graph.right, self.inputs
        for node in range(1, len(left)):
            a = left[node]
            if a < 0:
                values[node] = inputs.get(node, 0)
                continue
            b = right[node]
            first = values[a >> 1] ^ (mask if a & 1 else 0)
            second = values[b >> 1] ^ (mask if b & 1 else 0)
            values[node] = first & second
        self.values = values
        self.mask = mask

    def value(self, literal):
        return self.values[literal >> 1] ^ (self.mask if literal & 1 else 0)

    def vector(self, index):
        return {name: self.inputs.get(node, 0) >> index & 1 for node, name in self.graph.names.items()}


# -----------------------------------------------------------------------------
# One netlist on the graph
# -----------------------------------------------------------------------------
class Design:
    def __init__(self, netlist, library, boxes, held, graph, tag):
        self.netlist = netlist
        self.library = library
        self.boxes = boxes
        self.graph = graph
        self.tag = tag
        self.drivers = {}
        self.loads = {}
        self.literals = {}
        self.order = []
        self.opens = []
        self.instances = {}
        self.skipped = []

        # Ports
        for port, (direction, _) in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "input":
                    if port in held or bit in held:
                        value = held.get(bit, held.get(port))
                        self.drivers[bit] = ("const", value)
                    else:
                        self.drivers[bit] = ("input", bit)
                elif direction == "output":
                    self.loads.setdefault(bit, []).append(("port", port, bit))
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.drivers[target] = ("assign", source)
                self.loads.setdefault(source, []).append(("assign", target, None))

        # Instances
        for instance in netlist.instances:
            if instance.name.startswith("spare_"):
                self.skipped.append(instance.name)
                continue
            self.instances[instance.name] = instance
            cell = library.get(instance.cell)
            box = boxes.get(instance.cell)
            if cell is None and box is None:
                sys.exit(f"eco_patch.py: {netlist.path}: no Liberty cell or block for {instance.cell} ({instance.name})")
            if cell and cell.kind == "latch":
                sys.exit(f"eco_patch.py: {netlist.path}: latch {instance.name} is not handled")
            for pin, bits in instance.pins.items():
                if box is not None:
                    direction = box.get(pin)
                    if direction is None:
                        sys.exit(f"eco_patch.py: {instance.cell} has no port {pin} ({instance.name})")
                else:
                    direction = "output" if pin in cell.outputs else "input" if pin in cell.inputs else None
                    if direction is None:
                        sys.exit(f"eco_patch.py: {instance.cell} has no pin {pin} ({instance.name})")
                for index, bit in enumerate(reversed(bits)):
                    if bit.startswith("'"):
                        continue
                    if direction == "output":
                        if bit in self.drivers:
                            sys.exit(f"eco_patch.py: {netlist.path}: net {bit} has two drivers")
                        self.drivers[bit] = ("pin", instance, pin, index, len(bits))
                    else:
                        self.loads.setdefault(bit, []).append(("pin", instance, pin, index))

        for bit in list(self.drivers):
            self.literal(bit)

    def variable(self, name):
        return self.graph.variable(name)

    @staticmethod
    def pin_name(pin, index, width):
        return f"{pin}[{index}]" if width > 1 else pin

    def pin_literal(self, instance, pin):
        bits = instance.pins.get(pin) or []
        if not bits:
            return 0
        bit = bits[-1]
        if bit.startswith("'"):
            return {"'0": 0, "'1": 1}.get(bit, self.variable(f"x:{self.tag}:{instance.name}.{pin}"))
        return self.literals[bit]

    def inputs_of(self, driver):
        kind = driver[0]
        if kind == "assign":
            return [driver[1]] if not driver[1].startswith("'") else []
        if kind != "pin":
            return []
        instance, pin = driver[1], driver[2]
        cell = self.library.get(instance.cell)
        if cell is None or cell.kind != "logic":
            return []
        tree = cell.outputs[pin]
        needed = []
        for name in function_names(tree):
            bits = instance.pins.get(name) or []
            if bits and not bits[-1].startswith("'"):
                needed.append(bits[-1])
        return needed

    def literal(self, bit):
        if bit in self.literals:
            return self.literals[bit]
        if bit.startswith("'"):
            return {"'0": 0, "'1": 1}[bit]
        stack = [bit]
        expanded = set()
        while stack:
            current = stack[-1]
            if current in self.literals:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.opens.append(current)
                self.literals[current] = self.variable(f"open:{self.tag}:{current}")
                self.order.append(current)
                stack.pop()
                continue
            missing = [name for name in self.inputs_of(driver) if name not in self.literals]
            if missing:
                if current in expanded:
                    sys.exit(f"eco_patch.py: {self.netlist.path}: combinational loop through {current}")
                expanded.add(current)
                for name in missing:
                    if name in expanded:
                        sys.exit(f"eco_patch.py: {self.netlist.path}: combinational loop through {name}")
                    stack.append(name)
                continue
            self.literals[current] = self.evaluate(driver)
            self.order.append(current)
            stack.pop()
            expanded.discard(current)
        return self.literals[bit]

    def source_name(self, driver):
        kind = driver[0]
        if kind == "input":
            return f"in:{driver[1]}"
        instance, pin, index, width = driver[1:]
        cell = self.library.get(instance.cell)
        if cell is None:
            return f"box:{instance.name}.{self.pin_name(pin, index, width)}"
        if cell.kind == "register":
            return f"reg:{instance.name}"
        if cell.kind == "gate":
            return f"gclk:{instance.name}"
        return None

    def evaluate(self, driver):
        kind = driver[0]
        if kind == "const":
            return driver[1]
        if kind == "input":
            return self.variable(self.source_name(driver))
        if kind == "assign":
            return self.literal(driver[1])
        instance, pin = driver[1], driver[2]
        cell = self.library.get(instance.cell)
        if cell is None or cell.kind == "gate":
            return self.variable(self.source_name(driver))
        tree = cell.outputs.get(pin)
        if tree is None:
            sys.exit(f"eco_patch.py: {instance.cell} pin {pin} has no function")
        if cell.kind == "register":
            state = self.variable(self.source_name(driver))
            values = {cell.state[0]: state, cell.state[1]: state ^ 1}
            return self.graph.build(tree, values)
        values = {name: self.pin_literal(instance, name) for name in function_names(tree)}
        return self.graph.build(tree, values)

    # Sinks: next states, clocks, gate enables, block inputs, outputs
    def sinks(self, scan_ports):
        found = {}
        graph = self.graph
        for instance in self.instances.values():
            cell = self.library.get(instance.cell)
            if cell is None:
                for pin, bits in instance.pins.items():
                    if pin in scan_ports or self.box_direction(instance, pin) != "input":
                        continue
                    for index, bit in enumerate(reversed(bits)):
                        name = f"box {instance.name}.{self.pin_name(pin, index, len(bits))}"
                        literal = self.constant_or_literal(bit)
                        found[name] = Sink(name, "box", literal, instance, pin, index, bit)
                continue
            if cell.kind == "register":
                values = {name: self.pin_literal(instance, name) for name in cell.inputs}
                state = self.variable(f"reg:{instance.name}")
                values[cell.state[0]] = state
                values[cell.state[1]] = state ^ 1
                literal = graph.build(cell.next_state, values)
                data = self.data_pin(cell)
                found[f"reg {instance.name}"] = Sink(f"reg {instance.name}", "register", literal, instance, data, 0,
                                                     self.pin_bit(instance, data))
                clock = graph.build(cell.clocked_on, values)
                found[f"clock {instance.name}"] = Sink(f"clock {instance.name}", "clock", clock, instance, None, 0, None)
            elif cell.kind == "gate":
                enable = self.pin_literal(instance, cell.gate["enable"])
                test = self.pin_literal(instance, cell.gate["test"]) if "test" in cell.gate else 0
                literal = graph.conjoin(enable ^ 1, test ^ 1) ^ 1
                pin = cell.gate["enable"]
                found[f"enable {instance.name}"] = Sink(f"enable {instance.name}", "enable", literal, instance, pin, 0,
                                                        self.pin_bit(instance, pin))
                clock = self.pin_literal(instance, cell.gate["clock"])
                found[f"clock {instance.name}"] = Sink(f"clock {instance.name}", "clock", clock, instance, None, 0, None)
        for port, (direction, _) in self.netlist.ports.items():
            if direction != "output" or port in scan_ports:
                continue
            for bit in self.netlist.port_bits(port):
                name = f"out {bit}"
                found[name] = Sink(name, "output", self.constant_or_literal(bit), None, port, 0, bit)
        return found

    def constant_or_literal(self, bit):
        if bit.startswith("'"):
            return {"'0": 0, "'1": 1}.get(bit, self.variable(f"x:{self.tag}:{bit}"))
        return self.literal(bit)

    def box_direction(self, instance, pin):
        return self.boxes[instance.cell][pin]

    @staticmethod
    def data_pin(cell):
        names = set(function_names(cell.next_state)) - set(cell.state)
        for name in ("D", "d"):
            if name in names:
                return name
        return sorted(names)[0]

    @staticmethod
    def pin_bit(instance, pin):
        bits = instance.pins.get(pin) or []
        return bits[-1] if bits else None


class Sink:
    def __init__(self, name, kind, literal, instance, pin, index, bit):
        self.name = name
        self.kind = kind
        self.literal = literal
        self.instance = instance
        self.pin = pin
        self.index = index
        self.bit = bit


# -----------------------------------------------------------------------------
# z3 through SMT-LIB2
# -----------------------------------------------------------------------------
def smt_text(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_text(tree[1], values)})"
    return f"({kind} {' '.join(smt_text(item, values) for item in tree[1])})"


class Solver:
    def __init__(self, command, timeout_s):
        self.timeout_s = timeout_s
        self.process = subprocess.Popen([command, "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, bufsize=1)
        self.buffer = ""
        self.variables = {}
        self.send("(set-option :produce-models true)\n"
                  f"(set-option :timeout {int(timeout_s * 1000)})\n")
        self.queries = 0
        self.seconds = 0.0

    def send(self, text):
        try:
            self.process.stdin.write(text)
            self.process.stdin.flush()
        except BrokenPipeError:
            sys.exit("eco_patch.py: z3 stopped")

    def read_line(self, deadline):
        while "\n" not in self.buffer:
            left = deadline - time.time()
            if left <= 0:
                self.process.kill()
                sys.exit("eco_patch.py: z3 did not answer in time")
            ready, _, _ = select.select([self.process.stdout], [], [], left)
            if ready:
                chunk = os.read(self.process.stdout.fileno(), 65536).decode()
                if not chunk:
                    sys.exit("eco_patch.py: z3 stopped")
                self.buffer += chunk
        line, self.buffer = self.buffer.split("\n", 1)
        return line.strip()

    def read_expression(self, deadline):
        text = self.read_line(deadline)
        while text.count("(") > text.count(")"):
            text += " " + self.read_line(deadline)
        return text

    def synchronize(self):
        self.send('(echo "synchronized")\n')
        deadline = time.time() + max(600, self.timeout_s * 4)
        while True:
            line = self.read_line(deadline)
            if line == "synchronized":
                return
            if line:
                sys.exit(f"eco_patch.py: z3 refused a definition: {line}")

    def declare(self, name):
        if name not in self.variables:
            symbol = f"v{len(self.variables)}"
            self.variables[name] = symbol
            self.send(f"(declare-const {symbol} Bool)\n")
        return self.variables[name]

    def check(self, assertions, wanted=()):
        """Returns ('sat', values), ('unsat', None) or ('unknown', None)."""
        start = time.time()
        deadline = start + self.timeout_s + 60
        text = ["(push 1)"] + [f"(assert {assertion})" for assertion in assertions] + ["(check-sat)"]
        self.send("\n".join(text) + "\n")
        answer = self.read_line(deadline)
        while answer == "":
            answer = self.read_line(deadline)
        values = None
        if answer == "sat" and wanted:
            symbols = [self.variables[name] for name in wanted if name in self.variables]
            values = {}
            for first in range(0, len(symbols), 500):
                chunk = symbols[first:first + 500]
                self.send(f"(get-value ({' '.join(chunk)}))\n")
                reply = self.read_expression(deadline)
                for symbol, value in re.findall(r"\((v\d+) (true|false)\)", reply):
                    values[symbol] = 1 if value == "true" else 0
                if len(values) < first + len(chunk):
                    sys.exit(f"eco_patch.py: z3 gave no model: {reply[:200]}")
            names = {symbol: name for name, symbol in self.variables.items()}
            values = {names[symbol]: value for symbol, value in values.items()}
        elif answer not in ("sat", "unsat", "unknown"):
            sys.exit(f"eco_patch.py: z3 answered '{answer}'")
        self.send("(pop 1)\n")
        self.queries += 1
        self.seconds += time.time() - start
        return answer, values

    def close(self):
        self.send("(exit)\n")
        self.process.wait(timeout=60)


class Encoding:
    """Each net of a netlist as a z3 definition, straight from its cells."""

    def __init__(self, design, solver, prefix):
        self.design = design
        self.solver = solver
        self.prefix = prefix
        self.names = {}
        lines = []
        library = design.library
        for bit in design.order:
            driver = design.drivers.get(bit)
            symbol = f"{prefix}{len(self.names)}"
            if driver is None:
                body = solver.declare(f"open:{design.tag}:{bit}")
            elif driver[0] == "const":
                body = "true" if driver[1] else "false"
            elif driver[0] == "input":
                body = solver.declare(design.source_name(driver))
            elif driver[0] == "assign":
                body = self.reference(driver[1])
            else:
                instance, pin = driver[1], driver[2]
                cell = library.get(instance.cell)
                source = design.source_name(driver)
                if cell is None or cell.kind == "gate":
                    body = solver.declare(source)
                elif cell.kind == "register":
                    state = solver.declare(source)
                    values = {cell.state[0]: state, cell.state[1]: f"(not {state})"}
                    body = smt_text(cell.outputs[pin], values)
                else:
                    tree = cell.outputs[pin]
                    values = {name: self.pin_reference(instance, name) for name in function_names(tree)}
                    body = smt_text(tree, values)
            self.names[bit] = symbol
            lines.append(f"(define-fun {symbol} () Bool {body})")
            if len(lines) >= 2000:
                solver.send("\n".join(lines) + "\n")
                lines = []
        solver.send("\n".join(lines) + "\n")
        solver.synchronize()

    def reference(self, bit):
        if bit.startswith("'"):
            if bit not in ("'0", "'1"):
                return self.solver.declare(f"x:{self.design.tag}:{bit}")
            return "true" if bit == "'1" else "false"
        return self.names[bit]

    def pin_reference(self, instance, pin):
        bits = instance.pins.get(pin) or []
        if not bits:
            return "false"
        if bits[-1].startswith("'") and bits[-1] not in ("'0", "'1"):
            return self.solver.declare(f"x:{self.design.tag}:{instance.name}.{pin}")
        return self.reference(bits[-1])

    def sink(self, sink):
        design = self.design
        if sink.kind == "register":
            cell = design.library[sink.instance.cell]
            state = self.solver.declare(f"reg:{sink.instance.name}")
            values = {name: self.pin_reference(sink.instance, name) for name in cell.inputs}
            values[cell.state[0]] = state
            values[cell.state[1]] = f"(not {state})"
            return smt_text(cell.next_state, values)
        if sink.kind == "enable":
            cell = design.library[sink.instance.cell]
            test = self.pin_reference(sink.instance, cell.gate["test"]) if "test" in cell.gate else "false"
            return f"(or {self.pin_reference(sink.instance, cell.gate['enable'])} {test})"
        if sink.kind == "clock":
            cell = design.library[sink.instance.cell]
            if cell.kind == "register":
                values = {name: self.pin_reference(sink.instance, name) for name in function_names(cell.clocked_on)}
                return smt_text(cell.clocked_on, values)
            return self.pin_reference(sink.instance, cell.gate["clock"])
        return self.reference(sink.bit)


def assignment(values):
    return "(and true " + " ".join(f"{symbol}" if value else f"(not {symbol})" for symbol, value in values) + ")"


# -----------------------------------------------------------------------------
# Reporting helpers
# -----------------------------------------------------------------------------
def summarize(names, limit=6):
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\](.*)", name)
        if match:
            groups.setdefault(f"{match[1]}[*]{match[3]}", []).append(int(match[2]))
        else:
            groups.setdefault(name, [])
    parts = []
    for group in sorted(groups, key=lambda key: (-len(groups[key]), key)):
        indexes = groups[group]
        parts.append(f"{group} ({len(indexes)} bit{'s' if len(indexes) > 1 else ''})" if indexes else group)
    extra = len(parts) - limit
    return ", ".join(parts[:limit]) + (f" and {extra} more" if extra > 0 else "")


def verilog_text(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        inner = verilog_text(tree[1], values)
        return inner[1:] if re.fullmatch(r"~\w+", inner) else f"~{inner}"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_text(item, values) for item in tree[1]) + ")"


def plain(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


class Failure:
    def __init__(self):
        self.messages = []

    def __call__(self, message):
        self.messages.append(message)
        print(f"FAIL: {message}")


# -----------------------------------------------------------------------------
# find: changed sinks, witnesses, patch
# -----------------------------------------------------------------------------
def find(arguments):
    started = time.time()
    fail = Failure()
    os.makedirs(arguments.out, exist_ok=True)

    # Inputs
    library = {}
    for path in arguments.liberty:
        read_liberty(path, library)
    boxes = box_directions(arguments.blackbox_rtl, arguments.blackbox)
    held = {}
    for item in arguments.hold:
        name, value = item.split("=")
        held[name] = int(value)
    scan_ports = set(arguments.scan_port)
    graph = Graph()
    base = Design(Netlist(arguments.base, arguments.top), library, boxes, held, graph, "base")
    boundary = len(graph.left)
    target = Design(Netlist(arguments.target, arguments.top), library, boxes, held, graph, "target")
    print(f"base    {arguments.base}: {len(base.instances)} instances, {len(base.skipped)} spare cells left out")
    print(f"target  {arguments.target}: {len(target.instances)} instances")
    print(f"graph   {len(graph.left)} nodes, {boundary} of them from the base")
    for design in (base, target):
        if design.opens:
            print(f"note    {design.tag}: {len(design.opens)} nets without a driver, free: {summarize(design.opens)}")

    # Sinks
    base_sinks = base.sinks(scan_ports)
    target_sinks = target.sinks(scan_ports)
    only_base = sorted(set(base_sinks) - set(target_sinks))
    only_target = sorted(set(target_sinks) - set(base_sinks))
    for name in only_base:
        fail(f"sink only in the base: {name}")
    for name in only_target:
        fail(f"sink only in the target: {name}")
    common = sorted(set(base_sinks) & set(target_sinks))
    kinds = {}
    for name in common:
        kinds[target_sinks[name].kind] = kinds.get(target_sinks[name].kind, 0) + 1
    print(f"sinks   {len(common)} in both: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Random simulation
    simulation = Simulation(graph, arguments.seed)
    simulation.add_random(arguments.vectors)
    simulation.run()
    rare = {}
    for bit in target.order:
        literal = target.literals[bit]
        node = literal >> 1
        if node < boundary or graph.left[node] < 0 or node in rare:
            continue
        value = simulation.value(literal)
        if value in (0, simulation.mask):
            rare[node] = (bit, (literal & 1) ^ (1 if value else 0))
    print(f"random  {arguments.vectors} vectors: {len(rare)} nets of the target alone look constant")

    # Definitions for z3
    solver = Solver(arguments.z3, arguments.timeout)
    base_code = Encoding(base, solver, "o")
    target_code = Encoding(target, solver, "t")
    print(f"z3      {len(base_code.names) + len(target_code.names)} net definitions, {len(solver.variables)} inputs")

    # Directed vectors: each constant-looking net of the target at its other value
    constants = {}
    undecided = []
    flipped = 0
    queue = sorted(rare, reverse=True)
    queried = set()
    while queue:
        batch = []
        for node in queue:
            if len(batch) >= arguments.batch:
                break
            if node in queried:
                continue
            queried.add(node)
            bit, _ = rare[node]
            literal = target.literals[bit]
            value = simulation.value(literal)
            if value not in (0, simulation.mask):
                continue
            wanted = 0 if value else 1
            support = graph.support([literal])
            answer, values = solver.check([f"(= {target_code.names[bit]} {'true' if wanted else 'false'})"], support)
            if answer == "sat":
                batch.append(values)
                flipped += 1
            elif answer == "unsat":
                constants[node] = (bit, 1 - wanted)
            else:
                undecided.append(bit)
        if batch:
            simulation.add_vectors(batch)
            simulation.run()
        queue = [node for node in queue if node not in queried
                 and simulation.value(target.literals[rare[node][0]]) in (0, simulation.mask)]
    print(f"directed {flipped} vectors from z3, {len(constants)} nets proved constant, {len(undecided)} undecided; "
          f"{simulation.width} vectors in all")

    # Sinks settled
    changed = []
    proved = structural = simulated = 0
    simulated_names = []
    settled = {}
    for name in common:
        first, second = base_sinks[name], target_sinks[name]
        base_text, target_text = base_code.sink(first), target_code.sink(second)
        difference = simulation.value(first.literal) ^ simulation.value(second.literal)
        support = graph.support([first.literal, second.literal])
        if difference:
            index = (difference & -difference).bit_length() - 1
            vector = simulation.vector(index)
            witness = {variable: vector[variable] for variable in support}
            symbols = [(solver.variables[variable], value) for variable, value in witness.items()]
            answer, _ = solver.check([assignment(symbols), f"(= {base_text} {target_text})"])
            if answer != "unsat":
                fail(f"{name}: the witness of the simulation is not confirmed by z3 ({answer})")
            changed.append({"sink": name, "witness": witness, "index": index, "found_by": "simulation"})
            settled[name] = "differs, witness by simulation"
            continue
        answer, values = solver.check([f"(xor {base_text} {target_text})"], support)
        if answer == "unsat":
            proved += 1
            structural += first.literal == second.literal
            settled[name] = "proved by z3" + (", same graph node" if first.literal == second.literal else "")
        elif answer == "sat":
            simulation.add_vectors([values])
            simulation.run()
            index = simulation.width - 1
            if not (simulation.value(first.literal) ^ simulation.value(second.literal)) >> index & 1:
                fail(f"{name}: the witness of z3 does not show in the simulation")
            changed.append({"sink": name, "witness": values, "index": index, "found_by": "z3"})
            settled[name] = "differs, witness by z3"
        else:
            simulated += 1
            simulated_names.append(name)
            settled[name] = f"simulated only, {simulation.width} vectors"
    with open(os.path.join(arguments.out, "sinks.tsv"), "w") as handle:
        for name in common:
            handle.write(f"{name}\t{settled[name]}\n")
    for item in changed:
        if not item["witness"]:
            fail(f"{item['sink']} differs but has no witness")
    print()
    print(f"changed {len(changed)} sinks")
    for item in changed:
        ones = sorted(variable for variable, value in item["witness"].items() if value)
        print(f"  {item['sink']}")
        check = "z3" if item["found_by"] == "simulation" else "simulation"
        print(f"    witness by {item['found_by']}, confirmed by {check}: {len(item['witness'])} inputs, "
              f"ones at {summarize(ones, 8) or 'none'}")
    print(f"unchanged {len(common) - len(changed)} sinks: {proved} proved by z3 ({structural} of them also the same "
          f"graph node), {simulated} simulated only")
    for name in simulated_names[:20]:
        print(f"  simulated only: {name}")
    if simulated:
        fail(f"{simulated} sinks are neither proved equal nor shown to differ")

    # What each change rests on
    for item in changed:
        first, second = base_sinks[item["sink"]], target_sinks[item["sink"]]
        cone = target_cone(target, [second.bit] if second.bit else [])
        candidates = []
        for bit in cone:
            literal = target.literals.get(bit)
            if literal is None or (literal >> 1) not in rare or literal in (0, 1):
                continue
            witness_value = simulation.value(literal) >> item["index"] & 1
            usual = usual_value(simulation, literal, arguments.vectors)
            if usual is None or witness_value == usual:
                continue
            candidates.append((len(graph.support([literal])), bit, usual))
        candidates.sort(key=lambda entry: (-entry[0], entry[1]))
        item["rests_on"] = []
        base_text, target_text = base_code.sink(first), target_code.sink(second)
        for _, bit, usual in candidates[:arguments.rests_on]:
            answer, _ = solver.check([f"(xor {base_text} {target_text})",
                                      f"(= {target_code.names[bit]} {'true' if usual else 'false'})"])
            if answer == "unsat":
                support = sorted(graph.support([target.literals[bit]]))
                item["rests_on"].append({"net": bit, "value": 1 - usual, "support": support})
        if item["rests_on"]:
            widest = item["rests_on"][0]
            print(f"  {item['sink']} differs only where {widest['net']} = {widest['value']} (z3), "
                  f"a net of {len(widest['support'])} inputs: {summarize(widest['support'], 4)}")

    if not changed:
        solver.close()
        print("no sink differs, so there is no patch")
        return finish(fail, started)

    patch = extract(arguments, base, target, base_sinks, target_sinks, changed, base_code, target_code,
                    solver, simulation, graph, fail)
    solver.close()
    report = {
        "base": arguments.base,
        "target": arguments.target,
        "module": arguments.module,
        "changed": [{"sink": item["sink"], "found_by": item["found_by"], "witness": item["witness"],
                     "rests_on": [{"net": entry["net"], "value": entry["value"], "inputs": len(entry["support"])}
                                  for entry in item.get("rests_on", [])]} for item in changed],
        "unchanged": {"proved": proved, "same_node": structural, "simulated_only": simulated_names},
        **patch,
    }
    with open(os.path.join(arguments.out, f"{arguments.module}.json"), "w") as handle:
        json.dump(report, handle, indent=1, sort_keys=False)
        handle.write("\n")
    print(f"z3      {solver.queries} queries, {solver.seconds:.1f} s")
    return finish(fail, started)


def usual_value(simulation, literal, random_count):
    value = simulation.value(literal) & ((1 << random_count) - 1)
    if value == 0:
        return 0
    if value == (1 << random_count) - 1:
        return 1
    return None


def finish(fail, started):
    print(f"time    {time.time() - started:.1f} s")
    if fail.messages:
        print(f"eco_patch.py: FAIL ({len(fail.messages)} problems)")
        return 1
    print("eco_patch.py: PASS")
    return 0


def target_cone(design, bits):
    seen = set()
    stack = [bit for bit in bits if bit]
    while stack:
        bit = stack.pop()
        if bit in seen or bit.startswith("'"):
            continue
        seen.add(bit)
        driver = design.drivers.get(bit)
        if driver:
            stack.extend(design.inputs_of(driver))
    return seen


# -----------------------------------------------------------------------------
# Patch: rewire points, cut nets, gates
# -----------------------------------------------------------------------------
def rewire_point(design, sink):
    """Walks up the buffers, delay cells and inverter pairs that feed the sink pin alone."""

    def follower(bit):
        driver = design.drivers.get(bit)
        if driver is None or driver[0] != "pin" or len(design.loads.get(bit, [])) != 1:
            return None
        cell = design.library.get(driver[1].cell)
        if cell is None or cell.follower == 0:
            return None
        return driver[1], cell.inputs[0], cell.follower

    instance, pin, bit = sink.instance, sink.pin, sink.bit
    chain = []
    while bit and not bit.startswith("'"):
        step = follower(bit)
        if step is None:
            break
        if step[2] > 0:
            chain.append(bit)
            instance, pin = step[0], step[1]
            bit = instance.pins[pin][-1]
            continue
        middle = step[0].pins[step[1]][-1]
        second = follower(middle)
        if second is None or second[2] > 0:
            break
        chain += [bit, middle]
        instance, pin = second[0], second[1]
        bit = instance.pins[pin][-1]
    return instance, pin, bit, chain


def extract(arguments, base, target, base_sinks, target_sinks, changed, base_code, target_code, solver,
            simulation, graph, fail):
    library = base.library

    # Rewire points in the base
    rewires = []
    forbidden = set()
    for item in changed:
        first, second = base_sinks[item["sink"]], target_sinks[item["sink"]]
        if first.kind not in ("register", "enable", "box"):
            fail(f"{item['sink']}: a sink of kind {first.kind} cannot be rewired")
            continue
        # The patch drives the data pin, which must decide the sink alone
        for design, sink in ((base, first), (target, second)):
            data = design.literals.get(sink.bit)
            if data is None or sink.literal != data ^ (first.kind == "register"):
                fail(f"{item['sink']}: {sink.pin} of {sink.instance.cell} does not decide the sink alone "
                     f"in the {design.tag}")
        instance, pin, head, chain = rewire_point(base, first)
        forbidden.update(chain)
        forbidden.add(first.bit)
        index = first.index if instance is first.instance else 0
        rewires.append({"sink": item["sink"], "instance": instance.name, "pin": pin, "index": index,
                        "old_net": head, "target_net": second.bit, "padding": len(chain)})

    # Base nets by graph node and by signature
    by_node = {}
    by_signature = {}
    for bit in base.order:
        driver = base.drivers.get(bit)
        if driver is None or bit in forbidden:
            continue
        literal = base.literals[bit]
        if literal in (0, 1):
            continue
        node = literal >> 1
        by_node.setdefault(node, []).append((bit, literal & 1))
    for node in by_node:
        value = simulation.values[node]
        key = value ^ simulation.mask if value & 1 else value
        by_signature.setdefault(key, []).append(node)

    def preference(entry):
        bit, polarity = entry
        driver = base.drivers[bit]
        follower = 0
        if driver[0] == "pin" and driver[1].cell in library:
            follower = library[driver[1].cell].follower
        return (follower != 0, polarity, bit)

    proofs = {"same node": 0, "signature": 0, "refuted": 0, "undecided": 0}

    def match(bit):
        literal = target.literals[bit]
        node = literal >> 1
        entries = [(name, polarity ^ (literal & 1)) for name, polarity in by_node.get(node, [])]
        kind = "same node"
        if not entries:
            kind = "signature"
            value = simulation.values[node]
            key = value ^ simulation.mask if value & 1 else value
            for other in by_signature.get(key, []):
                flip = 0 if simulation.values[other] == value else 1
                entries.extend((name, polarity ^ flip ^ (literal & 1)) for name, polarity in by_node[other])
        for name, polarity in sorted(entries, key=preference)[:arguments.candidates]:
            relation = "=" if polarity else "xor"
            answer, _ = solver.check([f"({relation} {base_code.names[name]} {target_code.names[bit]})"])
            if answer == "unsat":
                proofs[kind] += 1
                return name, polarity
            proofs["refuted" if answer == "sat" else "undecided"] += 1
        return None

    # Cut search from the sinks towards the sources of the target
    cuts = {}
    gates = {}
    aliases = {}
    visited = set()
    stack = [rewire["target_net"] for rewire in rewires]
    while stack:
        bit = stack.pop()
        if bit in visited:
            continue
        visited.add(bit)
        literal = target.literals[bit]
        if literal in (0, 1):
            cuts[bit] = ("const", literal)
            continue
        found = match(bit)
        if found:
            cuts[bit] = found
            continue
        driver = target.drivers.get(bit)
        if driver and driver[0] == "assign":
            aliases[bit] = driver[1]
            stack.append(driver[1])
            continue
        cell = library.get(driver[1].cell) if driver and driver[0] == "pin" else None
        if cell is None or cell.kind != "logic":
            fail(f"net {bit} of the target has no proved equal in the base and is not driven by logic")
            continue
        gates[driver[1].name] = driver[1]
        stack.extend(target.inputs_of(driver))
    print()
    print(f"cut     {len([cut for cut in cuts.values() if cut[0] != 'const'])} base nets proved by z3 "
          f"({proofs['same node']} on the same graph node, {proofs['signature']} by signature; "
          f"{proofs['refuted']} candidates refuted, {proofs['undecided']} undecided)")

    # Patch module
    names = {}
    inputs = {}
    for bit, cut in sorted(cuts.items()):
        if cut[0] == "const":
            names[bit] = f"1'b{cut[1]}"
            continue
        base_net, polarity = cut
        if base_net not in inputs:
            inputs[base_net] = unique(f"cut_{plain(base_net)}", inputs.values())
        names[bit] = f"~{inputs[base_net]}" if polarity else inputs[base_net]
    wires = {}
    used = set(inputs.values())
    for instance in gates.values():
        cell = library[instance.cell]
        for pin, bits in instance.pins.items():
            if pin in cell.outputs and bits and bits[-1] in visited and bits[-1] not in cuts:
                wires[bits[-1]] = unique(f"net_{plain(bits[-1])}", used)
                used.add(wires[bits[-1]])
                names[bits[-1]] = wires[bits[-1]]
    for bit, source in aliases.items():
        names[bit] = names.get(source) or wires.get(source)
    outputs = []
    for rewire in rewires:
        sink_name = re.sub(r"^\w+ ", "", rewire["sink"]).split("$")[0]
        rewire["port"] = unique(f"new_{plain(sink_name)}", used)
        used.add(rewire["port"])
        outputs.append(rewire["port"])
    inputs = dict(sorted(inputs.items(), key=lambda entry: entry[1]))
    lines = [f"module {arguments.module} ("]
    ports = list(inputs.values()) + outputs
    lines.append(",\n".join(f"    {port}" for port in ports))
    lines.append(");")
    lines += [f"    input  {port};" for port in inputs.values()]
    lines += [f"    output {port};" for port in outputs]
    lines += [f"    wire   {wire};" for wire in wires.values()]
    lines.append("")
    body = []
    position = {bit: index for index, bit in enumerate(target.order)}
    outputs_in_order = []
    for instance in gates.values():
        cell = library[instance.cell]
        for pin, bits in instance.pins.items():
            if pin in cell.outputs and bits and bits[-1] in wires:
                outputs_in_order.append((position[bits[-1]], instance, pin, bits))
    for _, instance, pin, bits in sorted(outputs_in_order, key=lambda entry: entry[0]):
        tree = library[instance.cell].outputs[pin]
        values = {}
        for name in function_names(tree):
            pin_bits = instance.pins.get(name) or []
            values[name] = names[pin_bits[-1]] if pin_bits and not pin_bits[-1].startswith("'") else \
                ("1'b1" if pin_bits and pin_bits[-1] == "'1" else "1'b0")
        body.append(f"    assign {wires[bits[-1]]} = {verilog_text(tree, values)};")
    lines += body
    for rewire in rewires:
        lines.append(f"    assign {rewire['port']} = {names[rewire['target_net']]};")
    lines.append("endmodule")
    verilog_path = os.path.join(arguments.out, f"{arguments.module}.v")
    with open(verilog_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # The patch on the base nets against the target, by z3
    symbols = {}
    for base_net, port in inputs.items():
        symbols[port] = base_code.names[base_net]
    definitions = []
    for line in body + [f"    assign {rewire['port']} = {names[rewire['target_net']]};" for rewire in rewires]:
        target_name, expression = re.fullmatch(r"    assign (\S+) = (.*);", line).groups()
        if target_name not in symbols:
            symbols[target_name] = f"p{len(symbols)}"
        definitions.append(f"(define-fun {symbols[target_name]} () Bool {verilog_to_smt(expression, symbols)})")
    solver.send("\n".join(definitions) + "\n")
    solver.synchronize()
    for rewire in rewires:
        answer, _ = solver.check([f"(xor {symbols[rewire['port']]} {target_code.names[rewire['target_net']]})"])
        rewire["proof"] = answer
        if answer != "unsat":
            fail(f"patch output {rewire['port']} is not proved equal to the target's {rewire['target_net']} ({answer})")

    # Summary
    counts = {}
    for instance in gates.values():
        counts[instance.cell] = counts.get(instance.cell, 0) + 1
    print(f"patch   {len(gates)} gates of the target: " +
          ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items(), key=lambda entry: (-entry[1], entry[0]))))
    print(f"        {len(inputs)} inputs, {len(outputs)} outputs, written to {verilog_path}")
    for rewire in rewires:
        padding = f", {rewire['padding']} padding cells kept" if rewire["padding"] else ""
        print(f"  rewire {rewire['instance']}/{rewire['pin']}: {rewire['old_net']} -> {rewire['port']}"
              f"{padding} (z3: {'proved' if rewire['proof'] == 'unsat' else rewire['proof']})")
    return {
        "inputs": [{"port": port, "net": net} for net, port in inputs.items()],
        "rewire": [{"sink": rewire["sink"], "instance": rewire["instance"], "pin": rewire["pin"],
                    "bit": rewire["index"], "old_net": rewire["old_net"], "port": rewire["port"],
                    "buffers_kept": rewire["padding"]} for rewire in rewires],
        "gates": counts,
    }


def unique(name, taken):
    taken = set(taken)
    candidate = name
    number = 1
    while candidate in taken:
        number += 1
        candidate = f"{name}_{number}"
    return candidate


def verilog_to_smt(expression, symbols):
    tokens = re.findall(r"1'b[01]|[A-Za-z_][A-Za-z0-9_]*|[()~&|^]", expression)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_group():
        items = [parse_unary()]
        operator = None
        while position < len(tokens) and tokens[position] in "&|^":
            operator = take()
            items.append(parse_unary())
        if operator is None:
            return items[0]
        name = {"&": "and", "|": "or", "^": "xor"}[operator]
        return f"({name} {' '.join(items)})"

    def parse_unary():
        token = take()
        if token == "~":
            return f"(not {parse_unary()})"
        if token == "(":
            inner = parse_group()
            take()
            return inner
        if token.startswith("1'b"):
            return "true" if token.endswith("1") else "false"
        return symbols[token]

    return parse_group()


# -----------------------------------------------------------------------------
# apply: the mapped patch added to the base netlist
# -----------------------------------------------------------------------------
def apply(arguments):
    patch = json.load(open(arguments.patch))
    base = Netlist(arguments.base, arguments.top)
    mapped = Netlist(arguments.mapped, patch["module"])
    prefix = arguments.prefix

    # Patch nets on base nets
    inputs = {entry["port"]: entry["net"] for entry in patch["inputs"]}
    outputs = {entry["port"] for entry in patch["rewire"]}
    missing = (set(inputs) | outputs) - set(mapped.ports)
    if missing:
        sys.exit(f"eco_patch.py: the mapped patch lacks the ports {', '.join(sorted(missing))}")
    aliases = {}
    for left, right in mapped.assigns:
        for target, source in zip(left, right):
            aliases[target] = source
    taken = {name for name, _ in base.wires} | set(base.ports)
    new_wires = []

    def resolve(bit):
        seen = set()
        while bit in aliases and bit not in seen:
            seen.add(bit)
            bit = aliases[bit]
        if bit.startswith("'"):
            return bit
        if bit in inputs:
            return inputs[bit]
        name = prefix + bit
        if name not in new_wires:
            if name in taken:
                sys.exit(f"eco_patch.py: net {name} is already in {arguments.base}")
            new_wires.append(name)
        return name

    instances = []
    names = {instance.name for instance in base.instances}
    for instance in mapped.instances:
        name = prefix + instance.name
        if name in names:
            sys.exit(f"eco_patch.py: instance {name} is already in {arguments.base}")
        instances.append(Instance(name, instance.cell, {pin: [resolve(bit) for bit in bits]
                                                        for pin, bits in instance.pins.items()}))

    # Rewiring
    by_name = {instance.name: instance for instance in base.instances}
    for entry in patch["rewire"]:
        instance = by_name.get(entry["instance"])
        if instance is None or entry["pin"] not in instance.pins:
            sys.exit(f"eco_patch.py: no pin {entry['instance']}/{entry['pin']} in {arguments.base}")
        bits = instance.pins[entry["pin"]]
        position = len(bits) - 1 - entry.get("bit", 0)
        if bits[position] != entry["old_net"]:
            sys.exit(f"eco_patch.py: {entry['instance']}/{entry['pin']} is on {bits[position]}, "
                     f"not on {entry['old_net']}")
        bits[position] = resolve(entry["port"])

    write_netlist(base, arguments.out, new_wires, instances)

    # Cells of the patch against the spare cells of the base
    needed = {}
    for instance in instances:
        needed[instance.cell] = needed.get(instance.cell, 0) + 1
    spares = {}
    for instance in base.instances:
        if instance.name.startswith("spare_"):
            spares[instance.cell] = spares.get(instance.cell, 0) + 1
    print(f"eco_patch.py: {arguments.out}: {len(instances)} cells added, {len(patch['rewire'])} pins rewired")
    print(f"  {'cell':<24} {'patch':>6} {'spares':>7}")
    for cell in sorted(needed):
        short = "  short" if spares and needed[cell] > spares.get(cell, 0) else ""
        print(f"  {cell:<24} {needed[cell]:6d} {spares.get(cell, 0):7d}{short}")
    return 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(prog="eco_patch.py")
    commands = parser.add_subparsers(dest="command", required=True)

    finder = commands.add_parser("find", help="changed sinks, their witnesses and the patch")
    finder.add_argument("--base", required=True, help="netlist to be patched")
    finder.add_argument("--target", required=True, help="netlist of the changed RTL")
    finder.add_argument("--top", required=True)
    finder.add_argument("--liberty", nargs="+", required=True)
    finder.add_argument("--blackbox", nargs="*", default=[])
    finder.add_argument("--blackbox-rtl", nargs="*", default=[], help="sources that declare the black boxes")
    finder.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held at a value")
    finder.add_argument("--scan-port", nargs="*", default=["scan_in", "scan_out"],
                        help="ports and block pins left out of the comparison")
    finder.add_argument("--out", required=True, help="folder for MODULE.v and MODULE.json")
    finder.add_argument("--module", default="eco_patch")
    finder.add_argument("--z3", default="z3")
    finder.add_argument("--timeout", type=float, default=60.0, help="seconds for one z3 query")
    finder.add_argument("--vectors", type=int, default=1024)
    finder.add_argument("--seed", type=int, default=1)
    finder.add_argument("--batch", type=int, default=64)
    finder.add_argument("--candidates", type=int, default=8)
    finder.add_argument("--rests-on", type=int, default=12)

    applier = commands.add_parser("apply", help="base netlist with the mapped patch")
    applier.add_argument("--base", required=True)
    applier.add_argument("--top", required=True)
    applier.add_argument("--patch", required=True, help="JSON written by find")
    applier.add_argument("--mapped", required=True, help="the patch module in cells")
    applier.add_argument("--out", required=True)
    applier.add_argument("--prefix", default="eco_")

    arguments = parser.parse_args()
    for name in ("base", "target", "patch", "mapped", "liberty", "blackbox_rtl"):
        paths = getattr(arguments, name, None) or []
        for path in [paths] if isinstance(paths, str) else paths:
            if not os.path.isfile(path):
                sys.exit(f"eco_patch.py: no file {path}")
    if arguments.command == "find":
        return find(arguments)
    return apply(arguments)


if __name__ == "__main__":
    sys.exit(main())
