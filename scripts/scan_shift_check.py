# =============================================================================
# scan_shift_check.py : scan chain trace and shift bench set-up
# =============================================================================
"""scan_shift_check.py --top MODULE --out DIR NETLIST [NETLIST ...]

Traces every chain of MODULE from scan_in[k] to scan_out[k] through scan
flops, buffers, inverters and the scan ports of hardened blocks, and writes
the chain table and DUT instance that tests/scan_shift/scan_shift_tb.sv
includes. Exits 1 on a chain that breaks, forks, ends at another index or
leaves a scan flop out.
"""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dx)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w*_ASAP7_75t_(R|L|SL)$")
CLOCKS = ("clk", "axi_clk")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+ | \d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.X)


class TraceError(Exception):
    pass


# -----------------------------------------------------------------------------
# Netlist reader
# -----------------------------------------------------------------------------
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, items):
        self.items = items
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise TraceError(f"netlist: '{expected}' expected, '{value}' found")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def number(self):
        return int(self.take())

    def range_(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [(value, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [(value, msb)]
        return module.bits(value)


def constant_bits(text):
    if "'" not in text:
        return [("'0", None)] * 32
    width, value = text.split("'")
    base = value[0].lower() if value[0].lower() != "s" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(width) if width else 32
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join("xxxx" if d in "xX" else "zzzz" if d in "zZ" else format(int(d, 16), "04b") for d in digits)
    else:
        binary = format(int(digits), "b")
    binary = binary.rjust(width, "0")[-width:]
    return [("'" + bit.lower(), None) for bit in binary]


def read_modules(paths):
    modules = {}
    for path in paths:
        reader = Reader(tokens(Path(path).read_text()))
        while reader.position < len(reader.items):
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            if reader.peek() == "(":
                reader.take("(")
                while reader.peek() != ")":
                    value = reader.take()
                    if value != ",":
                        module.ports.append(value)
                reader.take(")")
            reader.take(";")
            read_body(reader, module)
            modules[module.name] = module
    return modules


def read_body(reader, module):
    while True:
        word = reader.take()
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            while reader.peek() in ("wire", "reg", "logic", "signed"):
                reader.take()
            span = reader.range_() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if span:
                    module.ranges[name] = span
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.skip_to(";")
                break
        elif word == "assign":
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            module.assigns.append((left, right))
        else:
            cell = word
            if reader.peek() == "#":
                reader.take("#")
                depth = 0
                while True:
                    symbol = reader.take()
                    depth += symbol == "("
                    depth -= symbol == ")"
                    if depth == 0:
                        break
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = [] if reader.peek() == ")" else reader.expression(module)
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append((cell, name, pins))


# -----------------------------------------------------------------------------
# Chain trace
# -----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.outputs = {}
        self.traced = {}

    def index(self, module):
        if module.name in self.loads:
            return self.loads[module.name], self.outputs[module.name]
        loads = {}
        outputs = {}
        for cell, name, pins in module.instances:
            if SCAN_FLOP.match(cell):
                for bit in pins.get("SI", []):
                    loads.setdefault(bit, []).append(("flop", name, pins))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                kind = "inverter" if INVERTER.match(cell) else "buffer"
                for bit in pins.get("A", []):
                    loads.setdefault(bit, []).append((kind, name, pins))
            elif cell in self.modules:
                block = self.modules[cell]
                for pin, bits in pins.items():
                    if pin == "scan_in":
                        for bit, port_bit in zip(bits, block.bits(pin)):
                            loads.setdefault(bit, []).append(("block", name, (cell, port_bit, pins)))
                    if block.directions.get(pin) == "output":
                        for bit, port_bit in zip(bits, block.bits(pin)):
                            outputs[(name, port_bit)] = bit
        for left, right in module.assigns:
            for target, source in zip(left, right):
                loads.setdefault(source, []).append(("assign", target, None))
        self.loads[module.name] = loads
        self.outputs[module.name] = outputs
        return loads, outputs

    def reach(self, module, net):
        """Chain elements reached from net through buffers, inverters and assigns."""
        loads, _ = self.index(module)
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            bit, parity = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit[0] == "scan_out" and module.directions.get("scan_out") == "output":
                found.append(("out", bit, parity))
            for kind, name, detail in loads.get(bit, []):
                if kind == "flop":
                    found.append(("flop", name, parity))
                elif kind == "block":
                    found.append(("block", name, detail + (parity,)))
                elif kind == "assign":
                    stack.append((name, parity))
                else:
                    output = detail.get("Y", [])
                    if len(output) == 1:
                        stack.append((output[0], parity ^ (kind == "inverter")))
        return found

    def trace(self, module_name, start):
        """Flops and inversion from an input bit to the scan_out bit it reaches."""
        key = (module_name, start)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        flops = []
        inversion = 0
        net = start
        last = f"{start[0]}[{start[1]}]"
        visited = set()
        while True:
            found = self.reach(module, net)
            if not found:
                raise TraceError(f"{module_name}: the chain from {port_text(start)} stops after "
                                 f"{len(flops)} flops, at {last}")
            if len(found) > 1:
                names = ", ".join(describe(item) for item in found[:4])
                raise TraceError(f"{module_name}: the chain from {port_text(start)} forks after {last}: {names}")
            kind, name, detail = found[0]
            if kind == "out":
                result = (name, flops, inversion ^ detail)
                self.traced[key] = result
                return result
            if kind == "flop":
                if name in visited:
                    raise TraceError(f"{module_name}: the chain from {port_text(start)} loops at {name}")
                visited.add(name)
                pins = self.instance_pins(module, name)
                if len(pins.get("QN", [])) != 1:
                    raise TraceError(f"{module_name}: scan flop {name} has no output")
                flops.append(name)
                inversion ^= detail ^ 1
                net = pins["QN"][0]
                last = name
            else:
                cell, port_bit, pins, parity = detail
                end, inner, inner_inversion = self.trace(cell, port_bit)
                flops.extend(f"{name}/{flop}" for flop in inner)
                inversion ^= parity ^ inner_inversion
                _, outputs = self.index(module)
                if (name, end) not in outputs:
                    raise TraceError(f"{module_name}: {name} {port_text(end)} is not connected")
                net = outputs[(name, end)]
                last = f"{name} {port_text(end)}"

    def instance_pins(self, module, name):
        if not hasattr(module, "by_name"):
            module.by_name = {instance: pins for _, instance, pins in module.instances}
        return module.by_name[name]

    def flops(self, module_name, pattern, prefix=""):
        names = []
        for cell, name, _ in self.modules[module_name].instances:
            if pattern.match(cell):
                names.append(prefix + name)
            elif cell in self.modules:
                names.extend(self.flops(cell, pattern, f"{prefix}{name}/"))
        return names


def port_text(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def describe(item):
    kind, name, detail = item
    if kind == "out":
        return port_text(name)
    if kind == "block":
        return f"{name} {port_text(detail[1])}"
    return f"scan input of {name}"


# -----------------------------------------------------------------------------
# Bench inputs
# -----------------------------------------------------------------------------
def write_bench(out_dir, top, chains):
    count = len(chains)
    lengths = ", ".join(str(len(flops)) for _, flops, _ in chains)
    inverts = ", ".join(f"1'b{inversion}" for _, _, inversion in chains)
    (out_dir / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {count};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")

    connections = []
    for port in top.ports:
        direction = top.directions.get(port)
        if port in CLOCKS:
            connections.append(f"    .{port} (shift_clk)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port} ({port})")
        elif direction == "input":
            connections.append(f"    .{port} ('0)")
        else:
            connections.append(f"    .{port} ()")
    (out_dir / "scan_dut.svh").write_text(f"{top.name} dut (\n" + ",\n".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift bench set-up")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, help="expected number of chains")
    parser.add_argument("--unscanned", action="append", default=[],
                        help="instance name pattern of a flop kept out of the chains")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    out_dir = Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    try:
        for path in arguments.netlists:
            if not Path(path).is_file():
                raise TraceError(f"no netlist {path}")
        modules = read_modules(arguments.netlists)
        if arguments.top not in modules:
            raise TraceError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        top = modules[arguments.top]
        if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
            raise TraceError(f"{arguments.top} has no scan_in and scan_out buses")
        count = len(top.bits("scan_in"))
        if arguments.chains is not None and count != arguments.chains:
            raise TraceError(f"{arguments.top} has {count} chains, {arguments.chains} expected")

        tracer = Tracer(modules)
        chains = []
        for index in range(count):
            end, flops, inversion = tracer.trace(arguments.top, ("scan_in", index))
            if end != ("scan_out", index):
                raise TraceError(f"scan_in[{index}] arrives at {port_text(end)}")
            if not flops:
                raise TraceError(f"chain {index} holds no flop")
            chains.append((index, flops, inversion))

        on_chains = {}
        for index, flops, _ in chains:
            for flop in flops:
                on_chains.setdefault(flop, []).append(index)
        every = tracer.flops(arguments.top, SCAN_FLOP)
        left_out = [flop for flop in every if flop not in on_chains
                    and not any(fnmatch.fnmatchcase(flop, pattern) for pattern in arguments.unscanned)]
        twice = [flop for flop, indices in on_chains.items() if len(indices) > 1]
        if left_out:
            raise TraceError(f"{len(left_out)} of {len(every)} scan flops are on no chain, such as {left_out[0]}")
        if twice:
            raise TraceError(f"{len(twice)} scan flops are on more than one chain, such as {twice[0]}")

        # Only the reset synchronizers stay plain
        plain = tracer.flops(arguments.top, PLAIN_FLOP)
        strays = [flop for flop in plain
                  if not any(fnmatch.fnmatchcase(flop, pattern) for pattern in arguments.unscanned)]
        if strays:
            raise TraceError(f"{len(strays)} flops are no scan flops, such as {strays[0]}")
    except TraceError as error:
        print(f"SCAN-SHIFT FAIL: {error}")
        sys.exit(1)

    write_bench(out_dir, top, chains)
    table = [{"chain": index, "flops": len(flops), "inverts": inversion, "first": flops[0], "last": flops[-1]}
             for index, flops, inversion in chains]
    (out_dir / "chains.json").write_text(json.dumps(table, indent=1) + "\n")
    for row in table:
        print(f"chain {row['chain']:2d}  flops {row['flops']:5d}  inverts {row['inverts']}  "
              f"first {row['first']}  last {row['last']}")
    print(f"trace: {len(chains)} chains, {len(every)} scan flops, each on one chain, "
          f"{len(plain)} plain flops kept out")


if __name__ == "__main__":
    main()
